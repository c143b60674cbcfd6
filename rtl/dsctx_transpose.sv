// Four-by-four transpose

module dsctx_transpose #(
  parameter int WIDTH = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic [1:0]         index,
  input  logic [4*WIDTH-1:0] write_data,
  output logic [4*WIDTH-1:0] read_data
);

  logic             column_mode;
  logic [WIDTH-1:0] cells [4][4];

  // turn the write direction at every period boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      column_mode <= 1'b0;
    end else if (index == 2'd3) begin
      column_mode <= ~column_mode;
    end
  end

  // Line "index" is read and rewritten in the same cycle. The read returns
  // the previous period, which was stored in the other direction, so it
  // comes out transposed.
  for (genvar row = 0; row < 4; row++) begin : rows
    for (genvar column = 0; column < 4; column++) begin : columns
      logic             enable;
      logic             gated_clk;
      logic [WIDTH-1:0] value;

      assign enable = column_mode ? (index == column) : (index == row);

      dsctx_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (column_mode) begin
          value <= write_data[row*WIDTH +: WIDTH];
        end else begin
          value <= write_data[column*WIDTH +: WIDTH];
        end
      end

      assign cells[row][column] = value;
    end
  end

  // read the line being written
  for (genvar slot = 0; slot < 4; slot++) begin : reads
    assign read_data[slot*WIDTH +: WIDTH] = column_mode ? cells[slot][index] : cells[index][slot];
  end

endmodule
