// AHB-Lite register bank

module dsctx_ahb #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                hresetn,
  input  logic                test_mode,

  input  logic                ahb_sel,
  input  logic [11:0]         ahb_addr,
  input  logic [1:0]          ahb_trans,
  input  logic                ahb_write,
  input  logic [2:0]          ahb_size,
  input  logic                ahb_ready,
  input  logic [31:0]         ahb_wdata,
  output logic                ahb_readyout,
  output logic                ahb_resp,
  output logic [31:0]         ahb_rdata,

  output logic                shadow_ctrl,
  output logic [143:0]        shadow_bits,
  output logic [287:0]        shadow_offsets,
  output logic [143:0]        shadow_gains,
  output logic [TAPS*192-1:0] shadow_taps,

  output logic                commit_req,
  input  logic                commit_ack,

  output logic                access_req,
  output logic                access_write,
  output logic [9:0]          access_addr,
  output logic [31:0]         access_wdata,
  input  logic                access_ack,
  input  logic                access_error,
  input  logic [31:0]         access_rdata,

  input  logic                core_busy,
  input  logic                access_busy,
  input  logic                core_reset
);

  localparam int TAP_COUNT = 16 * TAPS;
  localparam int TAP_INDEX_BITS = (TAPS > 2) ? 6 : 5;

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_COMMIT      = 10'h002;
  localparam logic [9:0] WORD_STATUS      = 10'h003;
  localparam logic [9:0] WORD_CORE_STATUS = 10'h004;

  localparam logic [31:0] ID_VALUE = {16'h4458, 8'(TAPS), 8'h01};

  // shadow register words, decoded in the address phase and again for a
  // write held in its data phase
  function automatic logic is_profile(input logic [9:0] w);
    return (w[9:6] == 4'h1) & (w[5:4] != 2'd3);
  endfunction

  function automatic logic is_gain(input logic [9:0] w);
    return (w[9:4] == 6'h08) & (w[3:2] != 2'd3);
  endfunction

  function automatic logic is_tap(input logic [9:0] w);
    return (w[9:6] == 4'h3) & ({1'b0, w[5:0]} < 7'(TAP_COUNT));
  endfunction

  // A request pulse cut short by hresetn can still reach the core side.
  // Wait this many cycles after the reset so that the core_busy it raises is
  // seen before any new request is sent, and before a shadow write is judged.
  localparam logic [2:0] QUIET_CYCLES = 3'd6;

  logic commit_ack_seen;
  logic access_ack_seen;
  logic core_busy_seen;
  logic access_busy_seen;
  logic core_reset_seen;

  logic       write_ctrl;
  logic       write_gain;
  logic       write_tap;
  logic       write_commit;
  logic       profile_wait;
  logic       access_wait;
  logic [9:0] data_word;
  logic       data_write;

  logic       commit_pending;
  logic       recovering;
  logic       access_recovering;
  logic [2:0] quiet;
  logic       quiet_running;
  logic       shadow_hold;
  logic       held_write;
  logic       held_ctrl;
  logic       held_profile;
  logic       held_gain;
  logic       held_tap;

  logic        ctrl_register;
  logic [2:0]  profile_bits    [48];
  logic [5:0]  profile_offsets [48];
  logic [11:0] gains           [12];
  logic [11:0] taps            [TAP_COUNT];

  logic       transfer;
  logic [9:0] word;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_commit;
  logic       hit_status;
  logic       hit_core_status;
  logic       hit_profile;
  logic       hit_gain;
  logic       hit_tap;
  logic       hit_table;
  logic       hit_shadow;
  logic       hit_core;
  logic       mapped;
  logic       format_error;
  logic       read_only_error;
  logic       pending_now;
  logic       shadow_locked;
  logic       pending_error;
  logic       core_error;
  logic       blank_error;
  logic       request_error;

  logic        forward;
  logic [11:0] forward_mask;
  logic [31:0] read_value;

  logic                 profile_store;
  logic                 ctrl_enable;
  logic                 ctrl_clk;
  logic [47:0]          profile_enable;
  logic [47:0]          profile_clk;
  logic [47:0]          profile_written;
  logic [3:0]           table_lane;
  logic                 lane_written;
  logic [11:0]          gain_enable;
  logic [11:0]          gain_clk;
  logic [TAP_COUNT-1:0] tap_enable;
  logic [TAP_COUNT-1:0] tap_clk;
  logic raise_access;
  logic raise_commit;

  // synchronize the core-side levels
  dsctx_sync u_commit_ack_sync (
    .clk (clk),
    .d   (commit_ack),
    .q   (commit_ack_seen)
  );

  dsctx_sync u_access_ack_sync (
    .clk (clk),
    .d   (access_ack),
    .q   (access_ack_seen)
  );

  dsctx_sync u_core_busy_sync (
    .clk (clk),
    .d   (core_busy),
    .q   (core_busy_seen)
  );

  dsctx_sync u_access_busy_sync (
    .clk (clk),
    .d   (access_busy),
    .q   (access_busy_seen)
  );

  dsctx_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  // decode the address phase
  assign transfer = ahb_sel & ahb_ready & ahb_trans[1];
  assign word     = ahb_addr[11:2];

  assign hit_id          = (word == WORD_ID);
  assign hit_ctrl        = (word == WORD_CTRL);
  assign hit_commit      = (word == WORD_COMMIT);
  assign hit_status      = (word == WORD_STATUS);
  assign hit_core_status = (word == WORD_CORE_STATUS);
  assign hit_profile     = is_profile(word);
  assign hit_gain        = is_gain(word);
  assign hit_tap         = is_tap(word);
  assign hit_table       = (word[9:8] != 2'd0);

  assign hit_shadow = hit_ctrl | hit_profile | hit_gain | hit_tap;
  assign hit_core   = hit_core_status | hit_table;
  assign mapped     = hit_id | hit_commit | hit_status | hit_shadow | hit_core;

  // A COMMIT write in its data phase already counts as pending.
  assign pending_now = commit_pending | (write_commit & ahb_wdata[0]);

  // After a reset the core side may still copy the shadow for a commit sent
  // before it, so shadow writes are refused until the core side is idle.
  // core_busy_seen says so only once the quiet count has run out: a shadow
  // write before then is held with wait states and judged when it has.
  assign shadow_locked = pending_now | (recovering & core_busy_seen);
  assign quiet_running = (quiet != 3'd0);
  assign shadow_hold   = ahb_write & hit_shadow & quiet_running;

  // collect the error cases
  assign format_error    = (ahb_size != 3'd2) | (ahb_addr[1:0] != 2'd0) | ~mapped;
  assign read_only_error = ahb_write & (hit_id | hit_status);
  assign pending_error   = ahb_write & hit_shadow & shadow_locked & ~quiet_running;
  assign core_error      = hit_core & core_reset_seen;
  assign request_error   = format_error | read_only_error | pending_error | core_error | blank_error;

  // A table write, or a commit, that would use a shadow profile not written
  // since hresetn is refused here, so that its response never depends on
  // the profiles' power-up values.
  assign table_lane   = word[9:6] - 4'd4;
  assign lane_written = profile_written[table_lane] & profile_written[12 + table_lane]
                      & profile_written[24 + table_lane] & profile_written[36 + table_lane];
  assign blank_error  = ahb_write & ((hit_table & ~lane_written) | (hit_commit & ~(&profile_written)));

  // A read right behind a write to the same register takes the write data,
  // because the register only changes at the edge that registers the read.
  assign forward      = (write_ctrl | write_gain | write_tap) & (data_word == word);
  assign forward_mask = write_ctrl ? 12'h001 : 12'hFFF;

  // select the read data
  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_value[0] = ctrl_register;
    end
    // CORE_BUSY reads 1 while the quiet count runs, since a request cut by
    // hresetn shows in core_busy_seen only after some cycles.
    if (hit_status) begin
      read_value[2:0] = {core_busy_seen | quiet_running, core_reset_seen, pending_now};
    end
    if (hit_profile) begin
      read_value[2:0]  = profile_bits[word[5:0]];
      read_value[13:8] = profile_offsets[word[5:0]];
    end
    if (hit_gain) begin
      read_value[11:0] = gains[word[3:0]];
    end
    if (hit_tap) begin
      read_value[11:0] = taps[word[TAP_INDEX_BITS-1:0]];
    end
    if (forward) begin
      read_value = {20'd0, ahb_wdata[11:0] & forward_mask};
    end
  end

  // A held shadow write is the one response state with ahb_readyout and
  // ahb_resp low and no profile check or core access under way; its word
  // and direction wait in data_word and data_write.
  assign held_write   = ~ahb_readyout & ~ahb_resp & ~profile_wait & ~access_wait;
  assign held_ctrl    = (data_word == WORD_CTRL);
  assign held_profile = is_profile(data_word);
  assign held_gain    = is_gain(data_word);
  assign held_tap     = is_tap(data_word);

  // raise a request only once the core side has ended the previous one
  assign raise_access = access_wait & ~access_req & ~access_ack_seen & ~core_reset_seen & ~access_recovering;
  assign raise_commit = commit_pending & ~commit_req & ~commit_ack_seen & ~recovering;

  // run the response registers
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
      ahb_rdata    <= '0;
      write_ctrl   <= 1'b0;
      write_gain   <= 1'b0;
      write_tap    <= 1'b0;
      write_commit <= 1'b0;
      profile_wait <= 1'b0;
      access_wait  <= 1'b0;
      access_req   <= 1'b0;
    end else begin
      write_ctrl   <= 1'b0;
      write_gain   <= 1'b0;
      write_tap    <= 1'b0;
      write_commit <= 1'b0;

      if (ahb_readyout) begin
        ahb_resp <= 1'b0;
        if (transfer) begin
          if (request_error) begin
            ahb_readyout <= 1'b0;
            ahb_resp     <= 1'b1;
          end else if (hit_core) begin
            ahb_readyout <= 1'b0;
            access_wait  <= 1'b1;
          end else if (shadow_hold) begin
            ahb_readyout <= 1'b0;
          end else if (ahb_write & hit_profile) begin
            ahb_readyout <= 1'b0;
            profile_wait <= 1'b1;
          end else if (ahb_write) begin
            write_ctrl   <= hit_ctrl;
            write_gain   <= hit_gain;
            write_tap    <= hit_tap;
            write_commit <= hit_commit;
          end else begin
            ahb_rdata <= read_value;
          end
        end
      end else if (ahb_resp) begin
        ahb_readyout <= 1'b1;
      end else if (profile_wait) begin
        profile_wait <= 1'b0;
        if (profile_store) begin
          ahb_readyout <= 1'b1;
        end else begin
          ahb_resp <= 1'b1;
        end
      end else if (access_req) begin
        if (core_reset_seen) begin
          access_req  <= 1'b0;
          access_wait <= 1'b0;
          ahb_resp    <= 1'b1;
        end else if (access_ack_seen) begin
          access_req  <= 1'b0;
          access_wait <= 1'b0;
          if (access_error) begin
            ahb_resp <= 1'b1;
          end else begin
            ahb_readyout <= 1'b1;
            if (!access_write) begin
              ahb_rdata <= access_rdata;
            end
          end
        end
      end else if (held_write) begin
        // judge a held shadow write once the quiet count has run out
        if (!quiet_running) begin
          if (shadow_locked) begin
            ahb_resp <= 1'b1;
          end else if (held_profile) begin
            profile_wait <= 1'b1;
          end else begin
            ahb_readyout <= 1'b1;
            write_ctrl   <= held_ctrl;
            write_gain   <= held_gain;
            write_tap    <= held_tap;
          end
        end
      end else if (core_reset_seen) begin
        access_wait <= 1'b0;
        ahb_resp    <= 1'b1;
      end else if (raise_access) begin
        access_req <= 1'b1;
      end
    end
  end

  // hold the data phase address
  always_ff @(posedge clk) begin
    if (ahb_readyout & transfer) begin
      data_word  <= word;
      data_write <= ahb_write;
    end
  end

  // hold the core access for the core side
  always_ff @(posedge clk) begin
    if (hresetn & raise_access) begin
      access_write <= data_write;
      access_addr  <= data_word;
      access_wdata <= ahb_wdata;
    end
  end

  // run the commit handshake
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      commit_pending <= 1'b0;
      commit_req     <= 1'b0;
    end else begin
      if (write_commit & ahb_wdata[0]) begin
        commit_pending <= 1'b1;
      end
      if (raise_commit) begin
        commit_req <= 1'b1;
      end
      if (commit_req & commit_ack_seen) begin
        commit_pending <= 1'b0;
        commit_req     <= 1'b0;
      end
    end
  end

  // Hold new requests after a reset until the core side has ended the
  // requests that the reset cut: a commit until the core side is idle, which
  // can take until the next frame, and a core access only until no core
  // access is under way there, which takes a few cycles.
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      quiet             <= QUIET_CYCLES;
      recovering        <= 1'b1;
      access_recovering <= 1'b1;
    end else begin
      if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end
      if ((quiet == 3'd0) & ~core_busy_seen & ~commit_ack_seen & ~access_ack_seen) begin
        recovering <= 1'b0;
      end
      if ((quiet == 3'd0) & ~access_busy_seen & ~access_ack_seen) begin
        access_recovering <= 1'b0;
      end
    end
  end

  // gate each shadow register on its own write strobe
  assign profile_store = profile_wait & (ahb_wdata[2:0] != 3'd7);
  assign ctrl_enable   = hresetn & write_ctrl;

  dsctx_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_enable),
    .test_enable (test_mode),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    ctrl_register <= ahb_wdata[0];
  end

  for (genvar index = 0; index < 48; index++) begin : g_profile_store
    assign profile_enable[index] = hresetn & profile_store & (data_word[5:0] == 6'(index));

    dsctx_clock_gate u_gate (
      .clk         (clk),
      .enable      (profile_enable[index]),
      .test_enable (test_mode),
      .gated_clk   (profile_clk[index])
    );

    logic [2:0] stored_bits;
    logic [5:0] stored_offset;

    always_ff @(posedge profile_clk[index]) begin
      stored_bits   <= ahb_wdata[2:0];
      stored_offset <= ahb_wdata[13:8];
    end

    // The profile itself keeps no reset, since a commit in flight across
    // hresetn may still copy it, so hresetn clears only this flag.
    always_ff @(posedge clk) begin
      if (!hresetn) begin
        profile_written[index] <= 1'b0;
      end else if (profile_enable[index]) begin
        profile_written[index] <= 1'b1;
      end
    end

    assign profile_bits[index]    = stored_bits;
    assign profile_offsets[index] = stored_offset;
  end

  for (genvar index = 0; index < 12; index++) begin : g_gain_store
    assign gain_enable[index] = hresetn & write_gain & (data_word[3:0] == 4'(index));

    dsctx_clock_gate u_gate (
      .clk         (clk),
      .enable      (gain_enable[index]),
      .test_enable (test_mode),
      .gated_clk   (gain_clk[index])
    );

    logic [11:0] stored_gain;

    always_ff @(posedge gain_clk[index]) begin
      stored_gain <= ahb_wdata[11:0];
    end

    assign gains[index] = stored_gain;
  end

  for (genvar index = 0; index < TAP_COUNT; index++) begin : g_tap_store
    assign tap_enable[index] = hresetn & write_tap & (data_word[5:0] == 6'(index));

    dsctx_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap_enable[index]),
      .test_enable (test_mode),
      .gated_clk   (tap_clk[index])
    );

    logic [11:0] stored_tap;

    always_ff @(posedge tap_clk[index]) begin
      stored_tap <= ahb_wdata[11:0];
    end

    assign taps[index] = stored_tap;
  end

  // flatten the shadow registers
  assign shadow_ctrl = ctrl_register;

  for (genvar index = 0; index < 48; index++) begin : g_profile
    assign shadow_bits[3*index +: 3]    = profile_bits[index];
    assign shadow_offsets[6*index +: 6] = profile_offsets[index];
  end

  for (genvar index = 0; index < 12; index++) begin : g_gain
    assign shadow_gains[12*index +: 12] = gains[index];
  end

  for (genvar index = 0; index < TAP_COUNT; index++) begin : g_tap
    assign shadow_taps[12*index +: 12] = taps[index];
  end

endmodule
