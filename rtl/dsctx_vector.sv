// Symbol vector register

module dsctx_vector (
  input  logic         clk,
  input  logic         rst,
  input  logic [239:0] lane_points,
  input  logic         lane_valid,
  input  logic         lane_first,
  input  logic         lane_data,
  input  logic         lane_sof,
  output logic [239:0] vector_points,
  output logic         vector_valid,
  output logic         vector_first,
  output logic         vector_data,
  output logic         vector_sof
);

  logic reset_q;

  // take the core reset on this clock
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // hold the period's points, zero outside a frame
  always_ff @(posedge clk) begin
    if (reset_q || !lane_valid) begin
      vector_points <= '0;
    end else begin
      vector_points <= lane_points;
    end
  end

  // hold the period markers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      vector_valid <= 1'b0;
      vector_first <= 1'b0;
      vector_data  <= 1'b0;
      vector_sof   <= 1'b0;
    end else begin
      vector_valid <= lane_valid;
      vector_first <= lane_first;
      vector_data  <= lane_data;
      vector_sof   <= lane_sof;
    end
  end

endmodule
