// The RTL and a netlist of the block side by side, under the bench
//
// This module takes the top's name, so that the bench instantiates it as
// its dut.  The RTL (its top renamed dsctx_rtl) drives the bench; the
// netlist (its module renamed dsctx_gate) takes the same inputs.  At every
// rising edge of clk_core and of hclk, with scan_en and test_mode low, each
// compared bit of the netlist must equal the RTL's wherever the RTL's is 0
// or 1; an unknown bit of the RTL matches either value.  Nothing is judged
// before both resets have been applied and released once.  Compared are the
// 101 functional outputs (scan_out is left out: in the RTL it is not the
// chain) and the registers that lockstep_points.svh lists, which
// scripts/rtl_lockstep writes from the netlist.

`timescale 1ns / 1ps

module dsctx #(
  parameter int TAPS = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_sof,
  input  logic [1:0]  in_profile,
  input  logic [1:0]  in_lead_profile,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic        out_sof,
  output logic [63:0] out_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        gate_in_ready;
  logic        gate_out_valid;
  logic        gate_out_sof;
  logic [63:0] gate_out_data;
  logic        gate_ahb_readyout;
  logic        gate_ahb_resp;
  logic [31:0] gate_ahb_rdata;
  logic [7:0]  gate_scan_out;

  dsctx_rtl #(
    .TAPS (TAPS)
  ) u_rtl (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_sof          (in_sof),
    .in_profile      (in_profile),
    .in_lead_profile (in_lead_profile),
    .in_data         (in_data),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_data        (out_data),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_ready       (ahb_ready),
    .ahb_wdata       (ahb_wdata),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  dsctx_gate u_gate (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .in_valid        (in_valid),
    .in_ready        (gate_in_ready),
    .in_sof          (in_sof),
    .in_profile      (in_profile),
    .in_lead_profile (in_lead_profile),
    .in_data         (in_data),
    .out_valid       (gate_out_valid),
    .out_sof         (gate_out_sof),
    .out_data        (gate_out_data),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_ready       (ahb_ready),
    .ahb_wdata       (ahb_wdata),
    .ahb_readyout    (gate_ahb_readyout),
    .ahb_resp        (gate_ahb_resp),
    .ahb_rdata       (gate_ahb_rdata),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (gate_scan_out)
  );

  // the functional outputs, in one order on both sides
  localparam int OUTPUTS = 101;
  logic [OUTPUTS-1:0] rtl_outputs;
  logic [OUTPUTS-1:0] gate_outputs;
  assign rtl_outputs  = {in_ready, out_valid, out_sof, out_data,
                         ahb_readyout, ahb_resp, ahb_rdata};
  assign gate_outputs = {gate_in_ready, gate_out_valid, gate_out_sof, gate_out_data,
                         gate_ahb_readyout, gate_ahb_resp, gate_ahb_rdata};

  function automatic string output_name(int index);
    if (index == 100) return "in_ready";
    if (index == 99)  return "out_valid";
    if (index == 98)  return "out_sof";
    if (index >= 34)  return $sformatf("out_data[%0d]", index - 34);
    if (index == 33)  return "ahb_readyout";
    if (index == 32)  return "ahb_resp";
    return $sformatf("ahb_rdata[%0d]", index);
  endfunction

  // the listed registers: POINTS, rtl_points, gate_points, point_name()
  `include "lockstep_points.svh"

  longint samples     = 0;
  longint compared    = 0;
  longint differences = 0;

  // No output is judged before both resets have acted: from the first
  // release of rst_core_n and of hresetn on, each after being low.
  bit core_reset_seen = 0;
  bit ahb_reset_seen  = 0;
  bit judging         = 0;

  always @(negedge rst_core_n) core_reset_seen = 1;
  always @(negedge hresetn)    ahb_reset_seen = 1;

  always @(posedge rst_core_n or posedge hresetn) begin
    if (core_reset_seen && ahb_reset_seen && rst_core_n === 1'b1 && hresetn === 1'b1)
      judging = 1;
  end

  // every compared bit, the registers above the outputs
  localparam int BITS = OUTPUTS + POINTS;
  logic [BITS-1:0] rtl_bits;
  logic [BITS-1:0] gate_bits;
  assign rtl_bits  = {rtl_points, rtl_outputs};
  assign gate_bits = {gate_points, gate_outputs};

  function automatic string bit_name(int index);
    if (index < OUTPUTS) return {"output ", output_name(index)};
    return {"register ", point_name(index - OUTPUTS)};
  endfunction

  task automatic compare(string edge_name);
    if (!judging) return;
    if (scan_en !== 1'b0 || test_mode !== 1'b0) return;
    samples++;
    for (int i = 0; i < BITS; i++) begin
      if (rtl_bits[i] === 1'b0 || rtl_bits[i] === 1'b1) begin
        compared++;
        if (gate_bits[i] !== rtl_bits[i]) begin
          differences++;
          if (differences <= 20)
            $display("lockstep: difference at %0t ps (%s): %s RTL %b netlist %b",
                     $time, edge_name, bit_name(i), rtl_bits[i], gate_bits[i]);
        end
      end
    end
  endtask

  // Sample before either design's flops take the edge (the RTL's assign
  // by nonblocking assignment, the netlist's switch 1 ps later); the bench
  // drives its inputs 100 ps and 200 ps after the edges.  Twenty
  // differences end the run, which then has no BENCH PASS.
  always @(posedge clk_core) begin
    compare("clk_core");
    if (differences >= 20) $finish;
  end

  always @(posedge hclk) begin
    compare("hclk");
    if (differences >= 20) $finish;
  end

  final begin
    $display("lockstep: %0d differences in %0d samples, %0d bits compared (%0d outputs, %0d registers)",
             differences, samples, compared, OUTPUTS, POINTS);
  end

endmodule
