// Bit-loading demux

module dsctx_demux #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [1:0]   phase,

  input  logic         pair_available,
  input  logic         pair_first,
  input  logic [63:0]  pair_data,
  output logic [2:0]   pair_pointer,
  output logic         idle,

  input  logic [1:0]   frame_sequence,
  input  logic [35:0]  frame_lead_bits,
  input  logic [35:0]  frame_data_bits,
  input  logic         committed_ctrl,

  output logic         buffer_write,
  output logic [5:0]   buffer_address,
  output logic [335:0] buffer_data,
  output logic [3:0]   written_sequence,
  output logic [9:0]   written_words
);

  localparam int PERIODS = TAPS + 63;
  localparam int LEAD    = TAPS - 1;

  // A pair is taken while two ring entries or fewer stay held after the
  // cut. A 72-bit period leaves that much room, so a framer at full rate is
  // never held back by the ring.
  localparam int ENTRIES = 3;
  localparam int RING    = 64 * ENTRIES;
  localparam int WINDOW  = 72;

  logic               reset;
  logic               write_slot;

  logic               chunk_valid;
  logic               chunk_first;
  logic [63:0]        chunk;
  logic               take_chunk;
  logic               start;
  logic               pop;

  logic [RING-1:0]    ring;
  logic [1:0]         entry_index;
  logic [1:0]         entry_index_next;
  logic [7:0]         read_bit;
  logic [8:0]         read_bit_sum;
  logic [7:0]         fill;
  logic [6:0]         period_size;
  logic               word_end;
  logic               word_blocked;
  logic               cut;
  logic [7:0]         kept_fill;
  logic [WINDOW-1:0]  window;

  logic               in_frame;
  logic               prefix_load;
  logic               primed;
  logic [6:0]         period;
  logic               lead;
  logic               word_done;
  logic               write_done;

  logic               working_clk;
  logic               prefix_clk;
  logic               invert;
  logic               buffer_half;
  logic [35:0]        lead_bits;
  logic [35:0]        data_bits;
  // The registered arrays here are packed, so that their bits are numbered
  // by the language alone: the unpacked two-dimensional and one-based forms
  // were flattened differently by synthesis and by the comparison of the
  // netlist with this RTL, which then could not pair their registers.
  logic [1:11][6:0]   lead_prefix;
  logic [1:11][6:0]   data_prefix;
  logic [6:0]         lead_size;
  logic [6:0]         data_size;
  logic [6:0]         lead_prefix_next [12];
  logic [6:0]         data_prefix_next [12];

  logic [6:0]         symbol     [12];
  logic [0:1][0:11][6:0] head;
  logic [0:11][1:3][6:0] assembly;

  // register the core reset
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // The phase counter reads 3 before a slot-0 edge and 1 before a slot-1
  // edge, so its high bit, sampled here, says which slot comes next.
  always_ff @(posedge clk) begin
    write_slot <= phase[1];
  end

  // stage the oldest pair
  assign pop = pair_available & (~chunk_valid | take_chunk);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_pointer <= '0;
      chunk_valid  <= 1'b0;
    end else begin
      if (pop) begin
        pair_pointer <= pair_pointer + 3'd1;
      end
      chunk_valid <= pop | (chunk_valid & ~take_chunk);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      chunk       <= pair_data;
      chunk_first <= pair_first;
    end
  end

  // Idle once no pair waits and the last frame's periods are all cut, so
  // that the next frame's first pair is taken as soon as it comes.
  assign idle = ~chunk_valid & ~in_frame;

  // cut one period when its bits are in
  assign lead        = (period < 7'(LEAD));
  assign period_size = lead ? lead_size : data_size;
  assign word_end    = (period[1:0] == 2'd3) | (period == 7'(PERIODS - 1));

  // A period that ends a lane word waits one edge while the word before it
  // still waits for its write slot, because there is one write register.
  // Only a last word of one period (TAPS = 2) can end that soon.
  assign word_blocked = word_end & buffer_write & ~write_slot;
  assign cut          = in_frame & primed & (fill >= {1'b0, period_size}) & ~word_blocked;
  assign kept_fill    = cut ? fill - {1'b0, period_size} : fill;

  // A first pair waits until the last frame is cut, then drops whatever
  // bits that frame left over.
  assign take_chunk = chunk_valid & (chunk_first ? ~in_frame : (kept_fill <= 8'(RING - 64)));
  assign start      = take_chunk & chunk_first;

  // Pairs always land on a whole entry, because the bits held end on a
  // 64-bit boundary of the ring.
  assign entry_index_next = (entry_index == 2'(ENTRIES - 1)) ? 2'd0 : entry_index + 2'd1;

  for (genvar index = 0; index < ENTRIES; index++) begin : entries
    logic        entry_clk;
    logic [63:0] stored;

    dsctx_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_chunk & (entry_index == 2'(index))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= chunk;
    end

    assign ring[64*index +: 64] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_index <= '0;
    end else if (take_chunk) begin
      entry_index <= entry_index_next;
    end
  end

  // advance the read position around the ring
  assign read_bit_sum = {1'b0, read_bit} + {2'd0, period_size};

  always_ff @(posedge clk) begin
    if (start) begin
      read_bit <= {entry_index, 6'd0};
    end else if (cut) begin
      read_bit <= (read_bit_sum >= 9'(RING)) ? 8'(read_bit_sum - 9'(RING)) : read_bit_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= '0;
    end else if (start) begin
      fill <= 8'd64;
    end else if (take_chunk) begin
      fill <= kept_fill + 8'd64;
    end else begin
      fill <= kept_fill;
    end
  end

  // Turn the period to the bottom of the window. Pick the entry it starts
  // in, then shift by the bit within the entry, largest step first so that
  // each step keeps only the bits still needed.
  always_comb begin
    logic [RING+WINDOW-1:0] doubled;
    logic [WINDOW+63:0]     span;
    doubled = {ring[WINDOW-1:0], ring};
    span    = doubled[64*read_bit[7:6] +: WINDOW+64];
    for (int step = 5; step >= 0; step--) begin
      if (read_bit[step]) begin
        span = span >> (1 << step);
      end
    end
    window = span[WINDOW-1:0];
  end

  // step through the frame's periods
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      period   <= '0;
    end else if (start) begin
      in_frame <= 1'b1;
      period   <= '0;
    end else if (cut) begin
      in_frame <= (period != 7'(PERIODS - 1));
      period   <= period + 7'd1;
    end
  end

  // load the working profile at the first pair
  dsctx_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    invert      <= committed_ctrl;
    buffer_half <= frame_sequence[0];
    lead_bits   <= frame_lead_bits;
    data_bits   <= frame_data_bits;
  end

  // add up the field offsets one edge later
  always_comb begin
    lead_prefix_next[0] = '0;
    data_prefix_next[0] = '0;
    for (int k = 1; k < 12; k++) begin
      lead_prefix_next[k] = lead_prefix_next[k-1] + 7'(lead_bits[3*(k-1) +: 3]);
      data_prefix_next[k] = data_prefix_next[k-1] + 7'(data_bits[3*(k-1) +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefix_load <= 1'b0;
      primed      <= 1'b0;
    end else begin
      prefix_load <= start;
      primed      <= prefix_load | (primed & ~start);
    end
  end

  dsctx_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (prefix_load),
    .test_enable (test_mode),
    .gated_clk   (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    for (int k = 1; k < 12; k++) begin
      lead_prefix[k] <= lead_prefix_next[k];
      data_prefix[k] <= data_prefix_next[k];
    end
    lead_size <= lead_prefix_next[11] + 7'(lead_bits[33 +: 3]);
    data_size <= data_prefix_next[11] + 7'(data_bits[33 +: 3]);
  end

  // Extract the symbols and add their parity. The register bank refuses a
  // bit load of 7, so field k starts within the first 6k bits.
  for (genvar k = 0; k < 12; k++) begin : lanes
    logic [6:0]     offset;
    logic [2:0]     bits;
    logic [6*k+5:0] shifted;
    logic [6:0]     mask;
    logic [5:0]     value;

    if (k == 0) begin : first
      assign offset = '0;
    end else begin : later
      assign offset = lead ? lead_prefix[k] : data_prefix[k];
    end

    always_comb begin
      shifted = window[6*k+5:0];
      for (int step = 6; step >= 0; step--) begin
        if (offset[step]) begin
          shifted = shifted >> (1 << step);
        end
      end
    end

    assign bits      = lead ? lead_bits[3*k +: 3] : data_bits[3*k +: 3];
    assign mask      = (7'd1 << bits) - 7'd1;
    assign value     = shifted[5:0] & mask[5:0];
    assign symbol[k] = {(^value) ^ invert, value};
  end

  // Gather four periods per lane word. The first place of a word alternates
  // between two registers, because the next word can start before this one
  // reaches its write slot.
  assign word_done  = cut & word_end;
  assign write_done = write_slot & buffer_write;

  always_ff @(posedge clk) begin
    if (cut & (period[1:0] == 2'd0)) begin
      for (int k = 0; k < 12; k++) begin
        head[period[2]][k] <= symbol[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cut & (period[1:0] != 2'd0)) begin
      for (int k = 0; k < 12; k++) begin
        assembly[k][period[1:0]] <= symbol[k];
      end
    end
  end

  // The last word of a frame can be short. Its unused places keep older
  // symbols, which no read ever selects.
  for (genvar k = 0; k < 12; k++) begin : words
    assign buffer_data[28*k +: 28] = {assembly[k][3], assembly[k][2], assembly[k][1], head[buffer_address[0]][k]};
  end

  // hold the word for the next slot 1
  always_ff @(posedge clk) begin
    if (word_done) begin
      buffer_address <= {buffer_half, period[6:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write <= 1'b0;
    end else if (word_done) begin
      buffer_write <= 1'b1;
    end else if (write_done) begin
      buffer_write <= 1'b0;
    end
  end

  // report the words written into each half
  always_ff @(posedge clk) begin
    if (reset) begin
      written_sequence <= '0;
      written_words    <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (start & (frame_sequence[0] == 1'(half))) begin
          written_sequence[2*half +: 2] <= frame_sequence;
          written_words[5*half +: 5]    <= '0;
        end else if (write_done & (buffer_address[5] == 1'(half))) begin
          written_words[5*half +: 5]    <= written_words[5*half +: 5] + 5'd1;
        end
      end
    end
  end

endmodule
