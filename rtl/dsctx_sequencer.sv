// Mapper sequencer

module dsctx_sequencer #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         frame_start,
  input  logic [1:0]   frame_profile,
  input  logic [1:0]   frame_lead_profile,
  input  logic [1:0]   frame_sequence,
  input  logic [35:0]  frame_lead_bits,
  input  logic [35:0]  frame_data_bits,
  input  logic [287:0] committed_offsets,
  input  logic [3:0]   written_sequence,
  input  logic [9:0]   written_words,

  output logic         read_enable,
  output logic [5:0]   read_address,
  output logic         map_enable,
  output logic [1:0]   map_index,
  output logic [71:0]  map_offsets,
  output logic [35:0]  map_bits,
  output logic         lane_valid,
  output logic         lane_first,
  output logic         lane_data,
  output logic         lane_sof,
  output logic         underrun,

  output logic         mapping_active,
  output logic [71:0]  mapping_bits,
  output logic [143:0] mapping_offsets
);

  localparam int PERIODS = TAPS + 63;
  localparam int LEAD    = TAPS - 1;

  // Periods between the start seen here and the first symbol read. Three is
  // the least that the slowest fill allows: at 72 bits a period and the
  // framer at full rate, the first lane word is written at the slot-1 edge
  // just before its read.
  localparam int START_WAIT = 3;

  logic        reset;

  logic        waiting;
  logic [2:0]  wait_count;
  logic [1:0]  wait_sequence;
  logic        begin_read;

  logic [6:0]  read_period;
  logic [1:0]  read_sequence;
  logic        read_half;
  logic        written;

  logic [6:0]  map_period;
  logic        map_lead;

  logic        load;
  logic        working_clk;
  logic [35:0] lead_bits;
  logic [35:0] data_bits;
  logic [71:0] lead_offsets;
  logic [71:0] data_offsets;

  // register the core reset
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // wait a fixed time after the frame start
  assign begin_read = waiting & (wait_count == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
    end else if (frame_start) begin
      waiting <= 1'b1;
    end else if (begin_read) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      wait_count    <= 3'(START_WAIT);
      wait_sequence <= frame_sequence;
    end else if (waiting) begin
      wait_count    <= wait_count - 3'd1;
    end
  end

  // read one symbol word per period
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_period <= '0;
    end else if (begin_read) begin
      read_enable <= 1'b1;
      read_period <= '0;
    end else if (read_enable) begin
      read_enable <= (read_period != 7'(PERIODS - 1));
      read_period <= read_period + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_read) begin
      read_sequence <= wait_sequence;
    end
  end

  assign read_half    = read_sequence[0];
  assign read_address = {read_half, read_period[6:2]};

  // A period whose word the demux has not yet written is read anyway.
  assign written = (written_sequence[2*read_half +: 2] == read_sequence)
                 & (written_words[5*read_half +: 5] > read_period[6:2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      underrun <= 1'b0;
    end else begin
      underrun <= read_enable & ~written;
    end
  end

  // map the symbol one period later
  always_ff @(posedge clk) begin
    if (reset) begin
      map_enable <= 1'b0;
      map_period <= '0;
    end else begin
      map_enable <= read_enable;
      map_period <= read_period;
    end
  end

  assign map_index   = map_period[1:0];
  assign map_lead    = (map_period < 7'(LEAD));
  assign map_offsets = map_lead ? lead_offsets : data_offsets;
  assign map_bits    = map_lead ? lead_bits : data_bits;

  // The profiles are loaded as period 0 reaches the mapping stage, after
  // the last table read of the frame before.
  assign load = read_enable & (read_period == 7'd0);

  dsctx_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    lead_bits    <= frame_lead_bits;
    data_bits    <= frame_data_bits;
    lead_offsets <= committed_offsets[72*frame_lead_profile +: 72];
    data_offsets <= committed_offsets[72*frame_profile +: 72];
  end

  assign mapping_active  = map_enable;
  assign mapping_bits    = {data_bits, lead_bits};
  assign mapping_offsets = {data_offsets, lead_offsets};

  // mark the period for the symbol vector
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_data  <= 1'b0;
      lane_sof   <= 1'b0;
    end else begin
      lane_valid <= map_enable;
      lane_first <= map_enable & (map_period == 7'd0);
      lane_data  <= map_enable & ~map_lead;
      lane_sof   <= map_enable & (map_period == 7'(LEAD));
    end
  end

endmodule
