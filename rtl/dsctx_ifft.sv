// Sixteen-point inverse FFT

module dsctx_ifft #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [1:0]   phase,
  input  logic [239:0] vector_points,
  input  logic         vector_first,
  input  logic         vector_data,
  input  logic         vector_sof,
  input  logic [143:0] committed_gains,
  output logic [127:0] ifft_samples,
  output logic [1:0]   ifft_index,
  output logic         ifft_load,
  output logic         ifft_data,
  output logic         ifft_sof
);

  logic               reset_q;
  logic [1:0]         select_phase;
  logic               first_quarter;
  logic               load_gains;
  logic               gains_clk;
  logic [143:0]       working_gains;

  logic [19:0]        selected_points [3];
  logic [11:0]        selected_gains [3];
  logic [19:0]        quarter_points [3];
  logic [11:0]        quarter_gains [3];
  logic [1:0]         quarter_index;

  // Scaled points fit 15 bits (|X| <= 16,380). A quarter holds at most three
  // bins, so the first butterfly fits 17 bits.
  logic signed [14:0] scaled_re [3];
  logic signed [14:0] scaled_im [3];
  logic [1:0]         scaled_index;

  logic signed [16:0] spread_re [4];
  logic signed [16:0] spread_im [4];
  logic [1:0]         spread_index;

  logic signed [16:0] pass_re;
  logic signed [16:0] pass_im;
  // packed, so that every tool numbers the registers' bits alike
  logic [1:3][0:1][27:0] term_re;
  logic [1:3][0:1][27:0] term_im;
  logic [1:3][1:0]    carry_re;
  logic [1:3][1:0]    carry_im;
  logic [1:0]         product_index;

  logic [143:0]       turned;
  logic [143:0]       column_read;
  logic [143:0]       column;
  logic [1:0]         column_index;
  logic [127:0]       samples;

  logic [7:1]         start_pipe;
  logic [9:1]         data_pipe;
  logic [9:1]         sof_pipe;

  // Scale a point component by an unsigned gain, (value x gain) >>> 7
  function automatic logic signed [14:0] scale(
    input logic signed [9:0] value,
    input logic [11:0]       factor
  );
    logic signed [22:0] product;

    // Yosys Booth-codes the second operand, and the 10-bit point gives
    // fewer partial products than the gain.
    product = $signed({1'b0, factor}) * value;
    scale = product[21:7];
  endfunction

  // Constant multiples for the twiddles, in signed digits
  function automatic logic signed [27:0] times_946(input logic signed [16:0] value);
    times_946 = (28'(value) <<< 10) - (28'(value) <<< 6) - (28'(value) <<< 4) + (28'(value) <<< 1);
  endfunction

  function automatic logic signed [27:0] times_724(input logic signed [16:0] value);
    times_724 = (28'(value) <<< 10) - (28'(value) <<< 8) - (28'(value) <<< 5) - (28'(value) <<< 3)
              - (28'(value) <<< 2);
  endfunction

  function automatic logic signed [27:0] times_392(input logic signed [16:0] value);
    times_392 = (28'(value) <<< 9) - (28'(value) <<< 7) + (28'(value) <<< 3);
  endfunction

  // take the core reset on this clock
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // Keep a local copy of the phase so that the wide quarter select is
  // driven from nearby flops.
  always_ff @(posedge clk) begin
    select_phase <= phase + 2'd1;
  end

  // load the working gains when a frame's first period enters
  assign first_quarter = vector_first && (select_phase == 2'd0);
  assign load_gains    = reset_q || first_quarter;

  dsctx_clock_gate u_gains_gate (
    .clk         (clk),
    .enable      (load_gains),
    .test_enable (test_mode),
    .gated_clk   (gains_clk)
  );

  always_ff @(posedge gains_clk) begin
    if (reset_q) begin
      working_gains <= '0;
    end else begin
      working_gains <= committed_gains;
    end
  end

  // Slot 0 carries bin q (subcarriers 6 to 9), slot 1 bin q + 4 or q + 8
  // (10, 11, 0, 1) and slot 2 bin q + 12 (2 to 5). Bins q + 4 for q >= 2
  // and q + 8 for q < 2 are guard bins, so three slots cover the quarter.
  // The first quarter of a frame takes its gain from the committed copy,
  // because the working copy loads at the same edge.
  for (genvar slot = 0; slot < 3; slot++) begin : quarters
    localparam int BASE = (slot == 0) ? 6 : ((slot == 1) ? 10 : 2);
    localparam int K0   = BASE;
    localparam int K1   = (BASE + 1) % 12;
    localparam int K2   = (BASE + 2) % 12;
    localparam int K3   = (BASE + 3) % 12;

    logic [3:0][19:0] point_choices;
    logic [3:0][11:0] gain_choices;

    assign point_choices = {vector_points[20*K3 +: 20], vector_points[20*K2 +: 20],
                            vector_points[20*K1 +: 20], vector_points[20*K0 +: 20]};
    assign selected_points[slot] = point_choices[select_phase];

    assign gain_choices = {working_gains[12*K3 +: 12], working_gains[12*K2 +: 12],
                           working_gains[12*K1 +: 12], working_gains[12*K0 +: 12]};
    assign selected_gains[slot] = first_quarter ? committed_gains[12*K0 +: 12] : gain_choices[select_phase];
  end

  // capture one quarter of the vector with its gains
  always_ff @(posedge clk) begin
    quarter_index <= select_phase;
    for (int slot = 0; slot < 3; slot++) begin
      quarter_points[slot] <= selected_points[slot];
      quarter_gains[slot]  <= selected_gains[slot];
    end
  end

  // scale by the gains
  always_ff @(posedge clk) begin
    scaled_index <= quarter_index;
    for (int slot = 0; slot < 3; slot++) begin
      scaled_re[slot] <= scale(quarter_points[slot][9:0], quarter_gains[slot]);
      scaled_im[slot] <= scale(quarter_points[slot][19:10], quarter_gains[slot]);
    end
  end

  // Form the first butterfly. Slot 1 is r = 1 for q < 2 (times j^a) and
  // r = 2 for q >= 2 (times j^2a). Its sign changes with q, so it is applied
  // as an inversion and a carry into the sum, to avoid a separate negation.
  always_ff @(posedge clk) begin
    spread_index <= scaled_index;
    for (int a = 0; a < 4; a++) begin
      logic [1:0]         power;
      logic               swap;
      logic               negate_re;
      logic               negate_im;
      logic signed [19:0] middle_re;
      logic signed [19:0] middle_im;
      logic signed [19:0] high_re;
      logic signed [19:0] high_im;
      logic signed [19:0] sum_re;
      logic signed [19:0] sum_im;

      power     = scaled_index[1] ? 2'(2 * a) : 2'(a);
      swap      = power[0];
      negate_re = (power == 2'd1) || (power == 2'd2);
      negate_im = power[1];
      middle_re = swap ? 20'(scaled_im[1]) : 20'(scaled_re[1]);
      middle_im = swap ? 20'(scaled_re[1]) : 20'(scaled_im[1]);

      // slot 2 is r = 3, times j^3a
      case (2'(3 * a))
        2'd0: begin
          high_re = 20'(scaled_re[2]);
          high_im = 20'(scaled_im[2]);
        end
        2'd1: begin
          high_re = -20'(scaled_im[2]);
          high_im = 20'(scaled_re[2]);
        end
        2'd2: begin
          high_re = -20'(scaled_re[2]);
          high_im = -20'(scaled_im[2]);
        end
        default: begin
          high_re = 20'(scaled_im[2]);
          high_im = -20'(scaled_re[2]);
        end
      endcase

      sum_re = 20'(scaled_re[0]) + (middle_re ^ {20{negate_re}}) + high_re + 20'(negate_re);
      sum_im = 20'(scaled_im[0]) + (middle_im ^ {20{negate_im}}) + high_im + 20'(negate_im);
      spread_re[a] <= sum_re[16:0];
      spread_im[a] <= sum_im[16:0];
    end
  end

  // Multiply by the twiddles. Each w(q a) is w(0) to w(3) times 1, j or -1,
  // since w(4) = j w(0), w(6) = j w(2) and w(9) = -w(1). The factor is
  // applied to the exact product before the next stage rounds it, so the
  // result matches the specification bit for bit.
  always_ff @(posedge clk) begin
    product_index <= spread_index;
    pass_re       <= spread_re[0];
    pass_im       <= spread_im[0];
    for (int a = 1; a < 4; a++) begin
      logic [1:0]         base;
      logic [1:0]         factor;
      logic signed [27:0] re_cos;
      logic signed [27:0] im_sin;
      logic signed [27:0] re_sin;
      logic signed [27:0] im_cos;

      if (a == 1) begin
        base   = spread_index;
        factor = 2'd0;
      end else if (a == 2) begin
        base   = spread_index[0] ? 2'd2 : 2'd0;
        factor = spread_index[1] ? 2'd1 : 2'd0;
      end else begin
        base   = 2'(-spread_index);
        factor = (spread_index == 2'd3) ? 2'd2 : ((spread_index == 2'd2) ? 2'd1 : 2'd0);
      end

      // select the multiples of w(base)
      case (base)
        2'd0: begin
          re_cos = 28'(spread_re[a]) <<< 10;
          im_sin = 28'sd0;
          re_sin = 28'sd0;
          im_cos = 28'(spread_im[a]) <<< 10;
        end
        2'd1: begin
          re_cos = times_946(spread_re[a]);
          im_sin = times_392(spread_im[a]);
          re_sin = times_392(spread_re[a]);
          im_cos = times_946(spread_im[a]);
        end
        2'd2: begin
          re_cos = times_724(spread_re[a]);
          im_sin = times_724(spread_im[a]);
          re_sin = times_724(spread_re[a]);
          im_cos = times_724(spread_im[a]);
        end
        default: begin
          re_cos = times_392(spread_re[a]);
          im_sin = times_946(spread_im[a]);
          re_sin = times_946(spread_re[a]);
          im_cos = times_392(spread_im[a]);
        end
      endcase

      // apply the factor as inverted terms and carries
      case (factor)
        2'd0: begin
          term_re[a][0] <= re_cos;
          term_re[a][1] <= ~im_sin;
          carry_re[a]   <= 2'd1;
          term_im[a][0] <= re_sin;
          term_im[a][1] <= im_cos;
          carry_im[a]   <= 2'd0;
        end
        2'd1: begin
          term_re[a][0] <= ~re_sin;
          term_re[a][1] <= ~im_cos;
          carry_re[a]   <= 2'd2;
          term_im[a][0] <= re_cos;
          term_im[a][1] <= ~im_sin;
          carry_im[a]   <= 2'd1;
        end
        default: begin
          term_re[a][0] <= ~re_cos;
          term_re[a][1] <= im_sin;
          carry_re[a]   <= 2'd1;
          term_im[a][0] <= ~re_sin;
          term_im[a][1] <= ~im_cos;
          carry_im[a]   <= 2'd2;
        end
      endcase
    end
  end

  // add the terms and round off 10 bits
  always_comb begin
    turned[17:0]  = 18'(pass_re);
    turned[35:18] = 18'(pass_im);
    for (int a = 1; a < 4; a++) begin
      logic [27:0] sum_re;
      logic [27:0] sum_im;

      sum_re = term_re[a][0] + term_re[a][1] + 28'(carry_re[a]) + 28'd512;
      sum_im = term_im[a][0] + term_im[a][1] + 28'(carry_im[a]) + 28'd512;
      turned[36*a +: 18]      = sum_re[27:10];
      turned[36*a + 18 +: 18] = sum_im[27:10];
    end
  end

  // store row q, read column a of the period before
  dsctx_transpose #(
    .WIDTH (36)
  ) u_transpose (
    .clk        (clk),
    .reset      (reset_q),
    .test_mode  (test_mode),
    .index      (product_index),
    .write_data (turned),
    .read_data  (column_read)
  );

  // register the column
  always_ff @(posedge clk) begin
    column       <= column_read;
    column_index <= product_index;
  end

  // form the second butterfly and round, samples a + 4b
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic signed [19:0] sum_re;
      logic signed [19:0] sum_im;

      sum_re = 20'sd8;
      sum_im = 20'sd8;
      for (int q = 0; q < 4; q++) begin
        logic signed [19:0] z_re;
        logic signed [19:0] z_im;

        z_re = 20'($signed(column[36*q +: 18]));
        z_im = 20'($signed(column[36*q + 18 +: 18]));
        case (2'(q * b))
          2'd0: begin
            sum_re = sum_re + z_re;
            sum_im = sum_im + z_im;
          end
          2'd1: begin
            sum_re = sum_re - z_im;
            sum_im = sum_im + z_re;
          end
          2'd2: begin
            sum_re = sum_re - z_re;
            sum_im = sum_im - z_im;
          end
          default: begin
            sum_re = sum_re + z_im;
            sum_im = sum_im - z_re;
          end
        endcase
      end
      samples[32*b +: 16]      = sum_re[19:4];
      samples[32*b + 16 +: 16] = sum_im[19:4];
    end
  end

  // register the samples for the filter
  always_ff @(posedge clk) begin
    ifft_samples <= samples;
    ifft_index   <= column_index;
  end

  // Carry the period markers with the data. ifft_load leads the samples by
  // two cycles, so that the filter has its new taps selected for the first
  // of them.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_pipe <= '0;
      data_pipe  <= '0;
      sof_pipe   <= '0;
      ifft_load  <= 1'b0;
      ifft_data  <= 1'b0;
      ifft_sof   <= 1'b0;
    end else begin
      start_pipe <= {start_pipe[6:1], first_quarter};
      data_pipe  <= {data_pipe[8:1], vector_data};
      sof_pipe   <= {sof_pipe[8:1], vector_sof && (select_phase == 2'd0)};
      ifft_load  <= start_pipe[7];
      ifft_data  <= data_pipe[9];
      ifft_sof   <= sof_pipe[9];
    end
  end

endmodule
