// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.37;
  localparam real CORE_DRIVE = 0.1;
  localparam real AHB_DRIVE = 0.2;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 30;
  localparam int RUN_CYCLES = 6000;
  localparam real RUN_LIMIT_NS = 20000.0;
  localparam int ACCESS_LIMIT = 2000;
  localparam int BITS_PER_SUBCARRIER = 2;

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

  // one slave on the bus
  assign ahb_ready = ahb_readyout;

  bit          checking;
  int          checks;
  int          unknown_count [5];
  real         first_unknown [5];
  string       control_name [5] = '{"in_ready", "out_valid", "out_sof", "ahb_readyout", "ahb_resp"};
  int          taps;
  int          frames_sent;
  int          words_sent;
  int          samples_seen;
  int          errors_seen;
  longint      core_cycle;

  // drive every input from power-on
  initial begin
    clk_core = 1'b0;
    hclk = 1'b0;
    scan_clk = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_profile = '0;
    in_lead_profile = '0;
    in_data = '0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_wdata = '0;
  end

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk_core) core_cycle++;

  // check the control outputs at every edge of both clocks
  task automatic check_controls();
    logic [4:0] value;
    value = {ahb_resp, ahb_readyout, out_sof, out_valid, in_ready};
    checks++;
    for (int index = 0; index < 5; index++) begin
      if ($isunknown(value[index])) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("four-state: %s is %b at %0.3f ns", control_name[index], value[index], $realtime);
        end
        unknown_count[index]++;
      end
    end
  endtask

  always @(clk_core or hclk) begin
    if (checking) begin
      check_controls();
    end
  end

  // count what leaves
  always @(posedge clk_core) begin
    if (checking && out_valid === 1'b1) begin
      samples_seen++;
    end
  end

  // AHB master, one transfer at a time
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic error, output logic [31:0] rdata);
    int guard;

    @(posedge hclk);
    #(AHB_DRIVE);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    do begin
      @(posedge hclk);
    end while (ahb_readyout !== 1'b1);
    #(AHB_DRIVE);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = write ? data : 32'h0;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (ahb_readyout !== 1'b1 && guard < ACCESS_LIMIT);
    error = ahb_resp;
    rdata = ahb_rdata;
    if (guard >= ACCESS_LIMIT) begin
      $display("four-state: AHB transfer to 0x%03h never finished", address);
    end
    if (error === 1'b1) begin
      errors_seen++;
    end
  endtask

  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data);
    logic        error;
    logic [31:0] rdata;
    ahb_transfer(1'b1, address, data, 3'd2, error, rdata);
  endtask

  task automatic ahb_read_word(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, error, data);
  endtask

  // offer one frame of random words and wait until the last is taken
  task automatic send_frame(input int words);
    for (int word = 0; word < words; word++) begin
      @(posedge clk_core);
      #(CORE_DRIVE);
      in_valid = 1'b1;
      in_sof = (word == 0);
      in_profile = 2'd0;
      in_lead_profile = 2'd0;
      in_data = $urandom;
      do begin
        @(posedge clk_core);
      end while (in_ready !== 1'b1);
      #(CORE_DRIVE);
      in_valid = 1'b0;
      in_sof = 1'b0;
      words_sent++;
    end
    frames_sent++;
  endtask

  // print one line per control output and the verdict
  task automatic report(input bit stalled);
    int failures;

    checking = 0;
    failures = 0;
    $display("four-state: %0d frames, %0d words, %0d sample cycles, %0d ERROR responses, %0d checks over %0d core cycles",
             frames_sent, words_sent, samples_seen, errors_seen, checks, core_cycle);
    for (int index = 0; index < 5; index++) begin
      if (unknown_count[index] == 0 && checks > 0) begin
        $display("four-state: PASS %s never unknown", control_name[index]);
      end else begin
        $display("four-state: FAIL %s unknown at %0d checked edges, first at %0.3f ns",
                 control_name[index], unknown_count[index], first_unknown[index]);
        failures++;
      end
    end
    if (stalled) begin
      $display("four-state: FAIL traffic stalled, run stopped at %0.1f ns", $realtime);
      failures++;
    end
    if (samples_seen == 0) begin
      $display("four-state: FAIL no samples left the block, the traffic did not run");
      failures++;
    end
    $display("four-state: simulation %s", failures ? "FAIL" : "PASS");
  endtask

  // stop a run whose traffic hangs on an unknown handshake
  initial begin
    #(RUN_LIMIT_NS);
    report(1);
    $finish;
  end

  // resets, then register traffic and frames
  initial begin
    logic [31:0] value;
    int          frame_words;

    checking = 0;
    checks = 0;
    frames_sent = 0;
    words_sent = 0;
    samples_seen = 0;
    errors_seen = 0;
    core_cycle = 0;
    for (int index = 0; index < 5; index++) begin
      unknown_count[index] = 0;
    end

    // Release the core reset between edges and hresetn in step with hclk.
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(0.37 * CORE_PERIOD);
    rst_core_n = 1'b1;
    $display("four-state: rst_core_n released at %0.3f ns", $realtime);
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    $display("four-state: hresetn released at %0.3f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1;
    $display("four-state: checking control outputs from %0.3f ns", $realtime);

    // registers before any commit, and frames of one ignored word
    ahb_read_word(12'h000, value);
    taps = value[15:8];
    $display("four-state: ID 0x%08h, %0d taps", value, taps);
    ahb_read_word(12'h00C, value);
    ahb_write_word(12'h000, 32'h1);
    ahb_transfer(1'b0, 12'h004, 32'h0, 3'd1, value[0], value);
    for (int frame = 0; frame < 3; frame++) begin
      send_frame(1);
    end

    // constellation entries that no profile reaches yet
    for (int lane = 0; lane < 12; lane++) begin
      for (int entry = 1; entry < 4; entry++) begin
        ahb_write_word(12'h400 + 12'(256 * lane) + 12'(4 * entry), $urandom & 32'h000f_ffff);
      end
    end

    // a profile of two bits a subcarrier, gains and taps, then commit
    for (int subcarrier = 0; subcarrier < 12; subcarrier++) begin
      ahb_write_word(12'h100 + 12'(4 * subcarrier), BITS_PER_SUBCARRIER);
      ahb_write_word(12'h200 + 12'(4 * subcarrier), 32'd2048);
    end
    for (int tap = 0; tap < taps; tap++) begin
      for (int branch = 0; branch < 16; branch++) begin
        ahb_write_word(12'h300 + 12'(4 * (16 * tap + branch)), $urandom & 32'h0000_0fff);
      end
    end
    ahb_write_word(12'h004, 32'h0);
    ahb_write_word(12'h008, 32'h1);
    repeat (100) @(posedge clk_core);

    // frames under the committed profile, with status reads beside them
    frame_words = ((taps - 1) * 12 * BITS_PER_SUBCARRIER + 64 * 12 * BITS_PER_SUBCARRIER + 31) / 32;
    fork
      while (core_cycle < RUN_CYCLES) begin
        send_frame(frame_words);
      end
      while (core_cycle < RUN_CYCLES) begin
        ahb_read_word(12'h00C, value);
        ahb_read_word(12'h010, value);
        repeat (20) @(posedge hclk);
      end
    join

    report(0);
    $finish;
  end

endmodule
