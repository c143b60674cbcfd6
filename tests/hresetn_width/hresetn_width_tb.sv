// hresetn width testbench

`timescale 1ns / 1ps

module hresetn_width_tb;

  // clocks and input timing
  localparam real HCLK_PERIOD = 2.5;
  localparam real CORE_DRIVE = 0.1;
  localparam real AHB_DRIVE = 0.2;

  // guards, in hclk cycles
  localparam int ACCESS_LIMIT = 2000;
  localparam int POLL_LIMIT = 400;

  // register map
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_PROFILE = 12'h100;
  localparam logic [11:0] ADDRESS_GAIN = 12'h200;
  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h1;
  localparam logic [31:0] STATUS_CORE_BUSY = 32'h4;

  // the gain that each trial writes before and after the reset
  localparam int GAIN_INDEX = 5;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // ports
  logic        clk_core;
  logic        rst_core_n;
  logic        in_valid;
  logic        in_ready;
  logic        in_sof;
  logic [1:0]  in_profile;
  logic [1:0]  in_lead_profile;
  logic [31:0] in_data;
  logic        out_valid;
  logic        out_sof;
  logic [63:0] out_data;
  logic        hclk;
  logic        hresetn;
  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic        ahb_ready;
  logic [31:0] ahb_wdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dsctx dut (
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

  assign ahb_ready = ahb_readyout;

  // run settings
  real core_period;
  real hclk_phase;
  int  max_width;
  int  slots;
  bit  late_sync;
  int  errors;

  // framer state
  bit  frame_offered;
  int  frames_accepted;

  // Rising clk_core edges fall on whole core periods and rising hclk edges
  // on hclk_phase plus whole hclk periods, so hclk_phase sets the phase.
  initial begin
    clk_core = 1'b0;
    wait (core_period > 0.0);
    #(core_period);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    hclk = 1'b0;
    wait (core_period > 0.0);
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // offer one frame start whenever a trial asks for it
  initial begin
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_profile = 2'd0;
    in_lead_profile = 2'd0;
    in_data = 32'h0;
    frames_accepted = 0;
    forever begin
      wait (frame_offered);
      @(posedge clk_core);
      #(CORE_DRIVE);
      in_valid = 1'b1;
      in_sof = 1'b1;
      while (!in_ready) begin
        @(posedge clk_core);
        #(CORE_DRIVE);
      end
      @(posedge clk_core);
      #(CORE_DRIVE);
      in_valid = 1'b0;
      in_sof = 1'b0;
      frames_accepted++;
      frame_offered = 0;
    end
  end

  // stop a run that hangs, for example on a frame that is never taken
  initial begin
    real limit_ns;
    if (!$value$plusargs("limit_ns=%f", limit_ns)) limit_ns = 2000000.0;
    #(limit_ns);
    $display("[%0.3f ns] ERROR run did not finish", $realtime);
    $display("RUN FAILED time-out");
    $finish;
  end

  function automatic void fail(input string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // One transfer. The caller is AHB_DRIVE after an hclk edge, and so is
  // the task when it returns, so that transfers can follow back to back.
  // Outputs are read there too, where they hold what the next edge sees,
  // because a read at the edge itself races with the block's own update.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit resp, output int waits);
    int guard;

    // address phase
    ahb_sel = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_write = write;
    ahb_addr = address;
    ahb_size = 3'd2;
    guard = 0;
    while (!ahb_readyout && guard < ACCESS_LIMIT) begin
      @(posedge hclk);
      #(AHB_DRIVE);
      guard++;
    end
    @(posedge hclk);
    #(AHB_DRIVE);

    // data phase
    ahb_sel = 1'b0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_wdata = wdata;
    waits = 0;
    while (!ahb_readyout && waits < ACCESS_LIMIT) begin
      @(posedge hclk);
      #(AHB_DRIVE);
      waits++;
    end
    resp = ahb_resp;
    rdata = ahb_rdata;
    @(posedge hclk);
    #(AHB_DRIVE);

    if (guard >= ACCESS_LIMIT || waits >= ACCESS_LIMIT) fail($sformatf("transfer to 0x%03h never finished", address));
  endtask

  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] wdata, output bit resp);
    logic [31:0] rdata;
    int waits;
    ahb_transfer(1, address, wdata, rdata, resp, waits);
  endtask

  task automatic ahb_read_word(input logic [11:0] address, output logic [31:0] rdata, output bit resp);
    int waits;
    ahb_transfer(0, address, 32'h0, rdata, resp, waits);
  endtask

  task automatic wait_core_idle();
    logic [31:0] status;
    bit resp;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      ahb_read_word(ADDRESS_STATUS, status, resp);
      if (!resp && (status & (STATUS_CORE_BUSY | STATUS_COMMIT_PENDING)) == 32'h0) return;
      repeat (4) @(posedge hclk);
      #(AHB_DRIVE);
    end
    fail("STATUS never showed the core side idle");
  endtask

  // A first stage that resolves late makes a crossing one cycle longer.
  // Hold the first stage of both synchronizers on the commit path at 0
  // over the first edge that would take the new level.
  task automatic hold_first_stages();
    force dut.u_config.u_commit_sync.meta = 1'b0;
    force dut.u_ahb.u_core_busy_sync.meta = 1'b0;
    fork
      begin
        wait (dut.u_ahb.commit_req);
        @(posedge clk_core);
        #(CORE_DRIVE);
        release dut.u_config.u_commit_sync.meta;
      end
      begin
        wait (dut.u_config.core_busy);
        @(posedge hclk);
        #(AHB_DRIVE);
        release dut.u_ahb.u_core_busy_sync.meta;
      end
    join_none
  endtask

  // One trial: write the shadow and COMMIT it, assert hresetn right after
  // commit_req rises, hold it for width cycles, write GAIN in the given
  // cycle after release, then let a frame take the commit.
  task automatic run_trial(input int width, input int slot, input int trial);
    logic [11:0] old_gain;
    logic [11:0] new_gain;
    logic [11:0] committed;
    logic [31:0] rdata;
    bit resp;
    bit write_resp;
    int write_waits;
    int guard;
    int accepted;
    int last_edge;
    realtime rise;
    real edge_phase;
    string response;
    string copy;

    old_gain = 12'(2 * trial + 1);
    new_gain = old_gain ^ 12'h800;
    wait_core_idle();

    // write every profile, as the interface asks after hresetn, and the gain
    for (int index = 0; index < 48; index++) begin
      ahb_write_word(ADDRESS_PROFILE + 12'(4 * index), 32'h0, resp);
      if (resp) fail($sformatf("PROFILE write %0d got ERROR", index));
    end
    ahb_write_word(ADDRESS_GAIN + 12'(4 * GAIN_INDEX), 32'(old_gain), resp);
    if (resp) fail("GAIN write before the COMMIT got ERROR");

    // The request rises two edges after the COMMIT's address phase. Start
    // the COMMIT so that it rises on an even hclk edge, which lies
    // hclk_phase after a clk_core edge when clk_core runs at 1 ns.
    last_edge = int'($floor(($realtime - hclk_phase) / HCLK_PERIOD));
    if (last_edge % 2 == 0) begin
      @(posedge hclk);
      #(AHB_DRIVE);
    end
    if (late_sync) hold_first_stages();

    // commit, then cut the request with hresetn
    ahb_write_word(ADDRESS_COMMIT, 32'h1, resp);
    if (resp) fail("COMMIT write got ERROR");
    guard = 0;
    while (!dut.u_ahb.commit_req && guard < ACCESS_LIMIT) begin
      @(posedge hclk);
      #(AHB_DRIVE);
      guard++;
    end
    if (!dut.u_ahb.commit_req) begin
      fail("commit_req never rose");
      return;
    end
    rise = $realtime - AHB_DRIVE;
    edge_phase = rise - core_period * $floor(rise / core_period);
    accepted = frames_accepted;
    hresetn = 1'b0;
    repeat (width) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;

    // write the gain in cycle slot after release
    repeat (slot - 1) begin
      @(posedge hclk);
      #(AHB_DRIVE);
    end
    ahb_transfer(1, ADDRESS_GAIN + 12'(4 * GAIN_INDEX), 32'(new_gain), rdata, write_resp, write_waits);

    // let a frame take the commit and wait for it to end
    repeat (4) @(posedge hclk);
    frame_offered = 1;
    wait (frames_accepted != accepted);
    @(posedge hclk);
    #(AHB_DRIVE);
    wait_core_idle();
    committed = dut.u_config.committed_gains[12 * GAIN_INDEX +: 12];

    // the shadow must hold the write only if it got OKAY
    ahb_read_word(ADDRESS_GAIN + 12'(4 * GAIN_INDEX), rdata, resp);
    if (resp) fail("GAIN read after the trial got ERROR");
    if (rdata[11:0] != (write_resp ? old_gain : new_gain)) begin
      fail($sformatf("GAIN %0d reads %03h after a write that got %0s", GAIN_INDEX, rdata[11:0],
                     write_resp ? "ERROR" : "OKAY"));
    end

    // report the trial
    if (write_resp) begin
      response = "ERROR";
    end else begin
      response = "OKAY";
    end
    if (committed == old_gain) begin
      copy = "old";
    end else if (committed == new_gain) begin
      copy = "new";
    end else begin
      copy = "no";
    end
    $display("width %0d slot %0d: commit_req edge %0.3f ns after clk_core, write %s, ahb_readyout low %0d cycles, commit copied %s gain",
             width, slot, edge_phase, response, write_waits, copy);
  endtask

  initial begin
    errors = 0;
    frame_offered = 0;
    core_period = 0.0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = 12'h0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_wdata = 32'h0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;

    // read the run settings
    hclk_phase = 0.37;
    max_width = 8;
    slots = 8;
    void'($value$plusargs("phase_ns=%f", hclk_phase));
    void'($value$plusargs("max_width=%d", max_width));
    void'($value$plusargs("slots=%d", slots));
    late_sync = $test$plusargs("late_sync");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    $display("hclk %0.3f ns, first rising edge at %0.3f ns, clk_core %0.3f ns, %0s synchronizers", HCLK_PERIOD,
             hclk_phase, core_period, late_sync ? "late" : "nominal");

    // release both resets from power-on
    repeat (24) @(posedge clk_core);
    #0.45;
    rst_core_n = 1'b1;
    repeat (3) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;

    // every width against every write cycle
    for (int width = 1; width <= max_width; width++) begin
      for (int slot = 1; slot <= slots; slot++) begin
        run_trial(width, slot, (width - 1) * slots + slot - 1);
      end
    end

    if (errors == 0) begin
      $display("RUN DONE %0d trials", max_width * slots);
    end else begin
      $display("RUN FAILED %0d errors", errors);
    end
    $finish;
  end

endmodule
