// Clock and reset generation

module dsctx_clocks (
  input  logic       clk_core,
  input  logic       hclk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  output logic       core_clk,
  output logic       ahb_clk,
  output logic       div2_clk,
  output logic       div4_clk,
  output logic [1:0] phase,
  output logic       rst_core,
  output logic       core_in_reset
);

  logic       rst_sync_n;
  logic       rst_core_async;
  logic       rst_held;
  logic       div2_enable;
  logic       div4_enable;
  logic [4:0] stretch;

  // select scan_clk at each clock entry in test mode
  dsctx_clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  dsctx_clock_mux u_ahb_mux (
    .clk_func    (hclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (ahb_clk)
  );

  // assert the core reset at once, release it on the core clock
  dsctx_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_sync_n)
  );

  assign rst_core_async = ~rst_sync_n;

  // Resynchronize the assertion too, so that the divider enables only ever
  // change at core edges and no divided clock gets a runt pulse.
  dsctx_sync u_hold_sync (
    .clk (core_clk),
    .d   (rst_core_async),
    .q   (rst_held)
  );

  // run the phase counter and register the divider enables
  always_ff @(posedge core_clk) begin
    if (rst_held) begin
      phase       <= 2'd0;
      div2_enable <= 1'b0;
      div4_enable <= 1'b0;
    end else begin
      phase       <= phase + 2'd1;
      div2_enable <= ~phase[0];
      div4_enable <= (phase == 2'd2);
    end
  end

  // hold the core reset for 16 cycles after the counter starts
  always_ff @(posedge core_clk) begin
    if (rst_held) begin
      stretch  <= 5'd0;
      rst_core <= 1'b1;
    end else begin
      if (!stretch[4]) begin
        stretch <= stretch + 5'd1;
      end
      rst_core <= ~stretch[4];
    end
  end

  // The core reset is seen in turn by the synchronizer, the hold stage and
  // the stretched reset, and the three overlap, so that their union is high
  // from the assertion of rst_core_n until the stretched reset ends, at any
  // width of the pulse: even a pulse that no edge samples holds
  // rst_core_async for an edge, rst_held for the next and rst_core from the
  // one after. The units' own reset registers follow rst_core by an edge.
  assign core_in_reset = rst_core_async | rst_held | rst_core;

  // divide the core root by gating
  dsctx_clock_gate u_div2_gate (
    .clk         (core_clk),
    .enable      (div2_enable),
    .test_enable (test_mode),
    .gated_clk   (div2_clk)
  );

  dsctx_clock_gate u_div4_gate (
    .clk         (core_clk),
    .enable      (div4_enable),
    .test_enable (test_mode),
    .gated_clk   (div4_clk)
  );

endmodule
