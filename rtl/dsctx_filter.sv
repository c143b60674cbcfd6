// Polyphase filter and egress

module dsctx_filter #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic [127:0]         ifft_samples,
  input  logic [1:0]           ifft_index,
  input  logic                 ifft_load,
  input  logic                 ifft_data,
  input  logic                 ifft_sof,
  input  logic [TAPS*192-1:0]  committed_taps,
  output logic                 taps_loaded,
  output logic                 out_valid,
  output logic                 out_sof,
  output logic [63:0]          out_data
);

  localparam int DEPTH     = 4 * (TAPS - 1);
  localparam int SUM_WIDTH = 27 + $clog2(TAPS);

  logic                reset_q;
  logic                load_taps;
  logic                taps_clk;
  logic [TAPS*192-1:0] working_taps;

  logic [127:0]        history [DEPTH];
  logic [127:0]        operand [TAPS];
  logic [1:0]          next_index;
  logic [11:0]         selected_taps [TAPS][4];
  logic signed [11:0]  coefficient [TAPS][4];

  logic signed [26:0]  product_re [TAPS][4];
  logic signed [26:0]  product_im [TAPS][4];
  logic [1:0]          product_index;

  logic signed [SUM_WIDTH-19:0] rounded_re [4];
  logic signed [SUM_WIDTH-19:0] rounded_im [4];
  logic [1:0]          rounded_index;

  logic [63:0]         saturated;
  logic [63:0]         ordered;

  logic [5:0]          data_pipe;
  logic [5:0]          sof_pipe;
  logic                send;

  // A product fits 27 bits, since |x| <= 17,374 and |h| <= 2,048
  function automatic logic signed [26:0] tap_product(
    input logic signed [15:0] sample,
    input logic signed [11:0] tap
  );
    logic signed [27:0] product;

    product = sample * tap;
    tap_product = product[26:0];
  endfunction

  // clamp a rounded sum to 8 bits
  function automatic logic [7:0] saturate(input logic signed [SUM_WIDTH-19:0] value);
    if (value > 127) begin
      saturate = 8'd127;
    end else if (value < -128) begin
      saturate = 8'h80;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  // take the core reset on this clock
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // Load the working taps two cycles before a frame's first period reaches
  // the multipliers, one cycle before its taps are selected.
  assign load_taps = reset_q || ifft_load;

  dsctx_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (load_taps),
    .test_enable (test_mode),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (reset_q) begin
      working_taps <= '0;
    end else begin
      working_taps <= committed_taps;
    end
  end

  // mark the load for the configuration unit
  always_ff @(posedge clk) begin
    if (reset_q) begin
      taps_loaded <= 1'b0;
    end else begin
      taps_loaded <= ifft_load;
    end
  end

  // Delay the sample stream. Slot b carries branches 4b to 4b + 3 in turn,
  // so the same slot four cycles back holds the branch one period back.
  always_ff @(posedge clk) begin
    history[0] <= ifft_samples;
    for (int k = 1; k < DEPTH; k++) begin
      history[k] <= history[k-1];
    end
  end

  assign operand[0] = ifft_samples;

  for (genvar t = 1; t < TAPS; t++) begin : delays
    assign operand[t] = history[4*t - 1];
  end

  // select the taps of branches a + 4b for the next cycle
  assign next_index = ifft_index + 2'd1;

  for (genvar t = 0; t < TAPS; t++) begin : taps
    for (genvar b = 0; b < 4; b++) begin : slots
      logic [3:0][11:0] choices;

      assign choices = working_taps[(16*t + 4*b)*12 +: 48];
      assign selected_taps[t][b] = choices[next_index];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int b = 0; b < 4; b++) begin
        coefficient[t][b] <= $signed(selected_taps[t][b]);
      end
    end
  end

  // multiply by the taps
  always_ff @(posedge clk) begin
    product_index <= ifft_index;
    for (int t = 0; t < TAPS; t++) begin
      for (int b = 0; b < 4; b++) begin
        product_re[t][b] <= tap_product(operand[t][32*b +: 16], coefficient[t][b]);
        product_im[t][b] <= tap_product(operand[t][32*b + 16 +: 16], coefficient[t][b]);
      end
    end
  end

  // add and round off 18 bits
  always_ff @(posedge clk) begin
    rounded_index <= product_index;
    for (int b = 0; b < 4; b++) begin
      logic signed [SUM_WIDTH-1:0] sum_re;
      logic signed [SUM_WIDTH-1:0] sum_im;

      sum_re = SUM_WIDTH'(1 << 17);
      sum_im = SUM_WIDTH'(1 << 17);
      for (int t = 0; t < TAPS; t++) begin
        sum_re = sum_re + SUM_WIDTH'(product_re[t][b]);
        sum_im = sum_im + SUM_WIDTH'(product_im[t][b]);
      end
      rounded_re[b] <= sum_re[SUM_WIDTH-1:18];
      rounded_im[b] <= sum_im[SUM_WIDTH-1:18];
    end
  end

  // clamp to 8 bits
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      saturated[16*b +: 8]     = saturate(rounded_re[b]);
      saturated[16*b + 8 +: 8] = saturate(rounded_im[b]);
    end
  end

  // store samples a + 4b in cycle a, read samples 4c to 4c + 3 in cycle c
  dsctx_transpose #(
    .WIDTH (16)
  ) u_transpose (
    .clk        (clk),
    .reset      (reset_q),
    .test_mode  (test_mode),
    .index      (rounded_index),
    .write_data (saturated),
    .read_data  (ordered)
  );

  // carry the period markers past the multipliers, the sums and the transpose
  always_ff @(posedge clk) begin
    if (reset_q) begin
      data_pipe <= '0;
      sof_pipe  <= '0;
    end else begin
      data_pipe <= {data_pipe[4:0], ifft_data};
      sof_pipe  <= {sof_pipe[4:0], ifft_sof};
    end
  end

  // register the egress port, zero outside data periods
  assign send = data_pipe[5] && !reset_q;

  always_ff @(posedge clk) begin
    out_valid <= send;
    out_sof   <= send && sof_pipe[5];
    if (send) begin
      out_data <= ordered;
    end else begin
      out_data <= '0;
    end
  end

endmodule
