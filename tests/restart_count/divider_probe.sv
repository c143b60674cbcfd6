// Divider phase probe

`timescale 1ns / 1ps

// DIVIDERS names the scope that holds div2_clk and div4_clk
`ifndef DIVIDERS
`define DIVIDERS dsctx_tb.dut.u_clocks
`endif

module divider_probe;

  longint core_edges = 0;
  longint div4_edge = -1;
  longint release_edge = -1;
  int     release_count = 0;
  int     div2_first = -1;
  int     div4_first = -1;
  bit     div2_seen = 0;
  bit     div4_seen = 0;

  always @(posedge `DIVIDERS.div2_clk) div2_seen = 1;
  always @(posedge `DIVIDERS.div4_clk) div4_seen = 1;

  // Count the divided edges a quarter cycle after each core edge, once the
  // zero-delay clock tree has settled.
  initial begin
    forever begin
      @(posedge dsctx_tb.clk_core);
      core_edges++;
      #0.25;
      if (release_edge >= 0 && div2_seen && div2_first < 0) div2_first = int'(core_edges - release_edge);
      if (div4_seen) begin
        div4_edge = core_edges;
        if (release_edge >= 0 && div4_first < 0) begin
          div4_first = int'(core_edges - release_edge);
          report_start();
        end
      end
      div2_seen = 0;
      div4_seen = 0;
    end
  end

  // q of the cycle in progress, counted from the last clk_div4 edge
  function automatic int phase();
    return int'((core_edges - div4_edge) % 4);
  endfunction

  function automatic string label();
    if (release_count == 0) return "power-on";
    return $sformatf("restart %0d", release_count - 1);
  endfunction

  task automatic report_start();
    $display("probe %0s: first clk_div2 edge %0d and first clk_div4 edge %0d core edges after the release",
             label(), div2_first, div4_first);
    release_edge = -1;
    release_count++;
  endtask

  always @(negedge dsctx_tb.rst_core_n) begin
    if (release_count > 0) begin
      $display("probe %0s: asserted in cycle q = %0d of clk_div4", label(), phase());
    end
  end

  always @(posedge dsctx_tb.rst_core_n) begin
    if (release_count > 0) begin
      $display("probe %0s: released in cycle q = %0d of the stopped clk_div4", label(), phase());
    end
    release_edge = core_edges;
    div2_first = -1;
    div4_first = -1;
  end

endmodule
