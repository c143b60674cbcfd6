// Payload ingress

module dsctx_ingress #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [1:0]   phase,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sof,
  input  logic [1:0]   in_profile,
  input  logic [1:0]   in_lead_profile,
  input  logic [31:0]  in_data,

  input  logic [143:0] committed_bits,
  output logic         frame_accept,
  output logic         framing_error,

  output logic         frame_start,
  output logic [1:0]   frame_profile,
  output logic [1:0]   frame_lead_profile,
  output logic [1:0]   frame_sequence,
  output logic [35:0]  frame_lead_bits,
  output logic [35:0]  frame_data_bits,

  input  logic [2:0]   pair_pointer,
  input  logic         demux_idle,
  output logic         pair_available,
  output logic         pair_first,
  output logic [63:0]  pair_data
);

  localparam int SLOT_CYCLES = 4 * (63 + TAPS);

  // Two pair entries carry a framer at full rate: a pair completes on a
  // clk_div2 edge and the demux takes it on the next one.
  localparam int PAIRS       = 2;
  localparam int INDEX_BITS  = $clog2(PAIRS);

  logic        reset;

  logic        transfer;
  logic        data_transfer;
  logic        last_word;
  logic        lone_word;
  logic        frame_end;
  logic        collecting;
  logic        collecting_next;

  logic        sum_wait;
  logic        total_wait;
  logic        bits_clk;
  logic [35:0] lead_bits;
  logic [35:0] data_bits;
  logic [6:0]  lead_sum;
  logic [6:0]  data_sum;
  logic [6:0]  lead_sum_next;
  logic [6:0]  data_sum_next;
  logic [12:0] frame_bits;
  logic [7:0]  words_after_first;
  logic [7:0]  remaining;

  logic [8:0]  slot_count;
  logic        start_ready;
  logic        start_ready_next;
  logic        discard_ready_next;
  logic        data_ready_next;
  logic        room_next;

  logic [31:0] low_word;
  logic        low_valid;
  logic        low_valid_next;
  logic        low_first;

  logic        pair_write;
  logic [63:0] pair_word_next;
  logic        pair_first_next;
  logic [2:0]  pair_fill;
  logic [2:0]  pair_fill_next;
  logic [2:0]  pair_used_next;
  logic [63:0] pair_word [PAIRS];
  logic        pair_head [PAIRS];

  // register the core reset
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // classify the transfer
  assign transfer      = in_valid & in_ready;
  assign frame_accept  = transfer & in_sof & start_ready;
  assign data_transfer = transfer & collecting;

  // A frame of one word ends as soon as its word count is known, in the
  // cycle after the sums are registered.
  assign last_word       = data_transfer & (remaining == 8'd1);
  assign lone_word       = collecting & total_wait & (words_after_first == 8'd0);
  assign frame_end       = last_word | lone_word;
  assign collecting_next = frame_accept | (collecting & ~frame_end);

  // pick the two profiles of the frame
  assign lead_bits = committed_bits[36*frame_lead_profile +: 36];
  assign data_bits = committed_bits[36*frame_profile +: 36];

  // add up the bit loads
  always_comb begin
    lead_sum_next = '0;
    data_sum_next = '0;
    for (int k = 0; k < 12; k++) begin
      lead_sum_next = lead_sum_next + 7'(lead_bits[3*k +: 3]);
      data_sum_next = data_sum_next + 7'(data_bits[3*k +: 3]);
    end
  end

  // derive the word count after the first word
  assign frame_bits        = 13'(TAPS - 1) * 13'(lead_sum) + {data_sum, 6'd0};
  assign words_after_first = (frame_bits == 13'd0) ? 8'd0 : 8'((frame_bits - 13'd1) >> 5);

  // The committed copy changes at the acceptance edge, so the sums are
  // taken one cycle later and in_ready stays low until the count is known.
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_wait   <= 1'b0;
      total_wait <= 1'b0;
    end else begin
      sum_wait   <= frame_accept;
      total_wait <= sum_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_wait) begin
      lead_sum <= lead_sum_next;
      data_sum <= data_sum_next;
    end
  end

  // keep the frame's bit loads for the demux and the sequencer
  dsctx_clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (sum_wait),
    .test_enable (test_mode),
    .gated_clk   (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    frame_lead_bits <= lead_bits;
    frame_data_bits <= data_bits;
  end

  // count the words still to come
  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
    end else if (total_wait) begin
      remaining <= words_after_first;
    end else if (data_transfer) begin
      remaining <= remaining - 8'd1;
    end
  end

  // track the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      collecting <= 1'b0;
    end else begin
      collecting <= collecting_next;
    end
  end

  // hold the frame's selections
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_profile      <= '0;
      frame_lead_profile <= '0;
      frame_sequence     <= '0;
    end else if (frame_accept) begin
      frame_profile      <= in_profile;
      frame_lead_profile <= in_lead_profile;
      frame_sequence     <= frame_sequence + 2'd1;
    end
  end

  // mark the frame start for one period
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_accept | (frame_start & (phase != 2'd0));
    end
  end

  // time the frame slot
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
    end else if (frame_accept) begin
      slot_count <= 9'(SLOT_CYCLES - 2);
    end else if (slot_count != 9'd0) begin
      slot_count <= slot_count - 9'd1;
    end
  end

  // flag framing errors
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= transfer & (collecting ? in_sof : ~frame_accept);
    end
  end

  // pair the words
  assign pair_write      = (data_transfer & (low_valid | last_word)) | lone_word;
  assign pair_word_next  = low_valid ? {lone_word ? 32'd0 : in_data, low_word} : {32'd0, in_data};
  assign pair_first_next = low_valid & low_first;
  assign pair_fill_next  = pair_fill + {2'd0, pair_write};
  assign pair_used_next  = pair_fill_next - pair_pointer;

  always_comb begin
    low_valid_next = low_valid;
    if (frame_accept) begin
      low_valid_next = 1'b1;
    end else if (lone_word) begin
      low_valid_next = 1'b0;
    end else if (data_transfer) begin
      low_valid_next = ~low_valid & ~last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= low_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_accept | (data_transfer & ~low_valid)) begin
      low_word  <= in_data;
      low_first <= frame_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_fill <= '0;
    end else begin
      pair_fill <= pair_fill_next;
    end
  end

  // store the pairs, each entry behind its own gate
  for (genvar entry = 0; entry < PAIRS; entry++) begin : pairs
    logic        entry_clk;
    logic [63:0] stored_word;
    logic        stored_head;

    dsctx_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_write & (pair_fill[INDEX_BITS-1:0] == INDEX_BITS'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= pair_word_next;
      stored_head <= pair_first_next;
    end

    assign pair_word[entry] = stored_word;
    assign pair_head[entry] = stored_head;
  end

  // offer the oldest pair to the demux
  assign pair_available = (pair_fill != pair_pointer);
  assign pair_data      = pair_word[pair_pointer[INDEX_BITS-1:0]];
  assign pair_first     = pair_head[pair_pointer[INDEX_BITS-1:0]];

  // Within a frame in_ready asks for one free pair entry, counted without
  // the pops to come, so the register never promises a slot it lacks.
  assign room_next = (pair_used_next < 3'(PAIRS));

  always_comb begin
    if (frame_accept | sum_wait) begin
      data_ready_next = 1'b0;
    end else if (total_wait) begin
      data_ready_next = (words_after_first != 8'd0) & room_next;
    end else begin
      data_ready_next = (remaining > {7'd0, data_transfer}) & room_next;
    end
  end

  // Between frames a start is taken only in a cycle with phase 0, once the
  // slot has run out and the demux has taken every pair of the last frame
  // and cut its last period, so that the new frame's pairs meet no wait in
  // the demux while its read schedule runs. A word known to lack in_sof is
  // taken at once and discarded.
  assign start_ready_next   = (phase == 2'd3) & (slot_count == 9'd0) & ~collecting
                            & (pair_fill == pair_pointer) & demux_idle;
  assign discard_ready_next = ~collecting & in_valid & ~transfer & ~in_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready    <= 1'b0;
      start_ready <= 1'b0;
    end else if (collecting_next) begin
      in_ready    <= data_ready_next;
      start_ready <= 1'b0;
    end else begin
      in_ready    <= start_ready_next | discard_ready_next;
      start_ready <= start_ready_next;
    end
  end

endmodule
