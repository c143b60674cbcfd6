// DSCTX top-level testbench

`timescale 1ns / 1ps

module dsctx_tb;

  // frame size
  localparam int OUTPUT_CYCLES = 256;

  // Counts after a core reset, in clk_core edges: a frame start offered at
  // once is taken at edge 25 after the release and a held word with in_sof
  // low at edge 24, and the outputs carry samples up to the fifth edge
  // after the assertion.
  localparam int DELIVERED_TAPS = 2;
  localparam int READY_CYCLES = 25;
  localparam int HELD_WORD_CYCLES = 24;
  localparam int RESET_OUTPUT_EDGES = 5;

  // first sample after the first word, 53 cycles at TAPS = 2 and four more per tap
  localparam int FIRST_SAMPLE_CYCLES = 53;

  // A frame behind a late frame is taken within this many cycles, plus two
  // per period, of the late frame's last word.
  localparam int LATE_WAIT_CYCLES = 11;

  // case file sizes
  localparam int STREAM_SIZE = 8192;
  localparam int EXPECT_SIZE = 16384;
  localparam int PROGRAM_SIZE = 4096;
  localparam int RECORD_SIZE = 64;

  // clocks and input timing
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.37;
  localparam real CORE_DRIVE = 0.1;
  localparam real AHB_DRIVE = 0.2;

  // Status sweep: the UNDERRUN clear goes out this many cycles, plus four
  // per tap, after a frame's first word, to meet its last underrun event.
  localparam int STATUS_CLEAR_CYCLES = 265;

  // The port counts six hclk cycles after hresetn, and holds a shadow write
  // that it samples before the count has run out.
  localparam int QUIET_EDGES = 6;

  // points of a COMMIT at which commit_reset asserts hresetn
  localparam int POINT_NONE = 0;
  localparam int POINT_LOST = 1;
  localparam int POINT_WRITTEN = 2;
  localparam int POINT_WAITING = 3;
  localparam int POINT_RACING = 4;
  localparam int POINT_COPYING = 5;
  localparam int POINT_ACKNOWLEDGED = 6;

  // shadow writes after those resets that carry a value of their own
  localparam int WRITE_BAD_LOAD = 1;
  localparam int WRITE_CTRL_INVERTED = 2;

  // The racing COMMIT goes out this many core cycles before the next slot
  // opens, so that its frame is accepted between R3 and R5 of a reset of
  // one or two cycles, after the request has reached the core side.
  localparam int RACE_LEAD_CYCLES = 23;

  // Short core resets: q of the cycle in which each is asserted, its start
  // after that cycle's edge and its width, in ns. Pulses of 0.1 to 2.2 ns
  // hold zero, one or two rising clk_core edges. The table is kept in
  // functions of the step because Icarus takes no unpacked array parameters.
  localparam int SHORT_RESETS = 12;

  function automatic int short_phase(input int step);
    case (step)
      0, 1, 9: return 0;
      2, 3, 8: return 1;
      4, 5, 10: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic real short_start(input int step);
    case (step)
      0: return 0.30;
      1: return 0.85;
      2: return 0.85;
      3: return 0.30;
      4: return 0.45;
      5: return 0.60;
      6: return 0.95;
      7: return 0.20;
      8: return 0.15;
      9: return 0.55;
      10: return 0.75;
      default: return 0.90;
    endcase
  endfunction

  function automatic real short_width(input int step);
    case (step)
      0: return 0.10;
      1: return 0.50;
      2: return 0.50;
      3: return 0.10;
      4: return 2.20;
      5: return 1.60;
      6: return 0.10;
      7: return 0.70;
      8: return 1.90;
      9: return 1.00;
      10: return 0.20;
      default: return 2.05;
    endcase
  endfunction

  // Table writes cut by a core reset: rst_core_n falls 0 to 20 ns after the
  // address phase, in steps of 0.25 ns.
  localparam int CUT_WRITES = 81;
  localparam real CUT_WRITE_STEP = 0.25;

  // A table read or CORE_STATUS after hresetn, with a commit waiting for
  // its frame, must end within this many hclk cycles of R8 or of its own
  // address phase, whichever is later. The first figure is the usual core
  // access with margin, the second where the bench stops waiting.
  localparam int CORE_ACCESS_EDGES = 12;
  localparam int HELD_ACCESS_LIMIT = 100;
  localparam int HELD_ACCESSES = 16;

  // watchdog
  localparam real PROGRESS_LIMIT_NS = 40000.0;
  localparam real RUN_LIMIT_NS = 400000.0;
  localparam int ACCESS_LIMIT = 2000;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CORE_STATUS = 12'h010;
  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_CORE_BUSY = 32'h4;

  // stream entries: kind, control bits and a data word
  localparam logic [3:0] KIND_WORD = 4'd0;
  localparam logic [3:0] KIND_IDLE = 4'd1;
  localparam logic [3:0] KIND_END = 4'd2;
  localparam int CONTROL_SOF = 0;
  localparam int CONTROL_FIRST = 5;
  localparam int CONTROL_GATE = 6;
  localparam int CONTROL_COMPARE = 7;
  localparam int CONTROL_ZERO = 8;
  localparam int CONTROL_STRAY = 9;
  localparam int CONTROL_EITHER = 10;

  // program operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT_COMMIT = 8'h03;
  localparam logic [7:0] OP_WAIT_ACCEPT = 8'h04;
  localparam logic [7:0] OP_RELEASE = 8'h05;
  localparam logic [7:0] OP_MARK = 8'h06;
  localparam logic [7:0] OP_WAIT_STEP = 8'h07;
  localparam logic [7:0] OP_WAIT_OUTPUT = 8'h08;
  localparam logic [7:0] OP_POLL = 8'h09;

  // AHB transfer types
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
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

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_ready = ahb_readyout;

  // run state
  string  test_name;
  string  case_root;
  real    core_period;
  int     taps;
  int     slot_cycles;
  logic [31:0] id_value;
  int     errors;
  real    last_progress;
  bit     bench_done;
  bit     bench_started;

  // case data
  logic [47:0] stream_memory [STREAM_SIZE];
  logic [63:0] expect_memory [EXPECT_SIZE];
  logic [95:0] program_memory [PROGRAM_SIZE];
  int          entry_record [STREAM_SIZE];
  int          record_count;
  int          record_first_entry [RECORD_SIZE];
  int          record_words [RECORD_SIZE];
  int          record_expect [RECORD_SIZE];
  bit          record_compare [RECORD_SIZE];
  bit          record_zero [RECORD_SIZE];
  bit          record_immediate [RECORD_SIZE];
  bit          record_either [RECORD_SIZE];
  bit          record_decided [RECORD_SIZE];
  bit          record_alternate [RECORD_SIZE];

  // frame progress
  bit          record_released [RECORD_SIZE];
  bit          record_accepted [RECORD_SIZE];
  bit          record_dropped [RECORD_SIZE];
  bit          record_output_done [RECORD_SIZE];
  bit          record_full_rate [RECORD_SIZE];
  longint      record_accept_cycle [RECORD_SIZE];
  longint      record_last_word_cycle [RECORD_SIZE];
  longint      record_sof_cycle [RECORD_SIZE];

  // bit loads and word times for the demux timing
  logic [2:0]  shadow_load [48];
  bit          shadow_load_known [48];
  logic [2:0]  waiting_load [48];
  bit          waiting_known;
  bit          commit_waiting;
  realtime     commit_written_time;
  logic [2:0]  committed_load [48];
  bit          committed_known;
  bit          loads_lost;
  int          record_lead_bits [RECORD_SIZE];
  int          record_data_bits [RECORD_SIZE];
  bit          record_bits_known [RECORD_SIZE];
  longint      word_cycle [STREAM_SIZE];
  longint      pair_ready [128];
  int          previous_start_record;
  int          demux_checks;

  // core side counters
  longint core_cycle;
  int     since_release;
  bit     core_reset_event;
  int     edges_since_fall;
  int     run_residue;
  int     epoch_first_ready;
  int     epoch_first_accept;
  longint previous_start_cycle;
  longint period_start_cycle;
  realtime period_start_time;
  longint previous_last_word_cycle;

  // framer
  int     stream_index;
  int     idle_left;
  int     framer_record;
  bit     framer_in_frame;
  int     words_left;
  bit     framer_end;
  bit     offering;
  longint offer_cycle;
  bit     hold_on_reset;
  bit     holding_word;
  bit     held_accepted;
  bit     offer_held;

  // output monitor
  int     accepted_queue [$];
  int     out_record;
  int     out_count;
  bit     monitor_armed;
  bit     stray_valid_reported;
  int     frame_mismatches;
  int     reference_latency;
  longint previous_sof_cycle;
  int     previous_sof_record;
  longint previous_valid_end;
  int     frame_cycles_max;
  int     frame_cycles_min;
  int     lead_gap_max;
  int     lead_gap_min;
  int     sustained_pairs;

  // program and scenario handshake
  int          program_mark;
  logic [31:0] mark_data;
  int          scenario_step;
  bit          program_done;
  bit          scenario_done;

  // AHB master
  localparam int SEQUENCE_SIZE = 32;
  bit          sequence_select [SEQUENCE_SIZE];
  logic [1:0]  sequence_trans [SEQUENCE_SIZE];
  logic [11:0] sequence_address [SEQUENCE_SIZE];
  bit          sequence_write [SEQUENCE_SIZE];
  logic [2:0]  sequence_size [SEQUENCE_SIZE];
  logic [31:0] sequence_wdata [SEQUENCE_SIZE];
  bit          sequence_resp [SEQUENCE_SIZE];
  logic [31:0] sequence_rdata [SEQUENCE_SIZE];
  int          sequence_waits [SEQUENCE_SIZE];
  bit          sequence_lost [SEQUENCE_SIZE];
  int          sequence_edge [SEQUENCE_SIZE];
  int          sequence_end_edge [SEQUENCE_SIZE];
  longint      sequence_cycle [SEQUENCE_SIZE];
  bit          ahb_in_data_phase;
  int          release_edge;

  // bus monitor: read data hold and COMMIT_PENDING
  localparam int COMMIT_NONE = 0;
  localparam int COMMIT_OPEN = 1;
  localparam int COMMIT_UNKNOWN = 2;
  bit          monitor_rdata_known;
  bit          monitor_after_reset;
  logic [31:0] monitor_rdata;
  bit          monitor_data_phase;
  bit          monitor_data_write;
  logic [11:0] monitor_data_address;
  realtime     monitor_address_time;
  int          monitor_address_edge;
  int          commit_state;
  int          commit_taker;
  realtime     commit_taker_time;
  int          status_reads_checked;
  int          quiet_reads_checked;

  // restart measurements
  int     restart_count;
  int     restart_ready [10];
  int     restart_accept [10];
  int     restart_latency [10];
  int     restart_assert_phase [10];
  int     restart_release_phase [10];
  bit     restart_mid_frame [10];

  // reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void progress();
    last_progress = $realtime;
  endfunction

  // register addresses

  function automatic logic [11:0] profile_address(input int p, input int k);
    return 12'(256 + 4 * (12 * p + k));
  endfunction

  function automatic logic [11:0] gain_address(input int k);
    return 12'(512 + 4 * k);
  endfunction

  function automatic logic [11:0] tap_address(input int t, input int n);
    return 12'(768 + 4 * (16 * t + n));
  endfunction

  function automatic logic [11:0] table_address(input int lane, input int entry);
    return 12'(1024 + 256 * lane + 4 * entry);
  endfunction

  function automatic bit is_shadow(input logic [11:0] address);
    if (address[1:0] != 2'b00) return 0;
    if (address == ADDRESS_CTRL) return 1;
    if (address >= 12'h100 && address < 12'h1C0) return 1;
    if (address >= 12'h200 && address < 12'h230) return 1;
    if (address >= 12'h300 && address < 12'(12'h300 + 64 * taps)) return 1;
    return 0;
  endfunction

  function automatic bit is_core_access(input logic [11:0] address);
    return address == ADDRESS_CORE_STATUS || address >= 12'h400;
  endfunction

  function automatic int first_sample_cycles();
    return FIRST_SAMPLE_CYCLES + 4 * (taps - DELIVERED_TAPS);
  endfunction

  function automatic bit quiet_edge(input int release_index);
    return release_index >= 1 && release_index <= QUIET_EDGES;
  endfunction

  function automatic int held_waits(input int release_index);
    return quiet_edge(release_index) ? QUIET_EDGES + 1 - release_index : 0;
  endfunction

  // A PROFILE write waits one cycle for its bit load to be checked. A
  // shadow write sampled at edge Rk, k up to six, is held until R7 first.
  function automatic int shadow_waits(input int index);
    logic [11:0] address;
    int waits;
    address = sequence_address[index];
    waits = (sequence_write[index] && address >= 12'h100 && address < 12'h1C0) ? 1 : 0;
    if (sequence_write[index]) waits += held_waits(sequence_edge[index]);
    return waits;
  endfunction

  // A held shadow write refused for a request still in flight takes its
  // ERROR cycles in the cycles that end at R8 and R9. A held PROFILE write
  // with bit load 7 and nothing in flight is checked for its bit load first
  // and ends at R10. This check takes either end for such a write, and
  // commit_reset holds its own to R10.
  function automatic bit held_error_end(input int index);
    logic [11:0] address;
    address = sequence_address[index];
    if (sequence_end_edge[index] == QUIET_EDGES + 3) return 1;
    return address >= 12'h100 && address < 12'h1C0 && sequence_wdata[index][2:0] == 3'd7
           && sequence_end_edge[index] == QUIET_EDGES + 4;
  endfunction

  function automatic logic [20:0] table_read_value(input logic [31:0] written);
    logic [19:0] point;
    point = written[19:0];
    return {(^point) ^ written[31], point};
  endfunction

  // clocks

  initial begin
    clk_core = 1'b0;
    #0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // count hclk edges since hresetn was released, R1 = 1
  always @(posedge hclk) begin
    release_edge <= hresetn ? release_edge + 1 : 0;
  end

  // case files

  task automatic load_case();
    string folder;
    int expect_offset;
    int record;
    bit previous_gap;
    logic [11:0] control;

    for (int i = 0; i < STREAM_SIZE; i++) begin
      stream_memory[i] = {KIND_END, 44'h0};
      entry_record[i] = -1;
    end
    for (int i = 0; i < EXPECT_SIZE; i++) expect_memory[i] = '0;
    for (int i = 0; i < PROGRAM_SIZE; i++) program_memory[i] = '0;

    folder = {case_root, "/", test_name, "/"};
    $display("loading %s", folder);
    $readmemh({folder, "stream.hex"}, stream_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    $readmemh({folder, "program.hex"}, program_memory);

    // index the frame records
    record_count = 0;
    expect_offset = 0;
    record = -1;
    previous_gap = 1;
    for (int i = 0; i < STREAM_SIZE; i++) begin
      control = stream_memory[i][43:32];
      if (stream_memory[i][47:44] == KIND_END) break;
      if (stream_memory[i][47:44] == KIND_IDLE || control[CONTROL_STRAY]) begin
        previous_gap = 1;
        continue;
      end
      if (control[CONTROL_FIRST]) begin
        record = record_count;
        record_count++;
        if (record >= RECORD_SIZE) begin
          fail("too many frame records");
          break;
        end
        record_first_entry[record] = i;
        record_words[record] = 0;
        record_compare[record] = control[CONTROL_COMPARE];
        record_zero[record] = control[CONTROL_ZERO];
        record_expect[record] = expect_offset;
        record_immediate[record] = !previous_gap && !control[CONTROL_GATE];
        record_either[record] = control[CONTROL_EITHER];
        if (control[CONTROL_COMPARE] && !control[CONTROL_ZERO]) begin
          expect_offset += control[CONTROL_EITHER] ? 2 * OUTPUT_CYCLES : OUTPUT_CYCLES;
        end
      end
      entry_record[i] = record;
      if (record >= 0) record_words[record]++;
      previous_gap = 0;
    end
    // tie each gated stray word to the frame behind it
    record = record_count;
    for (int i = STREAM_SIZE - 1; i >= 0; i--) begin
      if (entry_record[i] >= 0 && stream_memory[i][32 + CONTROL_FIRST]) record = entry_record[i];
      if (stream_memory[i][47:44] == KIND_WORD && stream_memory[i][32 + CONTROL_STRAY]) entry_record[i] = record;
    end
    if (record_count == 0) fail("no frames in the case files");
    if (expect_offset > EXPECT_SIZE) fail("expected samples overflow the bench memory");
    $display("%0d frame records, %0d expected sample words", record_count, expect_offset);
  endtask

  // core side: framer and output monitor

  always @(negedge rst_core_n) begin
    core_reset_event = 1;
    for (int i = 0; i < 48; i++) committed_load[i] = 3'd0;
    committed_known = 1;
    if (commit_waiting) loads_lost = 1;
    edges_since_fall = 0;
    #0.01;
    if (monitor_armed && in_ready !== 1'b0) fail("in_ready did not fall at once with rst_core_n");
  end

  always @(posedge rst_core_n) begin
    since_release = 0;
    previous_start_record = -1;
    epoch_first_ready = -1;
    epoch_first_accept = -1;
    previous_start_cycle = -1;
    previous_last_word_cycle = -1;
    monitor_armed = 1;
  end

  function automatic int next_record_entry(input int record);
    if (record + 1 < record_count) return record_first_entry[record + 1];
    for (int i = record_first_entry[record]; i < STREAM_SIZE; i++) begin
      if (stream_memory[i][47:44] == KIND_END) return i;
    end
    return STREAM_SIZE - 1;
  endfunction

  // end the frame in progress and every frame in flight at a core reset
  function automatic void framer_reset();
    while (accepted_queue.size() > 0) begin
      record_dropped[accepted_queue.pop_front()] = 1;
    end
    if (out_record >= 0) begin
      record_dropped[out_record] = 1;
      $display("[%0.3f ns] frame %0d cut by the core reset after %0d cycles", $realtime, out_record,
               out_count);
    end
    out_record = -1;
    if (hold_on_reset && offering && framer_in_frame) begin
      holding_word = 1;
    end else if (offering && !framer_in_frame) begin
      offer_held = 1;
    end else if (framer_in_frame) begin
      stream_index = next_record_entry(framer_record);
      offering = 0;
      idle_left = 0;
    end
    framer_in_frame = 0;
  endfunction

  // A COMMIT copies the shadow into the next frame accepted after it.
  function automatic void note_commit_loads();
    if (commit_waiting) return;
    commit_waiting = 1;
    commit_written_time = $realtime;
    waiting_known = 1;
    for (int i = 0; i < 48; i++) begin
      waiting_load[i] = shadow_load[i];
      if (!shadow_load_known[i]) waiting_known = 0;
    end
  endfunction

  function automatic int load_sum(input int profile);
    int sum;
    sum = 0;
    for (int k = 0; k < 12; k++) sum += int'(committed_load[12 * profile + k]);
    return sum;
  endfunction

  // A frame accepted too soon after the COMMIT may or may not take it.
  function automatic void note_frame_loads(input int record);
    if (commit_waiting) begin
      if ($realtime - commit_written_time < 8 * HCLK_PERIOD) loads_lost = 1;
      for (int i = 0; i < 48; i++) committed_load[i] = waiting_load[i];
      committed_known = waiting_known;
      commit_waiting = 0;
    end
    record_bits_known[record] = committed_known && !loads_lost;
    record_lead_bits[record] = load_sum(int'(in_lead_profile));
    record_data_bits[record] = load_sum(int'(in_profile));
  endfunction

  // Cycle in which a frame start waiting behind this frame is taken, from
  // the demux rules edge by edge. Counted from the frame's first word at
  // edge 0, the clk_div2 edges are odd, slot 1 is at 1 + 4m and clk_div4 at
  // 3 + 4m. Returns -1 when the bit loads are not known.
  function automatic longint demux_release_cycle(input int record);
    longint start;
    longint edge_cycle;
    longint last_cut;
    longint first_pair;
    int words;
    int pairs;
    int word;
    int periods;
    int period;
    int size;
    int next_pair;
    int taken_bits;
    int cut_bits;
    bit pending;
    bit word_end;
    bit cut;

    if (!record_bits_known[record] || !record_accepted[record]) return -1;
    start = record_accept_cycle[record];
    words = record_words[record];
    pairs = (words + 1) / 2;
    if (pairs > 128) return -1;

    // the edge that takes the last word of each pair
    word = 0;
    for (int i = record_first_entry[record]; i < STREAM_SIZE && word < words; i++) begin
      if (stream_memory[i][47:44] != KIND_WORD || stream_memory[i][32 + CONTROL_STRAY] || entry_record[i] != record) begin
        continue;
      end
      pair_ready[word / 2] = word_cycle[i];
      word++;
    end
    if (word != words) return -1;

    periods = 63 + taps;
    period = 0;
    next_pair = 0;
    taken_bits = 0;
    cut_bits = 0;
    pending = 0;
    first_pair = -1;
    last_cut = -1;
    for (edge_cycle = start + 1; period < periods && edge_cycle < start + 4000; edge_cycle += 2) begin

      // cut with the bits held before this edge
      cut = 0;
      word_end = 0;
      if (first_pair >= 0 && edge_cycle >= first_pair + 4) begin
        size = (period < taps - 1) ? record_lead_bits[record] : record_data_bits[record];
        word_end = (period % 4 == 3) || (period == periods - 1);
        if (cut_bits + size <= taken_bits && !(word_end && pending && (edge_cycle - start) % 4 == 3)) begin
          cut = 1;
          cut_bits += size;
          last_cut = edge_cycle;
          period++;
        end
      end
      if (cut && word_end) pending = 1;
      else if ((edge_cycle - start) % 4 == 1) pending = 0;

      // take the next pair
      if (next_pair < pairs && edge_cycle >= pair_ready[next_pair] + 3 + (pair_ready[next_pair] - start) % 2
          && (next_pair == 0 || taken_bits - cut_bits <= 128)) begin
        if (next_pair == 0) first_pair = edge_cycle;
        taken_bits += 64;
        next_pair++;
      end
    end
    if (period < periods) return -1;
    return last_cut + ((last_cut - start) % 4 == 3 ? 4 : 2) + 1;
  endfunction

  function automatic void check_frame_start(input int record);
    longint open_cycle;
    longint latest;
    int allowance;
    int residue;

    residue = since_release % 4;
    if (run_residue < 0) begin
      run_residue = residue;
    end else if (residue != run_residue) begin
      fail($sformatf("frame %0d started %0d cycles after release, off the q = 0 cycle (residue %0d, expected %0d)",
                     record, since_release, residue, run_residue));
    end
    if (epoch_first_accept < 0) begin
      epoch_first_accept = since_release;
    end
    if (offer_held && since_release != READY_CYCLES) begin
      fail($sformatf("frame %0d, offered through the core reset, taken at edge %0d after the release, not %0d",
                     record, since_release, READY_CYCLES));
    end

    if (previous_start_cycle >= 0) begin
      open_cycle = previous_start_cycle + longint'(slot_cycles);

      // a frame start that waits for the demux is taken as it lets it in
      if (previous_start_record >= 0) begin
        latest = demux_release_cycle(previous_start_record);
        if (latest > open_cycle && offer_cycle < latest) begin
          demux_checks++;
          if (core_cycle != latest) begin
            fail($sformatf("frame %0d taken %0d cycles after the first word of frame %0d, the demux lets it in after %0d",
                           record, core_cycle - record_accept_cycle[previous_start_record], previous_start_record,
                           latest - record_accept_cycle[previous_start_record]));
          end
        end
      end
      if (core_cycle < open_cycle) begin
        fail($sformatf("frame %0d started %0d cycles after the previous one, slot is %0d",
                       record, core_cycle - previous_start_cycle, slot_cycles));
      end
      if (offer_cycle + 4 <= open_cycle && previous_last_word_cycle >= 0
          && previous_last_word_cycle + 4 <= open_cycle) begin
        record_full_rate[record] = 1;
        if (core_cycle != open_cycle) begin
          fail($sformatf("frame %0d waiting since the slot opened was taken %0d cycles after the previous start, not %0d",
                         record, core_cycle - previous_start_cycle, slot_cycles));
        end
      end else begin
        latest = offer_cycle;
        if (open_cycle > latest) latest = open_cycle;
        allowance = 8;

        // after a late last word the demux must also cut the late frame's periods
        if (previous_last_word_cycle + 1 >= latest) begin
          latest = previous_last_word_cycle;
          allowance = 2 * (63 + taps) + LATE_WAIT_CYCLES;
        end
        if (core_cycle > latest + allowance) begin
          fail($sformatf("frame %0d held back %0d cycles after its slot opened and it was offered",
                         record, core_cycle - latest));
        end
        if (previous_last_word_cycle + 1 >= offer_cycle && previous_last_word_cycle + 1 >= open_cycle) begin
          $display("[%0.3f ns] frame %0d taken %0d cycles after the last word of frame %0d, which came late",
                   $realtime, record, core_cycle - previous_last_word_cycle, record - 1);
        end
      end
    end
    previous_start_cycle = core_cycle;
    period_start_cycle = core_cycle;
    period_start_time = $realtime;
  endfunction

  function automatic void word_accepted();
    logic [11:0] control;
    int record;

    control = stream_memory[stream_index][43:32];

    // take a word held through a core reset as a word between frames
    if (holding_word) begin
      holding_word = 0;
      held_accepted = 1;
      $display("[%0.3f ns] held word taken at edge %0d after the core reset ended", $realtime, since_release);
      if (since_release != HELD_WORD_CYCLES) begin
        fail($sformatf("word held through the core reset taken at edge %0d after the release, not %0d",
                       since_release, HELD_WORD_CYCLES));
      end
      stream_index = next_record_entry(framer_record);
      offering = 0;
      progress();
      return;
    end

    offering = 0;
    if (control[CONTROL_STRAY]) begin
      if (offer_held) begin
        held_accepted = 1;
        $display("[%0.3f ns] word between frames, held through the core reset, taken at edge %0d", $realtime,
                 since_release);
        if (since_release != HELD_WORD_CYCLES) begin
          fail($sformatf("word between frames held through the core reset taken at edge %0d after the release, not %0d",
                         since_release, HELD_WORD_CYCLES));
        end
      end else if (core_cycle > offer_cycle + 8) begin
        fail($sformatf("word between frames waited %0d cycles", core_cycle - offer_cycle));
      end else begin
        $display("[%0.3f ns] stray word taken", $realtime);
      end
      offer_held = 0;
      stream_index++;
      return;
    end

    record = entry_record[stream_index];
    word_cycle[stream_index] = core_cycle;
    if (control[CONTROL_FIRST]) begin
      check_frame_start(record);
      note_frame_loads(record);
      previous_start_record = record;
      offer_held = 0;
      note_commit_taker(record);
      record_accepted[record] = 1;
      record_accept_cycle[record] = core_cycle;
      accepted_queue.push_back(record);
      framer_in_frame = 1;
      words_left = record_words[record];
      $display("[%0.3f ns] frame %0d accepted, profile %0d lead %0d, %0d words", $realtime, record,
               in_profile, in_lead_profile, record_words[record]);
      progress();
    end
    words_left--;
    if (words_left == 0) begin
      record_last_word_cycle[record] = core_cycle;
      previous_last_word_cycle = core_cycle;
      framer_in_frame = 0;
    end
    stream_index++;
  endfunction

  task automatic sample_ingress();
    int first_ready;

    if (!rst_core_n) begin
      if (in_ready !== 1'b0) fail("in_ready high during the core reset");
      return;
    end
    if (in_ready === 1'bx) fail("in_ready unknown");
    if (in_ready === 1'b1 && epoch_first_ready < 0) begin
      epoch_first_ready = since_release;

      // a word with in_sof low that waits through the reset is taken an edge before a frame start
      first_ready = ((holding_word || offer_held) && in_valid && !in_sof) ? HELD_WORD_CYCLES : READY_CYCLES;
      if (since_release != first_ready) begin
        fail($sformatf("in_ready first rose at edge %0d after rst_core_n was released, not %0d, with %0s offered",
                       since_release, first_ready,
                       !in_valid ? "no word" : in_sof ? "a frame start" : "a word with in_sof low"));
      end
    end
    if (in_valid && in_ready === 1'b1) word_accepted();
  endtask

  task automatic drive_ingress();
    logic [3:0]  kind;
    logic [11:0] control;
    int          record;

    if (holding_word) return;
    in_valid = 1'b0;
    if (framer_end) return;
    kind = stream_memory[stream_index][47:44];
    control = stream_memory[stream_index][43:32];
    if (kind == KIND_END) begin
      framer_end = 1;
      $display("[%0.3f ns] framer done", $realtime);
      return;
    end
    if (kind == KIND_IDLE) begin
      if (idle_left == 0) idle_left = int'(stream_memory[stream_index][31:0]);
      idle_left--;
      if (idle_left == 0) stream_index++;
      return;
    end

    // hold a gated frame until the program or the scenario releases it
    record = entry_record[stream_index];
    if (control[CONTROL_FIRST]) framer_record = record;
    if (control[CONTROL_GATE] && !record_released[record]) return;
    if (!offering) begin
      offering = 1;
      offer_cycle = core_cycle + 1;
    end
    in_valid = 1'b1;
    in_data = stream_memory[stream_index][31:0];
    in_sof = control[CONTROL_SOF];
    in_profile = control[2:1];
    in_lead_profile = control[4:3];
  endtask

  task automatic sample_egress();
    logic [63:0] expected;
    int record;
    int spacing;
    int gap;
    string verdict;

    if (!monitor_armed) return;

    // the outputs go on with the cut frame up to the fifth edge after the assertion, then hold 0
    if (edges_since_fall <= RESET_OUTPUT_EDGES) return;
    if (!rst_core_n) begin
      if (out_valid !== 1'b0 || out_sof !== 1'b0 || out_data !== 64'h0) begin
        fail($sformatf("out_valid %b, out_sof %b, out_data %016h during the core reset, %0d edges after it was asserted",
                       out_valid, out_sof, out_data, edges_since_fall));
      end
      return;
    end
    if (out_valid === 1'bx || out_sof === 1'bx) fail("out_valid or out_sof unknown");

    if (out_sof === 1'b1) begin
      if (out_valid !== 1'b1) fail("out_sof without out_valid");
      if (out_record >= 0) fail($sformatf("out_sof in frame %0d after only %0d cycles", out_record, out_count));
      if (accepted_queue.size() == 0) begin
        fail("samples out with no frame accepted");
        out_record = -2;
        out_count = 0;
      end else begin
        record = accepted_queue.pop_front();
        out_record = record;
        out_count = 0;
        frame_mismatches = 0;
        stray_valid_reported = 0;
        record_sof_cycle[record] = core_cycle;
        if (record_either[record] && !record_decided[record]) begin
          fail($sformatf("frame %0d sent before STATUS showed which configuration it carries", record));
        end
        if (reference_latency < 0) reference_latency = int'(core_cycle - record_accept_cycle[record]);
        if (core_cycle - record_accept_cycle[record] != first_sample_cycles()) begin
          fail($sformatf("frame %0d first sample %0d cycles after its first word, not %0d", record,
                         core_cycle - record_accept_cycle[record], first_sample_cycles()));
        end
        if (core_cycle - record_accept_cycle[record] != longint'(reference_latency)) begin
          fail($sformatf("frame %0d first sample %0d cycles after its first word, earlier frames %0d",
                         record, core_cycle - record_accept_cycle[record], reference_latency));
        end

        // spacing of frames that the framer sent back to back
        if (previous_sof_record == record - 1 && record_full_rate[record]) begin
          spacing = int'(core_cycle - previous_sof_cycle);
          gap = int'(core_cycle - previous_valid_end - 1);
          if (spacing != slot_cycles) begin
            fail($sformatf("frame %0d out_sof %0d cycles after the previous one", record, spacing));
          end
          if (gap % 4 != 0) fail($sformatf("gap of %0d cycles before frame %0d is not whole periods", gap, record));
          if (record_immediate[record]) begin
            sustained_pairs++;
            if (spacing > frame_cycles_max) frame_cycles_max = spacing;
            if (spacing < frame_cycles_min) frame_cycles_min = spacing;
            if (gap > lead_gap_max) lead_gap_max = gap;
            if (gap < lead_gap_min) lead_gap_min = gap;
          end
        end
        previous_sof_cycle = core_cycle;
        previous_sof_record = record;
      end
    end

    if (out_valid === 1'b1) begin
      if (out_record == -1) begin
        if (!stray_valid_reported) fail("out_valid high outside a frame");
        stray_valid_reported = 1;
      end else if (out_record == -2) begin
        out_count++;
        if (out_count == OUTPUT_CYCLES) out_record = -1;
      end else begin
        record = out_record;
        if (record_compare[record]) begin
          expected = record_zero[record] ? 64'h0 :
                     expect_memory[record_expect[record] + (record_alternate[record] ? OUTPUT_CYCLES : 0) + out_count];
          if (out_data !== expected) begin
            frame_mismatches++;
            if (frame_mismatches <= 3) begin
              fail($sformatf("frame %0d cycle %0d: out_data %016h, model %016h", record, out_count, out_data,
                             expected));
            end else begin
              errors++;
            end
          end
        end
        out_count++;
        if (out_count == OUTPUT_CYCLES) begin
          record_output_done[record] = 1;
          previous_valid_end = core_cycle;
          if (!record_compare[record]) begin
            verdict = "not compared";
          end else if (frame_mismatches == 0) begin
            verdict = "1024 samples match";
          end else begin
            verdict = $sformatf("%0d cycles differ", frame_mismatches);
          end
          $display("[%0.3f ns] frame %0d out, %0s", $realtime, record, verdict);
          out_record = -1;
          progress();
        end
      end
    end else begin
      if (out_data !== 64'h0 || out_sof !== 1'b0) fail("out_data or out_sof not 0 while out_valid is low");
      if (out_record >= 0) begin
        fail($sformatf("out_valid fell in frame %0d after %0d cycles", out_record, out_count));
        record_output_done[out_record] = 1;
      end
      out_record = -1;
    end
  endtask

  initial begin : core_side
    wait (monitor_armed);
    forever begin
      @(posedge clk_core);
      core_cycle++;
      if (rst_core_n) since_release++;
      if (edges_since_fall < RESET_OUTPUT_EDGES + 1) edges_since_fall++;

      // end the frames at the first edge after rst_core_n falls, also for a pulse that no edge samples
      if (core_reset_event) begin
        core_reset_event = 0;
        framer_reset();
      end
      sample_ingress();
      sample_egress();
      #(CORE_DRIVE);
      drive_ingress();
    end
  end

  // AHB master

  task automatic drive_address(input int index, input int count);
    if (index < count) begin
      ahb_sel = sequence_select[index];
      ahb_trans = sequence_trans[index];
      ahb_addr = sequence_address[index];
      ahb_write = sequence_write[index];
      ahb_size = sequence_size[index];
    end else begin
      ahb_sel = 1'b0;
      ahb_trans = TRANS_IDLE;
      ahb_addr = 12'h0;
      ahb_write = 1'b0;
      ahb_size = 3'd2;
    end
  endtask

  // Run count transfers back to back. With start_now set the first address
  // phase goes out at once, for a transfer in the cycle after hresetn. A
  // transfer still unanswered after limit cycles is left to a later hresetn.
  task automatic ahb_run(input int count, input bit start_now = 0, input int limit = ACCESS_LIMIT);
    int  address_index;
    int  data_index;
    int  waits;
    int  guard;
    bit  error_first;
    bit  ready;
    bit  resp;
    logic [31:0] rdata;

    for (int i = 0; i < count; i++) begin
      sequence_lost[i] = 1;
      sequence_waits[i] = 0;
    end
    if (!start_now) begin
      @(posedge hclk);
      #(AHB_DRIVE);
    end
    drive_address(0, count);
    address_index = 0;
    data_index = -1;
    waits = 0;
    guard = 0;
    error_first = 0;

    while (address_index < count || data_index >= 0) begin
      @(posedge hclk);
      guard++;
      if (!hresetn) begin
        ahb_in_data_phase = 0;
        #(AHB_DRIVE);
        drive_address(count, count);
        return;
      end
      if (guard > limit) begin
        if (limit == ACCESS_LIMIT) begin
          fail($sformatf("AHB transfer to 0x%03h never finished", sequence_address[data_index < 0 ? 0 : data_index]));
        end
        #(AHB_DRIVE);
        drive_address(count, count);
        return;
      end
      ready = ahb_readyout;
      resp = ahb_resp;
      rdata = ahb_rdata;
      if (ahb_readyout === 1'bx || ahb_resp === 1'bx) fail("ahb_readyout or ahb_resp unknown");

      // finish the data phase
      if (data_index >= 0) begin
        if (ready) begin
          sequence_resp[data_index] = resp;
          sequence_rdata[data_index] = rdata;
          sequence_waits[data_index] = waits;
          sequence_lost[data_index] = 0;
          sequence_end_edge[data_index] = release_edge + 1;
          if (resp && !error_first) fail($sformatf("ERROR to 0x%03h without its first cycle", sequence_address[data_index]));
          if (!resp && error_first) fail($sformatf("ERROR to 0x%03h ended with OKAY", sequence_address[data_index]));
          if (!resp && waits != 0 && sequence_trans[data_index] != TRANS_NONSEQ) begin
            fail("IDLE or BUSY transfer got a wait state");
          end
          if (!resp && is_shadow(sequence_address[data_index]) && waits != shadow_waits(data_index)) begin
            fail($sformatf("shadow access to 0x%03h took %0d wait states", sequence_address[data_index], waits));
          end
          if (resp && !sequence_trans[data_index][1]) fail("IDLE or BUSY transfer got ERROR");

          // judge transfers held by the quiet count after hresetn
          if (resp && sequence_write[data_index] && sequence_size[data_index] == 3'd2
              && is_shadow(sequence_address[data_index]) && quiet_edge(sequence_edge[data_index])
              && !held_error_end(data_index)) begin
            fail($sformatf("ERROR to the shadow write %08h to 0x%03h held from R%0d ended at R%0d, not R%0d",
                           sequence_wdata[data_index], sequence_address[data_index], sequence_edge[data_index],
                           sequence_end_edge[data_index], QUIET_EDGES + 3));
          end
          if (!resp && is_core_access(sequence_address[data_index]) && quiet_edge(sequence_edge[data_index])
              && sequence_end_edge[data_index] <= QUIET_EDGES + 1) begin
            fail($sformatf("core access to 0x%03h at R%0d after hresetn answered at R%0d, before the quiet count ran out",
                           sequence_address[data_index], sequence_edge[data_index], sequence_end_edge[data_index]));
          end
          data_index = -1;
          ahb_in_data_phase = 0;
        end else begin
          waits++;
          if (resp) begin
            if (error_first) fail("ERROR first cycle repeated");
            error_first = 1;
          end else if (error_first) begin
            fail("ERROR first cycle not followed by the second");
          end
        end
      end

      // move the address phase on, noting its edge Rk
      if (ready && address_index < count) begin
        sequence_edge[address_index] = release_edge + 1;
        sequence_cycle[address_index] = core_cycle;
        data_index = address_index;
        address_index++;
        waits = 0;
        error_first = 0;
        ahb_in_data_phase = 1;
        #(AHB_DRIVE);
        ahb_wdata = sequence_write[data_index] ? sequence_wdata[data_index] : 32'h0;
        drive_address(address_index, count);
      end
    end
    progress();
  endtask

  function automatic void sequence_set(input int index, input bit write, input logic [11:0] address,
                                       input logic [31:0] data, input logic [2:0] size = 3'd2,
                                       input logic [1:0] trans = TRANS_NONSEQ, input bit select = 1);
    sequence_select[index] = select;
    sequence_trans[index] = trans;
    sequence_address[index] = address;
    sequence_write[index] = write;
    sequence_size[index] = size;
    sequence_wdata[index] = data;
  endfunction

  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data, output bit response,
                                input logic [2:0] size = 3'd2);
    sequence_set(0, 1, address, data, size);
    ahb_run(1);
    response = sequence_resp[0];
  endtask

  task automatic ahb_read_word(input logic [11:0] address, output logic [31:0] data, output bit response);
    sequence_set(0, 0, address, 32'h0);
    ahb_run(1);
    data = sequence_rdata[0];
    response = sequence_resp[0];
  endtask

  // With at_once set, an ERROR must come without a core access, in the
  // two ERROR cycles alone.
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit error,
                              input bit at_once = 0, input logic [2:0] size = 3'd2);
    bit response;
    ahb_write_word(address, data, response, size);
    if (sequence_lost[0]) begin
      fail($sformatf("write to 0x%03h lost", address));
    end else if (response != error) begin
      fail($sformatf("write %08h to 0x%03h got %0s, expected %0s", data, address, response ? "ERROR" : "OKAY",
                     error ? "ERROR" : "OKAY"));
    end else if (at_once && sequence_waits[0] != 1) begin
      fail($sformatf("ERROR to 0x%03h held ahb_readyout low for %0d cycles, not 1", address, sequence_waits[0]));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input bit error);
    bit response;
    logic [31:0] data;
    ahb_read_word(address, data, response);
    if (sequence_lost[0]) begin
      fail($sformatf("read of 0x%03h lost", address));
    end else if (response != error) begin
      fail($sformatf("read of 0x%03h got %0s, expected %0s", address, response ? "ERROR" : "OKAY",
                     error ? "ERROR" : "OKAY"));
    end else if (!error && (data & mask) !== (value & mask)) begin
      fail($sformatf("read of 0x%03h gave %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                               input int limit);
    bit response;
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      ahb_read_word(address, data, response);
      if (!response && (data & mask) === (value & mask)) return;
      repeat (4) @(posedge hclk);
    end
    fail($sformatf("0x%03h never read %08h under mask %08h, last %08h", address, value, mask, data));
  endtask

  // bus monitor

  // The first frame accepted after a COMMIT write takes it. A COMMIT after
  // hresetn needs every profile written again, which the port refuses
  // until the core has ended any older request.
  function automatic void note_commit_taker(input int record);
    if (commit_state != COMMIT_OPEN || commit_taker >= 0) return;
    commit_taker = record;
    commit_taker_time = $realtime;
  endfunction

  function automatic void check_status_read(input logic [31:0] value, input realtime address_time);
    realtime window_end;
    bit required;

    status_reads_checked++;
    if (commit_state == COMMIT_NONE) begin
      if (value[0]) fail("STATUS reads COMMIT_PENDING with no commit written since the last one ended");
      return;
    end
    if (commit_state == COMMIT_UNKNOWN) begin
      if (!value[0]) commit_state = COMMIT_NONE;
      return;
    end

    // pending from the write until 4 x (TAPS + 2) cycles after the taking frame's first word
    window_end = commit_taker_time + 4 * (taps + 2) * core_period;
    required = (commit_taker < 0) || (address_time < window_end);
    if (required && !value[0]) begin
      if (commit_taker < 0) begin
        fail("COMMIT_PENDING fell before any frame took the commit");
      end else begin
        fail($sformatf("COMMIT_PENDING fell %0.1f ns after frame %0d took the commit, before %0d cycles",
                       address_time - commit_taker_time, commit_taker, 4 * (taps + 2)));
      end
    end
    if (!value[0]) commit_state = COMMIT_NONE;
  endfunction

  // STATUS shows CORE_BUSY at R1 to R6 after hresetn, whatever the core side does
  function automatic void check_quiet_status(input logic [31:0] value, input int edge_index);
    if (!quiet_edge(edge_index)) return;
    quiet_reads_checked++;
    if (!value[2]) fail($sformatf("STATUS reads %08h at R%0d after hresetn, with CORE_BUSY clear", value, edge_index));
  endfunction

  function automatic void note_commit_write();
    if (commit_state == COMMIT_OPEN && commit_taker >= 0) begin
      // the old commit may or may not have ended, so skip the rule once
      commit_state = COMMIT_UNKNOWN;
    end else if (commit_state == COMMIT_NONE) begin
      commit_state = COMMIT_OPEN;
      commit_taker = -1;
    end
  endfunction

  // Check ahb_rdata in every hclk cycle: it may change only in the last
  // cycle of a read that gets OKAY, and is 0 after an edge with hresetn low.
  initial begin : bus_monitor
    bit completes;

    monitor_rdata_known = 0;
    monitor_data_phase = 0;
    commit_state = COMMIT_NONE;
    commit_taker = -1;
    status_reads_checked = 0;
    quiet_reads_checked = 0;
    forever begin
      @(posedge hclk);
      completes = monitor_data_phase && ahb_readyout === 1'b1;

      if (monitor_rdata_known && ahb_rdata !== monitor_rdata) begin
        if (monitor_after_reset) begin
          fail($sformatf("ahb_rdata is %08h after hresetn, not 0", ahb_rdata));
        end else if (!completes) begin
          fail($sformatf("ahb_rdata changed from %08h to %08h in a cycle that ends no transfer", monitor_rdata,
                         ahb_rdata));
        end else if (monitor_data_write || ahb_resp !== 1'b0) begin
          fail($sformatf("ahb_rdata changed from %08h to %08h at the end of %0s %0s to 0x%03h", monitor_rdata,
                         ahb_rdata, ahb_resp === 1'b0 ? "an OKAY" : "an ERROR",
                         monitor_data_write ? "write" : "read", monitor_data_address));
        end
      end
      monitor_rdata = ahb_rdata;
      monitor_after_reset = 0;

      if (completes) begin
        monitor_data_phase = 0;
        if (ahb_resp === 1'b0 && !monitor_data_write && monitor_data_address == ADDRESS_STATUS) begin
          check_status_read(ahb_rdata, monitor_address_time);
          check_quiet_status(ahb_rdata, monitor_address_edge);
        end
        if (ahb_resp === 1'b0 && monitor_data_write && monitor_data_address == ADDRESS_COMMIT && ahb_wdata[0]) begin
          note_commit_write();
          note_commit_loads();
        end
        if (ahb_resp === 1'b0 && monitor_data_write && monitor_data_address >= 12'h100
            && monitor_data_address < 12'h1C0) begin
          shadow_load[(monitor_data_address - 12'h100) / 4] = ahb_wdata[2:0];
          shadow_load_known[(monitor_data_address - 12'h100) / 4] = 1;
        end
      end

      // this edge resets the port, or takes an address phase
      if (hresetn === 1'b0) begin
        monitor_rdata = '0;
        monitor_rdata_known = 1;
        monitor_after_reset = 1;
        monitor_data_phase = 0;
        commit_state = COMMIT_NONE;

        // a commit or a profile write cut by hresetn may or may not land
        if (bench_started) loads_lost = 1;
      end else if (ahb_readyout === 1'b1 && ahb_sel && ahb_trans[1]) begin
        monitor_data_phase = 1;
        monitor_data_write = ahb_write;
        monitor_data_address = ahb_addr;
        monitor_address_time = $realtime;
        monitor_address_edge = release_edge + 1;
      end
    end
  end

  // Poll STATUS with back-to-back reads until the commit has ended, so that
  // the bus monitor sees COMMIT_PENDING in almost every hclk cycle.
  task automatic wait_commit_done(input int limit);
    for (int i = 0; i < limit; i++) begin
      for (int j = 0; j < 8; j++) sequence_set(j, 0, ADDRESS_STATUS, 32'h0);
      ahb_run(8);
      for (int j = 0; j < 8; j++) begin
        if (!sequence_lost[j] && !sequence_resp[j]
            && (sequence_rdata[j] & (STATUS_COMMIT_PENDING | STATUS_CORE_BUSY)) == 0) begin
          $display("[%0.3f ns] commit done", $realtime);
          return;
        end
      end
    end
    fail("STATUS never showed the commit ended");
  endtask

  // program

  task automatic run_program();
    logic [7:0]  code;
    logic [7:0]  flags;
    int          argument;
    logic [31:0] data;
    logic [31:0] mask;
    int guard;

    for (int pc = 0; pc < PROGRAM_SIZE; pc++) begin
      code = program_memory[pc][95:88];
      flags = program_memory[pc][87:80];
      argument = int'(program_memory[pc][79:64]);
      data = program_memory[pc][63:32];
      mask = program_memory[pc][31:0];
      guard = 0;
      case (code)
        OP_END: begin
          $display("[%0.3f ns] program done after %0d steps", $realtime, pc);
          break;
        end
        OP_WRITE: expect_write(12'(argument), data, flags[0], flags[1], flags[2] ? 3'd1 : 3'd2);
        OP_READ: expect_read(12'(argument), data, mask, flags[0]);
        OP_POLL: poll_register(12'(argument), data, mask, 400);
        OP_WAIT_COMMIT: wait_commit_done(3000);
        OP_WAIT_ACCEPT: begin
          while (!record_accepted[argument] && guard < 100000) begin
            @(posedge hclk);
            guard++;
          end
          if (!record_accepted[argument]) fail($sformatf("frame %0d never accepted", argument));
        end
        OP_RELEASE: begin
          // give the commit request time to reach the core side first
          repeat (8) @(posedge hclk);
          record_released[argument] = 1;
        end
        OP_MARK: begin
          mark_data = data;
          program_mark = argument;
        end
        OP_WAIT_STEP: wait (scenario_step >= argument);
        OP_WAIT_OUTPUT: begin
          while (!record_output_done[argument] && !record_dropped[argument] && guard < 100000) begin
            @(posedge hclk);
            guard++;
          end
          if (!record_output_done[argument]) fail($sformatf("frame %0d never sent", argument));
        end
        default: fail($sformatf("unknown program step %02h at %0d", code, pc));
      endcase
      progress();
    end
    program_done = 1;
  endtask

  // resets

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    $display("[%0.3f ns] rst_core_n asserted", $realtime);
  endtask

  task automatic core_reset_release(input real offset);
    #(offset);
    rst_core_n = 1'b1;
    $display("[%0.3f ns] rst_core_n released", $realtime);
  endtask

  task automatic hclk_reset_assert();
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b0;
    $display("[%0.3f ns] hresetn asserted", $realtime);
  endtask

  // Release in step with hclk and leave the caller right after it, so that
  // its next transfer starts in the first cycle out of reset.
  task automatic hclk_reset_release(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    $display("[%0.3f ns] hresetn released", $realtime);
  endtask

  task automatic wait_for_gate(output int record);
    while (framer_record < 0 || record_accepted[framer_record] || record_released[framer_record]
           || stream_memory[record_first_entry[framer_record]][32 + CONTROL_GATE] !== 1'b1) begin
      @(posedge clk_core);
    end
    record = framer_record;
  endtask

  task automatic release_waiting_frame();
    int record;
    record = framer_record;
    if (stream_memory[record_first_entry[record]][32 + CONTROL_GATE] !== 1'b1 || record_accepted[record]) begin
      fail("framer is not waiting at a gated frame");
    end
    record_released[record] = 1;
  endtask

  // scenarios

  task automatic scenario_ahb();
    logic [31:0] gain0;
    logic [31:0] gain1;
    logic [31:0] gain2;
    logic [31:0] tap0;
    logic [31:0] tap_last;
    logic [31:0] profile0;
    logic [31:0] ctrl;
    logic [31:0] profile13;
    int record;
    bit response;

    wait (program_mark >= 1);
    $display("[%0.3f ns] AHB protocol checks", $realtime);

    // read the identification and the shadow values to restore
    expect_read(ADDRESS_ID, id_value, 32'hFFFFFFFF, 0);
    ahb_read_word(gain_address(0), gain0, response);
    ahb_read_word(gain_address(1), gain1, response);
    ahb_read_word(gain_address(2), gain2, response);
    ahb_read_word(tap_address(0, 0), tap0, response);
    ahb_read_word(profile_address(0, 0), profile0, response);
    ahb_read_word(ADDRESS_CTRL, ctrl, response);
    ahb_read_word(profile_address(1, 3), profile13, response);

    // check that IDLE and BUSY get a zero-wait OKAY between real transfers
    sequence_set(0, 0, gain_address(0), 32'h0, 3'd2, TRANS_IDLE, 1);
    sequence_set(1, 0, gain_address(1), 32'h0);
    sequence_set(2, 1, gain_address(0), 32'h0, 3'd2, TRANS_BUSY, 1);
    sequence_set(3, 0, ADDRESS_ID, 32'h0);
    sequence_set(4, 1, gain_address(2), 32'h0, 3'd0, TRANS_IDLE, 1);
    sequence_set(5, 1, gain_address(2), 32'h0, 3'd2, TRANS_NONSEQ, 0);
    ahb_run(6);
    for (int i = 0; i < 6; i++) begin
      if (sequence_resp[i] || sequence_waits[i] != 0) fail($sformatf("transfer %0d of the IDLE sequence", i));
    end
    if (sequence_rdata[1] !== gain1) fail("read between IDLE transfers");
    if (sequence_rdata[3] !== id_value) fail("ID read after BUSY");
    expect_read(gain_address(2), gain2, 32'hFFFFFFFF, 0);

    // write and read back to back
    sequence_set(0, 1, gain_address(0), 32'h0000_0ABC);
    sequence_set(1, 1, gain_address(1), 32'h0000_0123);
    sequence_set(2, 0, gain_address(0), 32'h0);
    sequence_set(3, 0, gain_address(1), 32'h0);
    sequence_set(4, 1, tap_address(0, 0), 32'hFFFF_F801);
    sequence_set(5, 0, tap_address(0, 0), 32'h0);
    sequence_set(6, 1, tap_address(0, 0), 32'h0000_07FF);
    sequence_set(7, 0, tap_address(0, 0), 32'h0);
    sequence_set(8, 0, ADDRESS_ID, 32'h0);
    sequence_set(9, 1, gain_address(2), 32'hFFFF_FFFF);
    sequence_set(10, 0, gain_address(2), 32'h0);
    sequence_set(11, 1, ADDRESS_CTRL, 32'hFFFF_FFFE);
    sequence_set(12, 0, ADDRESS_CTRL, 32'h0);
    sequence_set(13, 1, profile_address(1, 3), 32'hFFFF_FF06);
    sequence_set(14, 0, profile_address(1, 3), 32'h0);
    sequence_set(15, 0, ADDRESS_COMMIT, 32'h0);
    ahb_run(16);
    for (int i = 0; i < 16; i++) begin
      if (sequence_resp[i]) fail($sformatf("transfer %0d of the back-to-back sequence got ERROR", i));
    end
    if (sequence_rdata[2] !== 32'h0000_0ABC) fail($sformatf("GAIN 0 read back %08h", sequence_rdata[2]));
    if (sequence_rdata[3] !== 32'h0000_0123) fail($sformatf("GAIN 1 read back %08h", sequence_rdata[3]));
    if (sequence_rdata[5] !== 32'h0000_0801) fail($sformatf("TAP 0 read back %08h", sequence_rdata[5]));
    if (sequence_rdata[7] !== 32'h0000_07FF) fail($sformatf("TAP 0 read back %08h", sequence_rdata[7]));
    if (sequence_rdata[8] !== id_value) fail($sformatf("ID read back %08h", sequence_rdata[8]));
    if (sequence_rdata[10] !== 32'h0000_0FFF) fail($sformatf("GAIN 2 defined bits read %08h", sequence_rdata[10]));
    if (sequence_rdata[12] !== 32'h0) fail($sformatf("CTRL defined bits read %08h", sequence_rdata[12]));
    if (sequence_rdata[14] !== 32'h0000_3F06) fail($sformatf("PROFILE 1 3 defined bits read %08h", sequence_rdata[14]));
    if (sequence_rdata[15] !== 32'h0) fail($sformatf("COMMIT read %08h", sequence_rdata[15]));
    expect_write(profile_address(1, 3), profile13, 0);

    // send transfers that get ERROR and change nothing
    expect_write(profile_address(0, 0), (profile0 & ~32'h7) | 32'h7, 1);
    expect_read(profile_address(0, 0), profile0, 32'hFFFFFFFF, 0);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      sequence_set(0, 1, gain_address(2), 32'h0000_0555, 3'(size));
      sequence_set(1, 0, gain_address(2), 32'h0, 3'(size));
      ahb_run(2);
      if (!sequence_resp[0] || !sequence_resp[1]) fail($sformatf("size %0d transfer not answered with ERROR", size));
    end
    expect_write(12'h202, 32'h0000_0555, 1);
    expect_read(12'h201, 32'h0, 32'h0, 1);
    expect_write(12'h014, 32'h0000_0001, 1);
    expect_read(12'h0FC, 32'h0, 32'h0, 1);
    expect_read(12'h1C0, 32'h0, 32'h0, 1);
    expect_write(12'h230, 32'h0000_0555, 1);
    // the last tap word is unmapped below TAPS = 4 and the last tap at 4
    if (taps < 4) begin
      expect_read(12'(12'h300 + 64 * taps), 32'h0, 32'h0, 1);
      expect_write(12'h3FC, 32'h0000_0555, 1);
    end else begin
      ahb_read_word(12'h3FC, tap_last, response);
      expect_write(12'h3FC, tap_last ^ 32'h555, 0);
      expect_read(12'h3FC, tap_last ^ 32'h555, 32'hFFFFFFFF, 0);
      expect_write(12'h3FC, tap_last, 0);
    end
    expect_write(ADDRESS_ID, 32'h0, 1);
    expect_write(ADDRESS_STATUS, 32'h1, 1);
    expect_read(ADDRESS_ID, id_value, 32'hFFFFFFFF, 0);
    expect_read(gain_address(2), 32'h0000_0FFF, 32'hFFFFFFFF, 0);

    // write COMMIT with bit 0 clear, which leaves the next write free
    sequence_set(0, 1, ADDRESS_COMMIT, 32'hFFFF_FFFE);
    sequence_set(1, 1, gain_address(2), 32'h0000_0FFE);
    sequence_set(2, 0, ADDRESS_STATUS, 32'h0);
    sequence_set(3, 0, gain_address(2), 32'h0);
    ahb_run(4);
    if (sequence_resp[0] || sequence_resp[1]) fail("COMMIT with bit 0 clear, or the write behind it, got ERROR");
    if (sequence_rdata[2][0]) fail("COMMIT with bit 0 clear set COMMIT_PENDING");
    if (sequence_rdata[3] !== 32'h0000_0FFE) fail("write behind COMMIT with bit 0 clear was not taken");

    // follow an ERROR at once with good transfers
    sequence_set(0, 1, 12'h0F0, 32'h1);
    sequence_set(1, 0, ADDRESS_ID, 32'h0);
    sequence_set(2, 1, 12'h203, 32'h1);
    sequence_set(3, 1, gain_address(2), gain2);
    ahb_run(4);
    if (!sequence_resp[0] || sequence_resp[1] || !sequence_resp[2] || sequence_resp[3]) begin
      fail("responses around back-to-back ERROR transfers");
    end
    if (sequence_rdata[1] !== id_value) fail("ID read behind an ERROR");

    // restore the shadow
    expect_write(gain_address(0), gain0, 0);
    expect_write(gain_address(1), gain1, 0);
    expect_write(tap_address(0, 0), tap0, 0);
    expect_write(ADDRESS_CTRL, ctrl, 0);

    // commit, then try shadow writes and a second COMMIT while it is pending
    expect_write(ADDRESS_COMMIT, 32'h1, 0);
    expect_read(ADDRESS_STATUS, STATUS_COMMIT_PENDING, STATUS_COMMIT_PENDING, 0);
    expect_write(gain_address(0), gain0 ^ 32'h1, 1);
    expect_write(ADDRESS_CTRL, 32'h1, 1);
    expect_read(gain_address(0), gain0, 32'hFFFFFFFF, 0);
    expect_write(ADDRESS_COMMIT, 32'h1, 0);
    expect_read(ADDRESS_CORE_STATUS, 32'h0, 32'hF, 0);
    expect_read(ADDRESS_STATUS, STATUS_COMMIT_PENDING, STATUS_COMMIT_PENDING, 0);
    record = framer_record;
    release_waiting_frame();
    wait_commit_done(3000);
    // polled: Icarus 13's vvp crashes on a wait on this array word here
    while (!record_accepted[record + 1]) @(posedge hclk);
    repeat (400) @(posedge hclk);
    expect_read(ADDRESS_STATUS, 32'h0, STATUS_COMMIT_PENDING | STATUS_CORE_BUSY, 0);

    // write a shadow register right behind COMMIT
    wait (framer_record == record + 2);
    sequence_set(0, 1, ADDRESS_COMMIT, 32'h1);
    sequence_set(1, 1, gain_address(0), gain0 ^ 32'h2);
    sequence_set(2, 0, ADDRESS_STATUS, 32'h0);
    ahb_run(3);
    if (sequence_resp[0]) fail("COMMIT got ERROR");
    if (!sequence_resp[1]) fail("shadow write right behind COMMIT got OKAY");
    if (sequence_resp[2] || !sequence_rdata[2][0]) fail("COMMIT_PENDING not set behind COMMIT");
    expect_read(gain_address(0), gain0, 32'hFFFFFFFF, 0);
    release_waiting_frame();
    wait_commit_done(3000);
    scenario_step = 1;

    // core accesses after hresetn while a cut commit waits for its frame
    wait (program_mark >= 2);
    held_core_accesses(int'(mark_data[15:8]), int'(mark_data[7:0]));
    scenario_step = 2;
  endtask

  // With no frame offered, write COMMIT, so that its request waits on the
  // core side. Then assert hresetn for 1 to 8 cycles and make a table read
  // or a CORE_STATUS read 0 to 12 cycles after the release. The commit must
  // not hold the read, which ends as any core access does after R8.
  task automatic held_core_accesses(input int lane, input int entry);
    int record;
    int width;
    int delay;
    int latest;
    bit status;
    logic [31:0] table_value;
    logic [31:0] status_value;
    logic [31:0] expected;
    logic [11:0] address;
    bit response;

    wait_for_gate(record);
    ahb_read_word(table_address(lane, entry), table_value, response);
    ahb_read_word(ADDRESS_CORE_STATUS, status_value, response);
    expect_write(ADDRESS_COMMIT, 32'h1, 0);
    poll_register(ADDRESS_STATUS, STATUS_COMMIT_PENDING | STATUS_CORE_BUSY, STATUS_COMMIT_PENDING | STATUS_CORE_BUSY,
                  20);

    for (int i = 0; i < HELD_ACCESSES; i++) begin
      width = 1 + i % 8;
      delay = (5 * i + 2) % 13;
      status = ((i + i / 8) % 2) == 1;
      address = status ? ADDRESS_CORE_STATUS : table_address(lane, entry);
      expected = status ? status_value : table_value;
      hclk_reset_assert();
      hclk_reset_release(width);
      sequence_set(0, 0, address, 32'h0);
      if (delay == 0) begin
        ahb_run(1, 1, HELD_ACCESS_LIMIT);
      end else begin
        repeat (delay - 1) @(posedge hclk);
        ahb_run(1, 0, HELD_ACCESS_LIMIT);
      end

      // judge the answer and its time
      latest = (sequence_edge[0] > QUIET_EDGES + 2) ? sequence_edge[0] : QUIET_EDGES + 2;
      if (sequence_edge[0] != delay + 1) begin
        fail($sformatf("read of 0x%03h meant for R%0d sampled at R%0d", address, delay + 1, sequence_edge[0]));
      end
      if (sequence_lost[0]) begin
        fail($sformatf("read of 0x%03h at R%0d after hresetn of %0d cycles, with a commit waiting for its frame, not answered in %0d hclk cycles",
                       address, sequence_edge[0], width, HELD_ACCESS_LIMIT));
      end else if (sequence_resp[0] || sequence_rdata[0] !== expected) begin
        fail($sformatf("read of 0x%03h at R%0d after hresetn of %0d cycles got %0s %08h, not OKAY %08h", address,
                       sequence_edge[0], width, sequence_resp[0] ? "ERROR" : "OKAY", sequence_rdata[0], expected));
      end else if (sequence_end_edge[0] > latest + CORE_ACCESS_EDGES) begin
        fail($sformatf("read of 0x%03h at R%0d after hresetn of %0d cycles ended at R%0d, after R%0d", address,
                       sequence_edge[0], width, sequence_end_edge[0], latest + CORE_ACCESS_EDGES));
      end
      $display("[%0.3f ns] hresetn for %0d cycles with a commit waiting, read of 0x%03h at R%0d: %0s at R%0d",
               $realtime, width, address, sequence_edge[0],
               sequence_lost[0] ? "unanswered" : sequence_resp[0] ? "ERROR" : "OKAY", sequence_end_edge[0]);
    end

    // the commit still waits, and the frame takes it
    expect_read(ADDRESS_STATUS, STATUS_CORE_BUSY, STATUS_COMMIT_PENDING | STATUS_CORE_BUSY, 0);
    release_waiting_frame();
  endtask

  // Write a table entry that only the frame still being mapped reaches. The
  // next frame takes a commit that moves every profile off the entry, and
  // the write goes out in the cycle in which that frame is accepted.
  task automatic scenario_tables();
    int lane;
    int entry;
    int record;

    wait (program_mark >= 1);
    lane = int'(mark_data[15:8]);
    entry = int'(mark_data[7:0]);
    wait_for_gate(record);
    repeat (8) @(posedge hclk);
    release_waiting_frame();
    while (!record_accepted[record]) begin
      @(posedge clk_core);
      #(CORE_DRIVE);
    end
    $display("[%0.3f ns] table write to lane %0d entry %0d as frame %0d takes the commit", $realtime, lane, entry,
             record);
    sequence_set(0, 1, table_address(lane, entry), 32'h0001_5A5A);
    ahb_run(1, 1);
    if (sequence_lost[0] || !sequence_resp[0]) begin
      fail($sformatf("table write to lane %0d entry %0d, reached only by frame %0d still being mapped, got OKAY",
                     lane, entry, record - 1));
    end
    scenario_step = 1;

    // the bench's own steps once the case has ended
    wait (program_done);
    while (accepted_queue.size() > 0 || out_record >= 0) @(posedge clk_core);
    table_read_sweep();
    table_parity_sweep();
  endtask

  // Place an hclk edge against the clk_div4 period of the last frame start:
  // q of the clk_core cycle it falls in, times two, plus one in the second
  // half of that cycle. hclk is 2.5 clk_core periods, so eight hclk edges
  // meet all eight places.
  function automatic int hclk_place(input realtime when);
    longint offset;
    longint period;
    offset = longint'((when - period_start_time) * 1000.0);
    period = longint'(core_period * 1000.0);
    return int'(2 * ((offset / period) % 4) + ((2 * (offset % period) >= period) ? 1 : 0));
  endfunction

  // Lane 5 is at 6 bits in every profile, so a table write into it gets
  // ERROR and changes nothing. The core side still loads its lane, entry
  // and write flag, which the read right behind it replaces.
  task automatic table_read_sweep();
    localparam int REFUSED_LANE = 5;
    localparam int REFUSED_ENTRY = 60;
    int entry;
    int reads;
    logic [31:0] stored;
    logic [31:0] value;
    bit response;

    $display("[%0.3f ns] table reads behind a refused write, at every hclk place in the period", $realtime);
    reads = 0;
    for (int lane = 0; lane < 12; lane++) begin
      entry = (7 * lane + 3) % 64;

      // read twice, so that the second read follows an access to the same entry
      ahb_read_word(table_address(lane, entry), stored, response);
      ahb_read_word(table_address(lane, entry), stored, response);
      if (response) fail($sformatf("table read of lane %0d entry %0d got ERROR", lane, entry));

      for (int place = 0; place < 8; place++) begin
        expect_write(table_address(REFUSED_LANE, REFUSED_ENTRY), 32'h0, 1);

        // put the read's address phase on the hclk edge at this place
        @(posedge hclk);
        #(AHB_DRIVE);
        while (hclk_place($realtime - AHB_DRIVE + HCLK_PERIOD) != place) begin
          @(posedge hclk);
          #(AHB_DRIVE);
        end
        sequence_set(0, 0, table_address(lane, entry), 32'h0);
        ahb_run(1, 1);
        value = sequence_rdata[0];
        if (sequence_lost[0] || sequence_resp[0] || value !== stored) begin
          fail($sformatf("table read of lane %0d entry %0d at hclk place %0d behind a refused write gave %0s %08h, not %08h",
                         lane, entry, place, sequence_resp[0] ? "ERROR" : "OKAY", value, stored));
        end
        reads++;
      end
      expect_read(table_address(lane, entry), stored, 32'hFFFFFFFF, 0);
    end
    $display("[%0.3f ns] %0d table reads behind a refused write checked", $realtime, reads);
  endtask

  // words of a frame whose lead-in and data profiles carry these bit sums
  function automatic int frame_words(input int lead_bits, input int data_bits);
    int total;
    total = (taps - 1) * lead_bits + 64 * data_bits;
    return total == 0 ? 1 : (total + 31) / 32;
  endfunction

  // Add a frame of zero words behind the end of the stream, not compared
  // with the model, and wait until it has been sent.
  task automatic send_bench_frame(input int profile, input int lead, input int words);
    int first;
    int record;
    logic [11:0] control;

    while (!framer_end) @(posedge clk_core);
    first = stream_index;
    record = record_count;
    if (record >= RECORD_SIZE || first + words >= STREAM_SIZE) begin
      fail("no room in the stream for a bench frame");
      return;
    end
    control = 12'((1 << CONTROL_FIRST) | (1 << CONTROL_SOF) | (profile << 1) | (lead << 3));
    for (int i = 0; i < words; i++) begin
      stream_memory[first + i] = {KIND_WORD, i == 0 ? control : 12'h0, 32'h0};
      entry_record[first + i] = record;
    end
    stream_memory[first + words] = {KIND_END, 44'h0};
    record_first_entry[record] = first;
    record_words[record] = words;
    record_compare[record] = 0;
    record_zero[record] = 0;
    record_expect[record] = 0;
    record_immediate[record] = 0;
    record_either[record] = 0;
    record_count++;
    framer_end = 0;
    for (int guard = 0; guard < 4000 && !record_output_done[record]; guard++) @(posedge clk_core);
    if (!record_output_done[record]) fail($sformatf("bench frame %0d never sent", record));
  endtask

  // Commit the shadow and send one frame of profile 0 that takes it.
  task automatic commit_bench_frame(input int bit_sum);
    expect_write(ADDRESS_COMMIT, 32'h1, 0);
    repeat (8) @(posedge hclk);
    send_bench_frame(0, 0, frame_words(bit_sum, bit_sum));
    wait_commit_done(3000);
  endtask

  // Give each lane in turn an entry with inverted parity that profile 0
  // maps in every period, with every other lane on good entries, so that
  // each lane's parity flag must reach TABLE_PARITY_ERROR alone.
  task automatic table_parity_sweep();
    localparam int BAD_ENTRY = 40;
    logic [31:0] written;
    logic [31:0] status;
    bit response;

    $display("[%0.3f ns] table parity of each lane alone", $realtime);

    // every profile at 1 bit from entry 0 frees entry 40 of every lane
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 12; k++) expect_write(profile_address(p, k), 32'h1, 0);
    end
    commit_bench_frame(12);
    for (int k = 0; k < 12; k++) begin
      written = {1'b1, 11'h0, 10'(37 * k + 5), 10'(100 - 29 * k)};
      expect_write(table_address(k, BAD_ENTRY), written, 0);
      expect_read(table_address(k, BAD_ENTRY), {11'h0, table_read_value(written)}, 32'hFFFFFFFF, 0);
    end
    expect_read(ADDRESS_CORE_STATUS, 32'h0, 32'hF, 0);

    // move one lane of profile 0 onto its bad entry at a time
    for (int k = 0; k < 12; k++) begin
      if (k > 0) expect_write(profile_address(0, k - 1), 32'h1, 0);
      expect_write(profile_address(0, k), 32'(BAD_ENTRY << 8), 0);
      commit_bench_frame(11);
      ahb_read_word(ADDRESS_CORE_STATUS, status, response);
      $display("[%0.3f ns] lane %0d on an entry with inverted parity, CORE_STATUS %08h", $realtime, k, status);
      if (response || status[3:0] !== 4'h4) begin
        fail($sformatf("lane %0d alone on an entry with inverted parity: CORE_STATUS flags %04b, not 0100", k,
                       status[3:0]));
      end
      expect_write(ADDRESS_CORE_STATUS, 32'h4, 0);
      expect_read(ADDRESS_CORE_STATUS, 32'h0, 32'hF, 0);
    end
  endtask

  // Clear UNDERRUN at a different time against the last underrun event of
  // each frame of the sweep. Whichever comes first, the flag must agree with
  // the count, and the sweep must see both orders.
  task automatic scenario_status();
    int points;
    int first;
    int record;
    int clear_cycle;
    int count;
    int flagged;
    int cleared;
    logic [31:0] value;
    bit response;

    wait (program_mark >= 1);
    points = int'(mark_data[15:8]);
    first = int'(mark_data[7:0]);
    flagged = 0;
    cleared = 0;
    for (int i = 0; i < points; i++) begin
      record = first + i;
      while (!record_accepted[record]) begin
        @(posedge clk_core);
        #(CORE_DRIVE);
      end
      clear_cycle = STATUS_CLEAR_CYCLES + 4 * taps + i % 5 - 2;
      while (core_cycle < record_accept_cycle[record] + clear_cycle) begin
        @(posedge clk_core);
        #(CORE_DRIVE);
      end
      sequence_set(0, 1, ADDRESS_CORE_STATUS, 32'h2);
      ahb_run(1, 1);
      if (sequence_lost[0] || sequence_resp[0]) fail("UNDERRUN clear did not get OKAY");

      // read once the last underrun event of the frame has passed
      repeat (40) @(posedge clk_core);
      ahb_read_word(ADDRESS_CORE_STATUS, value, response);
      count = int'(value[31:16]);
      if (response) begin
        fail("CORE_STATUS read got ERROR");
      end else if (value[1] != (count != 0) || count > taps - 1) begin
        fail($sformatf("frame %0d: UNDERRUN reads %0d with a count of %0d after the clear met its events", record,
                       value[1], count));
      end
      if (value[1]) flagged++;
      else cleared++;
      $display("[%0.3f ns] frame %0d: UNDERRUN cleared at cycle %0d of the frame, then flag %0d count %0d",
               $realtime, record, clear_cycle, value[1], count);
    end
    if (flagged == 0 || cleared == 0) begin
      fail($sformatf("the clear met the underrun events in one order only (%0d set, %0d clear)", flagged, cleared));
    end
    expect_write(ADDRESS_CORE_STATUS, 32'hF, 0);
    scenario_step = 1;
  endtask

  task automatic scenario_core_reset();
    int lane;
    int entry;
    logic [31:0] value;
    logic [31:0] later;
    logic [31:0] written;
    logic [20:0] new_value;
    bit response;
    bit first_error;

    // reset the core in mid-frame
    wait (program_mark >= 1);
    lane = int'(mark_data[15:8]);
    entry = int'(mark_data[7:0]);
    repeat (40) @(posedge clk_core);
    #0.43;
    core_reset_assert();
    poll_register(ADDRESS_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, 20);
    expect_read(ADDRESS_CORE_STATUS, 32'h0, 32'h0, 1);
    expect_read(table_address(lane, entry), 32'h0, 32'h0, 1);
    expect_write(table_address(lane, entry), 32'h0, 1);
    ahb_read_word(gain_address(3), value, response);
    expect_write(gain_address(3), value, 0);
    repeat (30) @(posedge clk_core);
    core_reset_release(0.61);

    // offer a word and a core access in the first cycle after the release
    fork
      begin
        @(posedge clk_core);
        release_waiting_frame();
      end
      begin
        ahb_read_word(table_address(lane, entry), value, response);
        first_error = response;
        $display("[%0.3f ns] table read in the first cycle after the core reset: %0s", $realtime,
                 response ? "refused" : "served");
      end
    join
    poll_register(ADDRESS_STATUS, 32'h0, STATUS_CORE_RESET, 200);
    ahb_read_word(table_address(lane, entry), later, response);
    if (response) fail("table read after the core reset ended got ERROR");
    if (!first_error && value !== later) fail("table read in the first cycle after the core reset gave other data");
    scenario_step = 1;

    // reset the core during a table read and a table write, framer idle
    wait (program_mark >= 2);
    ahb_read_word(table_address(lane, entry), value, response);
    fork
      begin
        sequence_set(0, 0, table_address(lane, entry), 32'h0);
        ahb_run(1);
      end
      begin
        wait (ahb_in_data_phase);
        #0.3;
        core_reset_assert();
      end
    join
    if (!sequence_resp[0]) fail("table read cut by the core reset got OKAY");
    repeat (25) @(posedge clk_core);
    core_reset_release(0.27);
    poll_register(ADDRESS_STATUS, 32'h0, STATUS_CORE_RESET, 200);

    written = {12'h0, ~value[19:10], value[9:0] ^ 10'h155};
    new_value = table_read_value(written);
    fork
      begin
        sequence_set(0, 1, table_address(lane, entry), written);
        ahb_run(1);
      end
      begin
        wait (ahb_in_data_phase);
        #0.3;
        core_reset_assert();
      end
    join
    if (!sequence_resp[0]) fail("table write cut by the core reset got OKAY");
    repeat (19) @(posedge clk_core);
    core_reset_release(0.83);
    poll_register(ADDRESS_STATUS, 32'h0, STATUS_CORE_RESET, 200);
    ahb_read_word(table_address(lane, entry), later, response);
    if (response) fail("table read after the core reset got ERROR");
    if (later[20:0] !== value[20:0] && later[20:0] !== new_value) begin
      fail($sformatf("table entry after a cut write is %06h, neither %06h nor %06h", later[20:0], value[20:0],
                     new_value));
    end
    @(posedge clk_core);
    release_waiting_frame();
    scenario_step = 2;

    // short core resets, each over a held word between frames or a held frame start
    wait (program_mark >= 3);
    if (int'(mark_data) != SHORT_RESETS) fail($sformatf("case has %0d short core resets, bench %0d", mark_data,
                                                        SHORT_RESETS));
    while (accepted_queue.size() > 0 || out_record >= 0) @(posedge clk_core);
    for (int i = 0; i < SHORT_RESETS; i++) short_core_reset(i);
    scenario_step = 3;

    // table writes into reachable entries, cut by core resets
    wait (program_mark >= 4);
    for (int i = 0; i < CUT_WRITES; i++) table_write_cut(i);
    scenario_step = 4;

    // a table read held after hresetn, cut by a core reset while it waits
    wait (program_mark >= 5);
    held_read_cut(int'(mark_data[15:8]), int'(mark_data[7:0]));
    scenario_step = 5;
  endtask

  // Read a table entry at R1 after hresetn, which the port holds until R8,
  // and assert rst_core_n two hclk cycles into the hold. The read must get
  // ERROR, and once the core reset has ended the same read gets OKAY.
  task automatic held_read_cut(input int lane, input int entry);
    logic [31:0] value;
    bit response;

    ahb_read_word(table_address(lane, entry), value, response);
    hclk_reset_assert();
    hclk_reset_release(2);
    fork
      begin
        sequence_set(0, 0, table_address(lane, entry), 32'h0);
        ahb_run(1, 1);
      end
      begin
        wait (ahb_in_data_phase);
        #(2 * HCLK_PERIOD);
        core_reset_assert();
      end
    join
    $display("[%0.3f ns] table read held from R%0d after hresetn, core reset in its hold: %0s at R%0d", $realtime,
             sequence_edge[0], sequence_lost[0] ? "unanswered" : sequence_resp[0] ? "ERROR" : "OKAY",
             sequence_end_edge[0]);
    if (sequence_lost[0] || !sequence_resp[0]) fail("table read held after hresetn and cut by a core reset got OKAY");
    repeat (4) @(posedge clk_core);
    core_reset_release(0.4);
    repeat (READY_CYCLES) @(posedge clk_core);
    poll_register(ADDRESS_STATUS, 32'h0, STATUS_CORE_RESET, 200);
    expect_read(table_address(lane, entry), value, 32'hFFFFFFFF, 0);
  endtask

  function automatic bit framer_at_gate();
    if (framer_end || offering || stream_memory[stream_index][47:44] != KIND_WORD) return 0;
    if (stream_memory[stream_index][32 + CONTROL_GATE] !== 1'b1) return 0;
    return !record_released[entry_record[stream_index]];
  endfunction

  // Let the framer offer the gated entry just after an edge of the step's
  // q, and pulse rst_core_n before the next edge can take it. The entry is
  // a frame start, or a word with in_sof low and the frame start behind it.
  task automatic short_core_reset(input int step);
    int record;
    int guard;
    bit stray;
    longint assert_cycle;
    int edges_inside;

    for (guard = 0; guard < 4000 && !framer_at_gate(); guard++) @(posedge clk_core);
    if (!framer_at_gate()) begin
      fail($sformatf("short reset %0d: framer not waiting at a gated word", step));
      return;
    end
    stray = stream_memory[stream_index][32 + CONTROL_STRAY];
    record = entry_record[stream_index];
    held_accepted = 0;

    // offer the word, then pulse the reset
    wait_in_phase(short_phase(step), 0.02);
    record_released[record] = 1;
    #(short_start(step) - 0.02);
    assert_cycle = core_cycle;
    rst_core_n = 1'b0;
    #(short_width(step));
    rst_core_n = 1'b1;
    edges_inside = int'(core_cycle - assert_cycle);
    $display("[%0.3f ns] short reset %0d: %0.2f ns in cycle q = %0d, %0d clk_core edges inside, over %0s", $realtime,
             step, short_width(step), short_phase(step), edges_inside,
             stray ? "a word with in_sof low" : "a frame start");

    // the frame start must come at edge 25, and the first sample after it
    for (guard = 0; guard < 200 && !record_accepted[record]; guard++) @(posedge clk_core);
    if (!record_accepted[record]) begin
      fail($sformatf("short reset %0d: frame %0d never taken", step, record));
    end else if (epoch_first_accept != READY_CYCLES) begin
      fail($sformatf("short reset %0d: frame %0d taken at edge %0d after the release, not %0d", step, record,
                     epoch_first_accept, READY_CYCLES));
    end
    if (stray && !held_accepted) fail($sformatf("short reset %0d: held word with in_sof low never taken", step));
    repeat (first_sample_cycles() + 4) @(posedge clk_core);
  endtask

  // Write a table entry that every profile reaches, and assert rst_core_n
  // some time after the address phase. The write must get ERROR whenever
  // the reset comes, and the entry keep its value.
  task automatic table_write_cut(input int index);
    int lane;
    int entry;
    real delay;
    logic [31:0] value;
    logic [31:0] later;
    bit response;

    lane = index % 12;
    entry = (5 * index + 1) % 64;
    delay = CUT_WRITE_STEP * index;
    ahb_read_word(table_address(lane, entry), value, response);
    if (response) fail($sformatf("table read of lane %0d entry %0d got ERROR", lane, entry));
    fork
      begin
        sequence_set(0, 1, table_address(lane, entry), {12'h0, ~value[19:0]});
        ahb_run(1);
      end
      begin
        wait (ahb_in_data_phase);
        #(delay);
        rst_core_n = 1'b0;
      end
    join
    if (sequence_lost[0] || !sequence_resp[0]) begin
      fail($sformatf("table write to lane %0d entry %0d, which every profile reaches, got OKAY with rst_core_n asserted %0.2f ns after its address phase",
                     lane, entry, delay));
    end
    $display("[%0.3f ns] table write to lane %0d entry %0d, core reset %0.2f ns after its address phase: %0s after %0d wait states",
             $realtime, lane, entry, delay, sequence_resp[0] ? "ERROR" : "OKAY", sequence_waits[0]);

    // release, and read back once STATUS has had time to show the reset and its end
    repeat (4) @(posedge clk_core);
    core_reset_release(0.4);
    repeat (READY_CYCLES) @(posedge clk_core);
    poll_register(ADDRESS_STATUS, 32'h0, STATUS_CORE_RESET, 200);
    ahb_read_word(table_address(lane, entry), later, response);
    if (response || later[20:0] !== value[20:0]) begin
      fail($sformatf("lane %0d entry %0d reads %06h after a refused write, was %06h", lane, entry, later[20:0],
                     value[20:0]));
    end
  endtask

  task automatic scenario_hclk_reset();
    int record;
    int lane;
    int entry;
    logic [31:0] gain;
    logic [31:0] value;
    logic [31:0] later;
    logic [31:0] written;
    logic [20:0] new_value;
    bit response;

    // reset the port while it is idle and frames flow
    wait (program_mark >= 1);
    ahb_read_word(gain_address(5), gain, response);
    hclk_reset_assert();
    hclk_reset_release(3);
    sequence_set(0, 0, ADDRESS_ID, 32'h0);
    sequence_set(1, 1, gain_address(5), gain);
    sequence_set(2, 0, gain_address(5), 32'h0);
    sequence_set(3, 0, ADDRESS_STATUS, 32'h0);
    ahb_run(4, 1);
    if (sequence_lost[0] || sequence_resp[0] || sequence_rdata[0] !== id_value) begin
      fail("ID read in the first cycle after hresetn");
    end
    if (sequence_resp[1] || sequence_resp[2] || sequence_rdata[2] !== gain) fail("GAIN 5 after hresetn");
    if (sequence_waits[0] != 0) fail("first transfer after hresetn waited");
    if (sequence_resp[3] || (!quiet_edge(sequence_edge[3]) && sequence_rdata[3][2])) begin
      fail($sformatf("STATUS reads %08h at R%0d after hresetn with no request in flight", sequence_rdata[3],
                     sequence_edge[3]));
    end
    scenario_step = 1;

    // reset while the commit waits for its frame
    wait (program_mark >= 2);
    repeat (8) @(posedge hclk);
    expect_read(ADDRESS_STATUS, STATUS_COMMIT_PENDING, STATUS_COMMIT_PENDING, 0);
    ahb_read_word(gain_address(5), gain, response);
    ahb_read_word(profile_address(2, 7), value, response);
    hclk_reset_assert();
    hclk_reset_release(2);
    sequence_set(0, 0, ADDRESS_STATUS, 32'h0);
    sequence_set(1, 1, gain_address(5), gain);
    sequence_set(2, 1, profile_address(2, 7), value);
    ahb_run(3, 1);
    if (sequence_resp[0] || sequence_rdata[0][0]) fail("COMMIT_PENDING not 0 in the first cycle after hresetn");
    if (!sequence_resp[0] && !sequence_rdata[0][2]) fail("CORE_BUSY low while the commit waits for its frame");
    if (!sequence_resp[1]) fail("shadow write before the commit in flight ended got OKAY");
    if (!sequence_resp[2]) fail("PROFILE write before the commit in flight ended got OKAY");

    // The reset cleared the written flags, so a new COMMIT gets ERROR until
    // the old request has ended and the profiles are written again.
    expect_write(ADDRESS_COMMIT, 32'h1, 1, 1);
    expect_read(ADDRESS_STATUS, STATUS_CORE_BUSY, STATUS_COMMIT_PENDING | STATUS_CORE_BUSY, 0);
    scenario_step = 2;

    // reset between shadow writes
    wait (program_mark >= 3);
    hclk_reset_assert();
    hclk_reset_release(4);
    sequence_set(0, 0, ADDRESS_STATUS, 32'h0);
    ahb_run(1, 1);
    if (sequence_resp[0] || sequence_rdata[0][0]) fail("STATUS after hresetn");
    scenario_step = 3;

    // reset during a table write, then a table read in the first cycle
    wait (program_mark >= 4);
    lane = int'(mark_data[15:8]);
    entry = int'(mark_data[7:0]);
    ahb_read_word(table_address(lane, entry), value, response);
    if (response) fail("table read got ERROR");
    written = {12'h0, value[9:0] ^ 10'h2AA, ~value[19:10]};
    new_value = table_read_value(written);
    fork
      begin
        sequence_set(0, 1, table_address(lane, entry), written);
        ahb_run(1);
      end
      begin
        wait (ahb_in_data_phase);
        #0.2;
        hclk_reset_assert();
      end
    join
    if (!sequence_lost[0]) fail("table write cut by hresetn was answered");
    hclk_reset_release(2);
    sequence_set(0, 0, table_address(lane, entry), 32'h0);
    ahb_run(1, 1);
    later = sequence_rdata[0];
    if (sequence_lost[0] || sequence_resp[0]) fail("table read in the first cycle after hresetn");
    if (later[20:0] !== value[20:0] && later[20:0] !== new_value) begin
      fail($sformatf("table entry after a cut write is %06h, neither %06h nor %06h", later[20:0], value[20:0],
                     new_value));
    end

    // reset during a table read
    fork
      begin
        sequence_set(0, 0, table_address(lane, entry), 32'h0);
        ahb_run(1);
      end
      begin
        wait (ahb_in_data_phase);
        #0.2;
        hclk_reset_assert();
      end
    join
    hclk_reset_release(3);
    sequence_set(0, 0, table_address(lane, entry), 32'h0);
    ahb_run(1, 1);
    if (sequence_lost[0] || sequence_resp[0] || sequence_rdata[0] !== later) begin
      fail("table read after a read cut by hresetn");
    end
    poll_register(ADDRESS_STATUS, 32'h0, STATUS_CORE_BUSY | STATUS_COMMIT_PENDING, 200);
    scenario_step = 4;

    // Reset at the edge after a COMMIT's data phase, at which the request
    // would rise, so the commit is cancelled and CORE_BUSY stays low. Then
    // at the edge after that, with the request up for one cycle, so the
    // next frame takes the commit whole and CORE_BUSY shows it.
    for (int delay = 1; delay <= 2; delay++) begin
      wait (program_mark >= 4 + delay);
      wait_for_gate(record);
      expect_write(ADDRESS_COMMIT, 32'h1, 0);
      if (delay == 2) @(posedge hclk);
      #(AHB_DRIVE);
      hresetn = 1'b0;
      $display("[%0.3f ns] hresetn asserted %0d edges after the COMMIT write", $realtime, delay);
      hclk_reset_release(2);
      repeat (8) @(posedge hclk);
      ahb_read_word(ADDRESS_STATUS, value, response);
      if (response || value[0]) fail("STATUS after hresetn cut a COMMIT");
      if (!response && value[2] !== (delay == 2)) begin
        fail($sformatf("CORE_BUSY reads %0d after hresetn first sampled low at A + %0d of a COMMIT sampled at A",
                       value[2], delay + 1));
      end
      record_alternate[record] = (delay == 1);
      record_decided[record] = 1;
      $display("[%0.3f ns] commit cut %0d edges after its write was %0s", $realtime, delay,
               value[2] ? "taken by the core" : "lost");
      release_waiting_frame();
      scenario_step = 4 + delay;
    end
  endtask

  // Written flags of the shadow profiles. The program writes the profiles
  // and the tables. These steps make the accesses that must come in the
  // first cycle after hresetn or in the recovery lock.
  task automatic scenario_profile_flags();
    int lane;
    int entry;
    int free;
    int subcarrier;
    logic [31:0] first_value;
    logic [31:0] free_value;
    logic [31:0] value;
    logic [31:0] profiles [4];
    int refused;
    bit response;

    // read two entries of a lane, then reset the port, as after power-on
    wait (program_mark >= 1);
    lane = int'(mark_data[23:16]);
    entry = int'(mark_data[15:8]);
    free = int'(mark_data[7:0]);
    poll_register(ADDRESS_STATUS, 32'h0, STATUS_CORE_RESET, 200);
    ahb_read_word(table_address(lane, entry), first_value, response);
    if (response) fail("table read before any profile was written got ERROR");
    ahb_read_word(table_address(lane, free), free_value, response);
    if (response) fail("table read before any profile was written got ERROR");
    hclk_reset_assert();
    hclk_reset_release(3);

    // table write and COMMIT in the first cycle, before any shadow write
    sequence_set(0, 1, table_address(lane, entry), {12'h0, ~first_value[19:0]});
    sequence_set(1, 1, ADDRESS_COMMIT, 32'hFFFF_FFFF);
    sequence_set(2, 1, ADDRESS_COMMIT, 32'h0);
    sequence_set(3, 0, ADDRESS_STATUS, 32'h0);
    ahb_run(4, 1);
    $display("[%0.3f ns] table write in the first cycle after hresetn %0s in %0d cycles", $realtime,
             sequence_resp[0] ? "refused" : "served", sequence_waits[0] + 1);
    if (sequence_lost[0] || !sequence_resp[0]) fail("table write before any profile was written got OKAY");
    if (sequence_resp[0] && sequence_waits[0] != 1) begin
      fail($sformatf("table write before any profile was written held ahb_readyout low for %0d cycles, not 1",
                     sequence_waits[0]));
    end
    if (!sequence_resp[1] || sequence_waits[1] != 1) fail("COMMIT before any profile was written not refused at once");
    if (!sequence_resp[2] || sequence_waits[2] != 1) fail("COMMIT of 0 before any profile was written not refused at once");
    if (sequence_resp[3] || sequence_rdata[3][0]) fail("COMMIT_PENDING set by a refused COMMIT");
    scenario_step = 1;

    // once the lane is open, both entries still hold what they held
    wait (program_mark >= 2);
    ahb_read_word(table_address(lane, entry), value, response);
    if (response || value !== first_value) begin
      fail($sformatf("lane %0d entry %0d reads %08h after refused writes, was %08h", lane, entry, value, first_value));
    end
    ahb_read_word(table_address(lane, free), value, response);
    if (response || value !== free_value) begin
      fail($sformatf("lane %0d entry %0d reads %08h after refused writes, was %08h", lane, free, value, free_value));
    end
    scenario_step = 2;

    // reset the port while frames flow, then the same two writes at once
    wait (program_mark >= 3);
    lane = int'(mark_data[15:8]);
    free = int'(mark_data[7:0]);
    ahb_read_word(table_address(lane, free), value, response);
    wait (out_record >= 0 && out_count < 64);
    repeat (37) @(posedge clk_core);
    $display("[%0.3f ns] hresetn in frame %0d, %0d cycles out", $realtime, out_record, out_count);
    hclk_reset_assert();
    hclk_reset_release(3);
    sequence_set(0, 1, table_address(lane, free), {12'h0, ~value[19:0]});
    sequence_set(1, 1, ADDRESS_COMMIT, 32'h1);
    sequence_set(2, 0, ADDRESS_STATUS, 32'h0);
    ahb_run(3, 1);
    if (sequence_lost[0] || !sequence_resp[0] || sequence_waits[0] != 1) begin
      fail("table write in the first cycle after hresetn in mid-traffic was not refused at once");
    end
    if (!sequence_resp[1] || sequence_waits[1] != 1) fail("COMMIT right after hresetn in mid-traffic not refused at once");
    if (sequence_resp[2] || sequence_rdata[2][0]) fail("COMMIT_PENDING set after hresetn");
    $display("[%0.3f ns] table write and COMMIT in the first cycles after hresetn: %0s and %0s", $realtime,
             sequence_resp[0] ? "refused" : "served", sequence_resp[1] ? "refused" : "served");
    scenario_step = 3;

    // reset while a commit waits, then PROFILE writes in the recovery lock
    wait (program_mark >= 4);
    subcarrier = int'(mark_data[7:0]);
    repeat (8) @(posedge hclk);
    expect_read(ADDRESS_STATUS, STATUS_COMMIT_PENDING, STATUS_COMMIT_PENDING, 0);
    for (int p = 0; p < 4; p++) begin
      ahb_read_word(profile_address(p, subcarrier), value, response);
      profiles[p] = value;
    end
    hclk_reset_assert();
    hclk_reset_release(6);
    for (int p = 0; p < 4; p++) sequence_set(p, 1, profile_address(p, subcarrier), profiles[p]);
    sequence_set(4, 1, ADDRESS_COMMIT, 32'h1);
    sequence_set(5, 0, ADDRESS_STATUS, 32'h0);
    ahb_run(6, 1);
    refused = 0;
    for (int p = 0; p < 4; p++) begin
      if (sequence_resp[p]) refused++;
      else fail($sformatf("PROFILE %0d %0d write in the recovery lock got OKAY", p, subcarrier));
    end
    if (!sequence_resp[4]) fail("COMMIT in the recovery lock got OKAY");
    if (sequence_resp[5] || sequence_rdata[5][0] || !sequence_rdata[5][2]) begin
      fail($sformatf("STATUS reads %08h in the recovery lock", sequence_rdata[5]));
    end
    $display("[%0.3f ns] PROFILE writes of subcarrier %0d in the recovery lock: %0d of 4 refused", $realtime,
             subcarrier, refused);
    scenario_step = 4;
  endtask

  function automatic string point_name(input int point);
    case (point)
      POINT_NONE: return "no commit in flight";
      POINT_LOST: return "a COMMIT write in its data phase";
      POINT_WRITTEN: return "a COMMIT written, its request not yet raised";
      POINT_WAITING: return "a commit waiting for its frame";
      POINT_RACING: return "a commit racing its frame";
      POINT_COPYING: return "a commit being copied";
      default: return "a commit acknowledged";
    endcase
  endfunction

  // CORE_BUSY that STATUS must show from R7 on: 0, 1, or 2 where either may
  // come. A commit cut by the reset keeps the core side busy at least until
  // 4 x (TAPS + 2) cycles after its frame's first word, and a shadow write
  // taken from R7 on shows that the core side had ended it.
  function automatic int busy_after_quiet(input int point, input int taker, input longint cycle,
                                          input bit write_taken);
    case (point)
      POINT_WAITING: return 1;
      POINT_RACING, POINT_COPYING: begin
        if (write_taken) return 0;
        if (!record_accepted[taker] || cycle < record_accept_cycle[taker] + longint'(4 * (taps + 2))) return 1;
        return 2;
      end
      default: return 0;
    endcase
  endfunction

  // Make the accesses of the first cycles after the release: reads from R1
  // up to the edge before the shadow write, the write, STATUS and a
  // read-back, and while the commit still waits for its frame, the write
  // once more. refused is 0 for OKAY, 1 for ERROR and 2 where either may
  // come, because the commit may end on the core side before R7.
  task automatic commit_reset_accesses(input int point, input int write_edge, input int taker,
                                       input logic [11:0] address, input logic [31:0] old_value,
                                       input logic [31:0] written, input int refused, input bit bad_load);
    int write_index;
    int count;
    int busy;
    bit status;
    logic [31:0] value;
    logic [31:0] expected;

    count = 0;
    for (int j = 1; j < write_edge; j++) begin
      sequence_set(count, 0, (j % 2 == 1) ? ADDRESS_STATUS : ADDRESS_ID, 32'h0);
      count++;
    end
    write_index = count;
    sequence_set(write_index, 1, address, written);
    sequence_set(write_index + 1, 0, ADDRESS_STATUS, 32'h0);
    sequence_set(write_index + 2, 0, address, 32'h0);
    count = write_index + 3;
    if (point == POINT_WAITING) begin
      sequence_set(count, 1, address, written);
      sequence_set(count + 1, 0, address, 32'h0);
      count += 2;
    end
    ahb_run(count, 1);

    // check the reads before the write
    for (int j = 0; j < write_index; j++) begin
      status = (sequence_address[j] == ADDRESS_STATUS);
      if (sequence_lost[j] || sequence_resp[j] || sequence_waits[j] != 0 || sequence_edge[j] != j + 1) begin
        fail($sformatf("read of 0x%03h at R%0d after hresetn was not a zero-wait OKAY", sequence_address[j], j + 1));
      end else if (!status && sequence_rdata[j] !== id_value) begin
        fail($sformatf("ID reads %08h at R%0d after hresetn", sequence_rdata[j], j + 1));
      end else if (status && sequence_rdata[j][0]) begin
        fail($sformatf("COMMIT_PENDING reads 1 at R%0d after hresetn", j + 1));
      end
    end

    // check the write
    if (sequence_lost[write_index] || sequence_edge[write_index] != write_edge) begin
      fail($sformatf("shadow write to 0x%03h meant for R%0d was not sampled there", address, write_edge));
    end else if (sequence_resp[write_index] && refused == 0) begin
      fail($sformatf("shadow write to 0x%03h at R%0d after hresetn with %0s got ERROR", address, write_edge,
                     point_name(point)));
    end else if (!sequence_resp[write_index] && refused == 1) begin
      fail($sformatf("shadow write to 0x%03h at R%0d after hresetn with %0s got OKAY", address, write_edge,
                     point_name(point)));
    end else if (bad_load && quiet_edge(write_edge) && sequence_end_edge[write_index] != QUIET_EDGES + 4) begin
      fail($sformatf("PROFILE write with bit load 7 held from R%0d after hresetn with %0s ended at R%0d, not R%0d",
                     write_edge, point_name(point), sequence_end_edge[write_index], QUIET_EDGES + 4));
    end

    // read back, and STATUS behind the write
    value = sequence_rdata[write_index + 2];
    expected = sequence_resp[write_index] ? old_value : written;
    if (sequence_resp[write_index + 2] || value !== expected) begin
      fail($sformatf("0x%03h reads %08h after its write at R%0d got %0s, not %08h", address, value, write_edge,
                     sequence_resp[write_index] ? "ERROR" : "OKAY", expected));
    end
    value = sequence_rdata[write_index + 1];
    busy = busy_after_quiet(point, taker, sequence_cycle[write_index + 1], !sequence_resp[write_index]);
    if (sequence_resp[write_index + 1] || value[0]) begin
      fail($sformatf("STATUS reads %08h after hresetn", value));
    end else if (quiet_edge(sequence_edge[write_index + 1])) begin
      fail($sformatf("STATUS behind the shadow write sampled at R%0d, before the write was judged",
                     sequence_edge[write_index + 1]));
    end else if (busy != 2 && value[2] !== busy[0]) begin
      fail($sformatf("CORE_BUSY reads %0d at R%0d after hresetn with %0s, not %0d", value[2],
                     sequence_edge[write_index + 1], point_name(point), busy));
    end

    // write again while the commit waits
    if (point == POINT_WAITING) begin
      if (!sequence_resp[write_index + 3] || sequence_waits[write_index + 3] != 1) begin
        fail("shadow write while CORE_BUSY was not refused at once");
      end
      if (sequence_rdata[write_index + 4] !== old_value) begin
        fail($sformatf("0x%03h reads %08h after a refused write, not %08h", address, sequence_rdata[write_index + 4],
                       old_value));
      end
    end
    $display("[%0.3f ns] shadow write at R%0d: %0s at R%0d after %0d wait states, STATUS %08h at R%0d", $realtime,
             write_edge, sequence_resp[write_index] ? "ERROR" : "OKAY", sequence_end_edge[write_index],
             sequence_waits[write_index], value, sequence_edge[write_index + 1]);
  endtask

  // Assert hresetn at each point of a COMMIT while frames flow, and write a
  // shadow register at a set edge after the release. Each mark of the
  // program gives the register, the point, the width, that edge and the
  // value to write.
  task automatic scenario_commit_reset();
    int step;
    int point;
    int width;
    int write_edge;
    int write_value;
    int refused;
    int record;
    longint open_cycle;
    longint commit_cycle;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] value;
    bit response;

    step = 0;
    forever begin
      wait (program_mark > step || program_done);
      if (program_mark <= step) break;
      step = program_mark;
      address = mark_data[31:20];
      point = int'(mark_data[19:16]);
      width = int'(mark_data[15:12]);
      write_edge = int'(mark_data[11:8]);
      write_value = int'(mark_data[7:0]);
      record = -1;
      ahb_read_word(address, old_value, response);
      if (write_value == WRITE_BAD_LOAD) written = {old_value[31:3], 3'd7};
      else if (write_value == WRITE_CTRL_INVERTED) written = old_value ^ 32'h1;
      else if (address >= 12'h200) written = old_value ^ 32'h0000_0A5A;
      else written = old_value;
      $display("[%0.3f ns] step %0d: hresetn for %0d cycles with %0s, write %08h to 0x%03h at R%0d", $realtime, step,
               width, point_name(point), written, address, write_edge);

      case (point)
        POINT_NONE: begin
          wait (out_record >= 0 && out_count < 128);
          hclk_reset_assert();
          hclk_reset_release(width);
        end
        POINT_LOST: begin
          // assert hresetn for the edge that ends the COMMIT's data phase
          wait (out_record >= 0 && out_count < 128);
          fork
            begin
              sequence_set(0, 1, ADDRESS_COMMIT, 32'h1);
              ahb_run(1);
            end
            begin
              wait (ahb_in_data_phase);
              #(AHB_DRIVE);
              hresetn = 1'b0;
              $display("[%0.3f ns] hresetn asserted in the COMMIT's data phase", $realtime);
            end
          join
          hclk_reset_release(width - 1);
        end
        POINT_WRITTEN: begin
          // assert hresetn for the next edge, at which the request would rise
          wait (out_record >= 0 && out_count < 128);
          expect_write(ADDRESS_COMMIT, 32'h1, 0);
          #(AHB_DRIVE);
          hresetn = 1'b0;
          $display("[%0.3f ns] hresetn asserted after the COMMIT's data phase", $realtime);
          hclk_reset_release(width);
        end
        POINT_WAITING, POINT_RACING: begin
          if (point == POINT_WAITING) begin
            wait_for_gate(record);
          end else begin
            record = 0;
            for (int r = 0; r < record_count; r++) begin
              if (record_accepted[r]) record = r + 1;
            end
            open_cycle = record_accept_cycle[record - 1] + longint'(slot_cycles);
            while (core_cycle < open_cycle - RACE_LEAD_CYCLES) @(posedge clk_core);
          end

          // hresetn is first low two edges after the data phase, with the request up
          expect_write(ADDRESS_COMMIT, 32'h1, 0);
          commit_cycle = core_cycle;
          hclk_reset_assert();
          hclk_reset_release(width);
        end
        default: begin
          wait_for_gate(record);
          expect_write(ADDRESS_COMMIT, 32'h1, 0);
          repeat (8) @(posedge hclk);
          release_waiting_frame();
          if (point == POINT_COPYING) begin
            while (!record_accepted[record]) @(posedge clk_core);
            repeat (2) @(posedge clk_core);
            hclk_reset_assert();
            if (core_cycle + 3 >= record_accept_cycle[record] + 4 * (taps + 2)) fail("hresetn came after the taps loaded");
          end else begin
            value = 32'h1;
            for (int guard = 0; guard < 400 && (response || value[0]); guard++) begin
              ahb_read_word(ADDRESS_STATUS, value, response);
            end
            if (response || value[0]) fail("COMMIT_PENDING never fell");
            #(AHB_DRIVE);
            hresetn = 1'b0;
            $display("[%0.3f ns] hresetn asserted as COMMIT_PENDING fell", $realtime);
          end
          hclk_reset_release(width);
        end
      endcase

      if (write_value == WRITE_BAD_LOAD) refused = 1;
      else if (point == POINT_WAITING || point == POINT_RACING) refused = 1;
      else if (point == POINT_COPYING) refused = 2;
      else refused = 0;
      commit_reset_accesses(point, write_edge, record, address, old_value, written, refused,
                            write_value == WRITE_BAD_LOAD);
      if (point == POINT_WAITING) release_waiting_frame();

      // The request reaches the core side within four edges of rising, so
      // the racing frame must come later to take the commit.
      if (point == POINT_RACING) begin
        while (!record_accepted[record]) @(posedge clk_core);
        if (record_accept_cycle[record] < commit_cycle + longint'(5.0 * HCLK_PERIOD / core_period)) begin
          fail($sformatf("frame %0d accepted %0d cycles after the COMMIT, too early to take it", record,
                         record_accept_cycle[record] - commit_cycle));
        end
        $display("[%0.3f ns] frame %0d accepted %0d cycles after the COMMIT", $realtime, record,
                 record_accept_cycle[record] - commit_cycle);
      end
      scenario_step = step;
    end
  endtask

  task automatic scenario_ingress();
    wait (program_mark >= 1);
    repeat (40) @(posedge clk_core);
    #0.29;
    hold_on_reset = 1;
    core_reset_assert();
    repeat (25) @(posedge clk_core);
    core_reset_release(0.53);
    for (int i = 0; i < 200 && !held_accepted; i++) @(posedge clk_core);
    if (!held_accepted) fail("word held through the core reset never taken");
    hold_on_reset = 0;
    @(posedge clk_core);
    release_waiting_frame();
    scenario_step = 1;
  endtask

  // q of the core cycle in progress, on the period grid of the last frame
  // start, which the dividers keep until they stop for a reset
  function automatic int cycle_phase();
    return int'((core_cycle + 1 - period_start_cycle) % 4);
  endfunction

  // wait until offset into the next core cycle with the given q
  task automatic wait_in_phase(input int phase, input real offset);
    @(posedge clk_core);
    #(offset);
    while (cycle_phase() != phase) begin
      @(posedge clk_core);
      #(offset);
    end
  endtask

  // Assert and release rst_core_n at varied cycle and sub-cycle offsets,
  // each in a set q of the period, and offer the next frame after the first
  // edge out of reset each time. Every q is met at the release, which the
  // dividers see as a stopped period grid.
  task automatic scenario_restart();
    int assert_cycles [10] = '{5, 23, 41, 12, 30, 7, 58, 19, 36, 49};
    int hold_cycles [10] = '{20, 27, 33, 21, 45, 24, 38, 29, 22, 51};
    int assert_phases [10] = '{0, 1, 2, 3, 1, 2, 3, 0, 2, 3};
    int release_phases [10] = '{0, 1, 2, 3, 3, 0, 1, 2, 1, 0};
    real assert_offsets [10] = '{0.13, 0.71, 0.42, 0.88, 0.27, 0.55, 0.09, 0.64, 0.36, 0.93};
    real release_offsets [10] = '{0.31, 0.07, 0.58, 0.77, 0.19, 0.46, 0.92, 0.24, 0.69, 0.51};
    int record;
    string state;

    for (int i = 0; i < 10; i++) begin
      wait (program_mark >= i + 1);

      // assert, and note what the reset cuts
      repeat (assert_cycles[i] - 1) @(posedge clk_core);
      wait_in_phase(assert_phases[i], assert_offsets[i]);
      restart_assert_phase[i] = cycle_phase();
      restart_mid_frame[i] = framer_in_frame;
      if (framer_in_frame) begin
        state = $sformatf("frame %0d in progress with %0d of %0d words taken", framer_record,
                          record_words[framer_record] - words_left, record_words[framer_record]);
      end else begin
        state = "between frames";
      end
      if (out_record >= 0) state = {state, $sformatf(", frame %0d out for %0d cycles", out_record, out_count)};
      core_reset_assert();
      $display("restart %0d: asserted in cycle q = %0d, %0s", i, restart_assert_phase[i], state);

      // release
      repeat (hold_cycles[i] - 1) @(posedge clk_core);
      wait_in_phase(release_phases[i], release_offsets[i]);
      restart_release_phase[i] = cycle_phase();
      core_reset_release(0.0);
      $display("restart %0d: released in cycle q = %0d, %0.2f ns after its clk_core edge", i,
               restart_release_phase[i], release_offsets[i]);

      @(posedge clk_core);
      record = framer_record;
      release_waiting_frame();
      for (int guard = 0; guard < 2000 && !record_output_done[record]; guard++) @(posedge clk_core);
      if (!record_output_done[record]) begin
        fail($sformatf("restart %0d: frame %0d never sent", i, record));
      end else begin
        restart_ready[i] = epoch_first_ready;
        restart_accept[i] = epoch_first_accept;
        restart_latency[i] = int'(record_sof_cycle[record] - record_accept_cycle[record]);
        restart_count++;
        $display("restart %0d: released in q = %0d, in_ready after %0d cycles, first word taken after %0d, first sample %0d cycles later",
                 i, restart_release_phase[i], restart_ready[i], restart_accept[i], restart_latency[i]);

        // compare with the counts of the specification
        if (restart_ready[i] != READY_CYCLES || restart_accept[i] != READY_CYCLES) begin
          fail($sformatf("restart %0d: in_ready after %0d and first word after %0d cycles, not %0d", i,
                         restart_ready[i], restart_accept[i], READY_CYCLES));
        end
        if (restart_latency[i] != first_sample_cycles()) begin
          fail($sformatf("restart %0d: first sample %0d cycles after the first word, not %0d", i,
                         restart_latency[i], first_sample_cycles()));
        end
      end
      scenario_step = i + 1;
    end
  endtask

  initial begin : program_side
    wait (bench_started);
    run_program();
  end

  initial begin : scenario_side
    wait (bench_started);
    run_scenario();
  end

  task automatic run_scenario();
    if (test_name == "ahb") scenario_ahb();
    else if (test_name == "tables") scenario_tables();
    else if (test_name == "status") scenario_status();
    else if (test_name == "core_reset") scenario_core_reset();
    else if (test_name == "hclk_reset") scenario_hclk_reset();
    else if (test_name == "ingress") scenario_ingress();
    else if (test_name == "restart") scenario_restart();
    else if (test_name == "profile_flags") scenario_profile_flags();
    else if (test_name == "commit_reset") scenario_commit_reset();
    scenario_done = 1;
  endtask

  // watchdog

  initial begin
    last_progress = 0.0;
    forever begin
      #1000;
      if (bench_done) break;
      if ($realtime - last_progress > PROGRESS_LIMIT_NS || $realtime > RUN_LIMIT_NS) begin
        fail($sformatf("watchdog: no progress since %0.3f ns", last_progress));
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    end
  end

  // report

  // spread of one restart count over the ten restarts
  function automatic int restart_spread(input int kind);
    int value;
    int low;
    int high;
    low = 1 << 30;
    high = -(1 << 30);
    for (int i = 0; i < 10; i++) begin
      case (kind)
        0: value = restart_ready[i];
        1: value = restart_accept[i];
        default: value = restart_latency[i];
      endcase
      if (value < low) low = value;
      if (value > high) high = value;
    end
    return high - low;
  endfunction

  task automatic report();
    int worst;
    int released;
    int mid_frame;
    int sent;
    int full_rate;

    // check that every frame not cut by a core reset came out
    sent = 0;
    full_rate = 0;
    for (int r = 0; r < record_count; r++) begin
      if (record_full_rate[r]) full_rate++;
      if (record_output_done[r]) begin
        sent++;
      end else if (!record_dropped[r]) begin
        fail($sformatf("frame %0d was %0s", r, record_accepted[r] ? "accepted but never sent" : "never accepted"));
      end
    end
    $display("%0d of %0d frames sent and checked, %0d of them taken as their slot opened", sent, record_count,
             full_rate);
    $display("first sample %0d cycles after the first word of every frame", reference_latency);
    $display("%0d STATUS reads held to the COMMIT_PENDING rule", status_reads_checked);
    $display("%0d STATUS reads at R1 to R6 after hresetn held to the CORE_BUSY rule", quiet_reads_checked);
    $display("%0d frame starts held to the demux timing", demux_checks);

    if (test_name == "workload") begin
      if (sustained_pairs == 0) begin
        fail("no back-to-back frames measured");
      end else begin
        if (frame_cycles_min != frame_cycles_max) begin
          fail($sformatf("frame spacing varied from %0d to %0d cycles", frame_cycles_min, frame_cycles_max));
        end
        if (lead_gap_min != lead_gap_max) fail("lead-in gap varied between frames");
        $display("FIGURE frame_cycles %0d", frame_cycles_max);
        $display("FIGURE lead_in_periods %0d", lead_gap_max / 4);
      end
    end

    if (test_name == "restart") begin
      if (restart_count != 10) begin
        fail($sformatf("only %0d of 10 restarts measured", restart_count));
      end else begin
        worst = 0;
        for (int kind = 0; kind < 3; kind++) begin
          if (restart_spread(kind) > worst) worst = restart_spread(kind);
        end
        if (worst != 0) fail($sformatf("restart counts spread over %0d cycles", worst));

        // every q at a release, and a reset inside a frame
        for (int phase = 0; phase < 4; phase++) begin
          released = 0;
          for (int i = 0; i < 10; i++) begin
            if (restart_release_phase[i] == phase) released++;
          end
          $display("%0d restarts released in cycle q = %0d", released, phase);
          if (released == 0) fail($sformatf("no restart released in cycle q = %0d", phase));
        end
        mid_frame = 0;
        for (int i = 0; i < 10; i++) begin
          if (restart_mid_frame[i]) mid_frame++;
        end
        $display("%0d restarts asserted while a frame's words were taken", mid_frame);
        if (mid_frame == 0) fail("no restart asserted inside a frame");
        $display("FIGURE restart_latency_spread_cycles %0d", worst);
        $display("FIGURE first_sample_latency_cycles %0d", restart_latency[0]);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
  endtask

  // main sequence

  initial begin
    bit response;

    errors = 0;
    bench_done = 0;
    bench_started = 0;
    core_cycle = 0;
    since_release = 0;
    core_reset_event = 0;
    run_residue = -1;
    reference_latency = -1;
    previous_start_cycle = -1;
    period_start_cycle = -1;
    period_start_time = 0.0;
    previous_start_record = -1;
    demux_checks = 0;
    commit_waiting = 0;
    waiting_known = 0;
    loads_lost = 0;
    committed_known = 1;
    for (int i = 0; i < 48; i++) begin
      shadow_load[i] = 3'd0;
      shadow_load_known[i] = 0;
      waiting_load[i] = 3'd0;
      committed_load[i] = 3'd0;
    end
    previous_last_word_cycle = -1;
    previous_sof_cycle = -1;
    previous_sof_record = -2;
    previous_valid_end = -1;
    frame_cycles_max = 0;
    frame_cycles_min = 1 << 30;
    lead_gap_max = 0;
    lead_gap_min = 1 << 30;
    sustained_pairs = 0;
    stream_index = 0;
    idle_left = 0;
    framer_record = -1;
    framer_in_frame = 0;
    words_left = 0;
    framer_end = 0;
    offering = 0;
    offer_cycle = 0;
    hold_on_reset = 0;
    holding_word = 0;
    held_accepted = 0;
    offer_held = 0;
    edges_since_fall = 1 << 20;
    out_record = -1;
    out_count = 0;
    monitor_armed = 0;
    stray_valid_reported = 0;
    frame_mismatches = 0;
    program_mark = 0;
    mark_data = 0;
    scenario_step = 0;
    program_done = 0;
    scenario_done = 0;
    ahb_in_data_phase = 0;
    release_edge = 0;
    restart_count = 0;
    for (int r = 0; r < RECORD_SIZE; r++) begin
      record_released[r] = 0;
      record_accepted[r] = 0;
      record_dropped[r] = 0;
      record_output_done[r] = 0;
      record_full_rate[r] = 0;
      record_accept_cycle[r] = 0;
      record_last_word_cycle[r] = -1;
      record_sof_cycle[r] = 0;
      record_decided[r] = 0;
      record_alternate[r] = 0;
      record_bits_known[r] = 0;
      record_lead_bits[r] = 0;
      record_data_bits[r] = 0;
    end

    // hold the inputs quiet in functional mode
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_profile = 2'd0;
    in_lead_profile = 2'd0;
    in_data = 32'h0;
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

    core_period = 1.0;
    taps = DELIVERED_TAPS;
    slot_cycles = 4 * (63 + taps);
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    $display("run %s, clk_core period %0.3f ns", test_name, core_period);
    load_case();

    // release both resets from power-on, apart
    repeat (24) @(posedge clk_core);
    #0.45;
    rst_core_n = 1'b1;
    $display("[%0.3f ns] rst_core_n released", $realtime);
    repeat (3) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    $display("[%0.3f ns] hresetn released", $realtime);

    // take TAPS from ID, because the bench sets no parameter of the block
    ahb_read_word(ADDRESS_ID, id_value, response);
    if (response || id_value[31:16] !== 16'h4458 || id_value[7:0] !== 8'h01 || id_value[15:8] < 2
        || id_value[15:8] > 4) begin
      fail($sformatf("ID reads %08h, which names no TAPS from 2 to 4", id_value));
      bench_done = 1;
      report();
      $finish;
    end
    taps = int'(id_value[15:8]);
    slot_cycles = 4 * (63 + taps);
    $display("TAPS %0d from ID, frame slot %0d cycles", taps, slot_cycles);

    bench_started = 1;
    wait (program_done && scenario_done);

    // let the last frames drain and watch for stray output
    for (int guard = 0; guard < 4000 && !(framer_end && accepted_queue.size() == 0 && out_record < 0); guard++) begin
      @(posedge clk_core);
    end
    repeat (300) @(posedge clk_core);
    bench_done = 1;
    report();
    $finish;
  end

endmodule
