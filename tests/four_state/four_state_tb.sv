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
  localparam int CORE_START_CYCLES = 60;
  localparam int HRESET_CYCLES = 8;
  localparam int COMMIT_FRAMES = 4;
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
  int          mismatches;
  longint      core_cycle;
  string       test_name;
  real         transfer_time;
  bit          transfer_lost;
  bit          transfer_stalled;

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

  // AHB master, one transfer at a time. With start_now set the address
  // phase goes out at once, for a transfer in the first cycle after hresetn.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic error, output logic [31:0] rdata,
                              input bit start_now = 0);
    int guard;

    if (!start_now) begin
      @(posedge hclk);
      #(AHB_DRIVE);
    end
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    do begin
      @(posedge hclk);
    end while (ahb_readyout !== 1'b1);
    transfer_time = $realtime;
    #(AHB_DRIVE);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = write ? data : 32'h0;

    // A transfer cut by hresetn has no response.
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (ahb_readyout !== 1'b1 && hresetn !== 1'b0 && guard < ACCESS_LIMIT);
    error = ahb_resp;
    rdata = ahb_rdata;
    transfer_time = $realtime - transfer_time;
    transfer_lost = (hresetn === 1'b0);
    transfer_stalled = (guard >= ACCESS_LIMIT);
    if (transfer_stalled) begin
      $display("four-state: AHB transfer to 0x%03h never finished", address);
    end
    if (error === 1'b1 && !transfer_lost) begin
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
    if (mismatches > 0) begin
      $display("four-state: FAIL %0d table entries read back otherwise than written", mismatches);
      failures++;
    end
    $display("four-state: %s run %s", test_name, failures ? "FAIL" : "PASS");
  endtask

  // stop a run whose traffic hangs on an unknown handshake
  initial begin
    #(RUN_LIMIT_NS);
    report(1);
    $finish;
  end

  // resets, then register traffic and frames
  task automatic reset_run();
    logic [31:0] value;
    int          frame_words;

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
  endtask

  // print one transfer's outcome, and end a run whose bus has stopped
  task automatic show_response(input string what, input logic error);
    string outcome;

    if (transfer_lost) begin
      outcome = "cut by hresetn";
    end else if (error === 1'b1) begin
      outcome = "ERROR";
    end else if (error === 1'b0) begin
      outcome = "OKAY";
    end else begin
      outcome = $sformatf("%b", error);
    end
    $display("four-state: %0.3f ns %s: %s, data phase %0.1f ns", $realtime, what, outcome, transfer_time);
    if (transfer_stalled) begin
      report(1);
      $finish;
    end
  endtask

  // write a table entry and read it back when the write is taken
  task automatic table_write(input int lane, input int entry, input bit start_now = 0);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    logic        error;

    address = 12'h400 + 12'(256 * lane) + 12'(4 * entry);
    data = $urandom & 32'h000f_ffff;
    ahb_transfer(1'b1, address, data, 3'd2, error, rdata, start_now);
    show_response($sformatf("table write lane %0d entry %0d", lane, entry), error);
    if (error === 1'b0 && !transfer_lost) begin
      ahb_transfer(1'b0, address, 32'h0, 3'd2, error, rdata);
      show_response($sformatf("table read lane %0d entry %0d", lane, entry), error);
      if (error !== 1'b0 || rdata[19:0] !== data[19:0]) begin
        $display("four-state: lane %0d entry %0d reads 0x%05h, written 0x%05h", lane, entry, rdata[19:0], data[19:0]);
        mismatches++;
      end
    end
  endtask

  task automatic table_read(input int lane, input int entry);
    logic [31:0] rdata;
    logic        error;

    ahb_transfer(1'b0, 12'h400 + 12'(256 * lane) + 12'(4 * entry), 32'h0, 3'd2, error, rdata);
    show_response($sformatf("table read lane %0d entry %0d", lane, entry), error);
  endtask

  task automatic register_read(input string name, input logic [11:0] address, output logic [31:0] value);
    logic error;

    ahb_transfer(1'b0, address, 32'h0, 3'd2, error, value);
    show_response($sformatf("%s read 0x%08h", name, value), error);
  endtask

  // write profiles first to last, every subcarrier at two bits from entry 0
  task automatic profiles_write(input int first, input int last);
    logic [31:0] rdata;
    logic        error;
    int          taken;
    string       which;

    taken = 0;
    for (int profile = first; profile <= last; profile++) begin
      for (int subcarrier = 0; subcarrier < 12; subcarrier++) begin
        ahb_transfer(1'b1, 12'h100 + 12'(4 * (12 * profile + subcarrier)), BITS_PER_SUBCARRIER,
                     3'd2, error, rdata);
        if (transfer_stalled) begin
          show_response("PROFILE write", error);
        end
        if (error === 1'b0) begin
          taken++;
        end
      end
    end
    if (first == last) begin
      which = $sformatf("profile %0d", first);
    end else begin
      which = $sformatf("profiles %0d to %0d", first, last);
    end
    $display("four-state: %0.3f ns %s written, %0d of %0d OKAY", $realtime, which, taken, 12 * (last - first + 1));
  endtask

  task automatic gains_taps_write();
    for (int subcarrier = 0; subcarrier < 12; subcarrier++) begin
      ahb_write_word(12'h200 + 12'(4 * subcarrier), 32'd2048);
    end
    for (int tap = 0; tap < taps; tap++) begin
      for (int branch = 0; branch < 16; branch++) begin
        ahb_write_word(12'h300 + 12'(4 * (16 * tap + branch)), $urandom & 32'h0000_0fff);
      end
    end
    ahb_write_word(12'h004, 32'h0);
    $display("four-state: %0.3f ns gains, taps and CTRL written", $realtime);
  endtask

  // Write COMMIT, then send frames until one has taken it, since
  // COMMIT_PENDING refuses every shadow write until then.
  task automatic commit_write();
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    int          frame_words;

    ahb_transfer(1'b1, 12'h008, 32'h1, 3'd2, error, rdata);
    show_response("COMMIT write", error);
    repeat (20) @(posedge hclk);
    frame_words = ((taps - 1) * 12 * BITS_PER_SUBCARRIER + 64 * 12 * BITS_PER_SUBCARRIER + 31) / 32;
    register_read("STATUS", 12'h00C, value);
    for (int frame = 0; frame < COMMIT_FRAMES && value[0] !== 1'b0; frame++) begin
      send_frame(frame_words);
      repeat (40) @(posedge hclk);
      register_read("STATUS", 12'h00C, value);
    end
    if (value[0] !== 1'b0) begin
      $display("four-state: COMMIT_PENDING still %b after %0d frames", value[0], COMMIT_FRAMES);
    end
  endtask

  // wait for the core side to end what was in flight across hresetn
  task automatic core_idle_wait();
    logic [31:0] value;
    int          reads;

    reads = 0;
    do begin
      register_read("STATUS", 12'h00C, value);
      reads++;
    end while (value[2] !== 1'b0 && reads < 20);
  endtask

  // Table write in the first cycle after hresetn, with no shadow profile
  // written since power-on, then traffic with the profiles written and a
  // second hresetn in mid-transfer.
  task automatic unwritten_profiles_run();
    logic [31:0] value;

    // Release the core reset well ahead of hresetn, so that the first table
    // write reaches a running core side and is not refused for its reset.
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(0.37 * CORE_PERIOD);
    rst_core_n = 1'b1;
    $display("four-state: rst_core_n released at %0.3f ns", $realtime);
    repeat (CORE_START_CYCLES) @(posedge clk_core);

    // release hresetn with a table write in its first cycle
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    checking = 1;
    $display("four-state: hresetn released at %0.3f ns, checking control outputs from here", $realtime);
    table_write(0, 1, 1);

    // more accesses before any profile is written
    table_write(11, 40);
    register_read("ID", 12'h000, value);
    taps = value[15:8];
    register_read("STATUS", 12'h00C, value);
    table_read(0, 1);
    register_read("CORE_STATUS", 12'h010, value);

    // three of the four profiles, then a table write and a COMMIT
    profiles_write(0, 2);
    table_write(3, 8);
    commit_write();

    // the last profile, so that every entry from 4 up is free in every lane
    profiles_write(3, 3);
    gains_taps_write();
    table_write(3, 8);
    table_write(3, 2);
    commit_write();
    table_write(4, 9);
    table_write(4, 0);

    // Assert hresetn while a table write waits for the core side. It is held
    // for eight cycles, longer than the four that a request cut by it takes
    // to show in CORE_BUSY (Design review, B14).
    fork
      table_write(5, 10);
      begin
        do begin
          @(posedge hclk);
        end while (ahb_readyout !== 1'b0);
        repeat (2) @(posedge hclk);
        #(AHB_DRIVE);
        hresetn = 1'b0;
        $display("four-state: hresetn asserted at %0.3f ns", $realtime);
      end
    join
    repeat (HRESET_CYCLES - 1) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    $display("four-state: hresetn released at %0.3f ns", $realtime);
    table_write(5, 11, 1);

    // the profiles again, then tables and a commit
    core_idle_wait();
    profiles_write(0, 3);
    table_write(5, 12);
    table_write(5, 3);
    register_read("CORE_STATUS", 12'h010, value);
    commit_write();
    table_write(6, 13);
  endtask

  // choose the run
  initial begin
    checking = 0;
    checks = 0;
    frames_sent = 0;
    words_sent = 0;
    samples_seen = 0;
    errors_seen = 0;
    mismatches = 0;
    core_cycle = 0;
    for (int index = 0; index < 5; index++) begin
      unknown_count[index] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset";
    end
    $display("four-state: run %s", test_name);

    if (test_name == "reset") begin
      reset_run();
    end else if (test_name == "unwritten_profiles") begin
      unwritten_profiles_run();
    end else begin
      $display("four-state: FAIL no run named %s", test_name);
      $display("four-state: %s run FAIL", test_name);
      $finish;
    end

    report(0);
    $finish;
  end

endmodule
