// Committed configuration and core access

module dsctx_config #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic [1:0]          phase,

  input  logic                shadow_ctrl,
  input  logic [143:0]        shadow_bits,
  input  logic [287:0]        shadow_offsets,
  input  logic [143:0]        shadow_gains,
  input  logic [TAPS*192-1:0] shadow_taps,
  input  logic                commit_req,
  output logic                commit_ack,

  input  logic                access_req,
  input  logic                access_write,
  input  logic [9:0]          access_addr,
  input  logic [31:0]         access_wdata,
  output logic                access_ack,
  output logic                access_error,
  output logic [31:0]         access_rdata,
  output logic                core_busy,
  output logic                access_busy,

  input  logic                frame_accept,
  input  logic                taps_loaded,
  output logic                committed_ctrl,
  output logic [143:0]        committed_bits,
  output logic [287:0]        committed_offsets,
  output logic [143:0]        committed_gains,
  output logic [TAPS*192-1:0] committed_taps,

  input  logic                mapping_active,
  input  logic [71:0]         mapping_bits,
  input  logic [143:0]        mapping_offsets,

  input  logic                framing_error,
  input  logic                underrun,
  input  logic                table_parity_error,
  input  logic                symbol_parity_error,

  output logic                table_request,
  output logic [3:0]          table_lane,
  output logic [5:0]          table_entry,
  output logic                table_write,
  output logic [20:0]         table_data,
  input  logic                table_done,
  input  logic [20:0]         table_rdata
);

  localparam int CANDIDATES = 10;

  localparam logic [9:0] WORD_CORE_STATUS = 10'h004;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_ARMED,
    COMMIT_LOADING,
    COMMIT_DONE
  } commit_state_t;

  typedef enum logic [2:0] {
    ACCESS_RELEASE,
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_CHECK,
    ACCESS_TABLE
  } access_state_t;

  logic reset;
  logic commit_seen;
  logic access_seen;

  commit_state_t commit_state;
  access_state_t access_state;

  logic take_commit;
  logic copy_enable;
  logic copy_clk;

  logic request_status;
  logic status_clear;
  logic [3:0] clear_mask;

  logic [2:0] candidate_bits    [CANDIDATES][12];
  logic [5:0] candidate_offsets [CANDIDATES][12];
  logic [2:0] selected_bits     [CANDIDATES];
  logic [5:0] selected_offsets  [CANDIDATES];
  logic [CANDIDATES-1:0] selected_live;
  logic [CANDIDATES-1:0] reaches;
  logic reachable;

  logic event_framing;
  logic event_underrun;
  logic event_table_parity;
  logic event_symbol_parity;
  logic flag_framing;
  logic flag_underrun;
  logic flag_table_parity;
  logic flag_symbol_parity;
  logic [15:0] underrun_count;
  logic [31:0] status_word;

  // register the core reset
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // synchronize the requests
  dsctx_sync u_commit_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_seen)
  );

  dsctx_sync u_access_sync (
    .clk (clk),
    .d   (access_req),
    .q   (access_seen)
  );

  // run the commit handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_state <= COMMIT_IDLE;
      commit_ack   <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_seen) begin
            commit_state <= COMMIT_ARMED;
          end
        end
        COMMIT_ARMED: begin
          if (frame_accept) begin
            commit_state <= COMMIT_LOADING;
          end
        end
        COMMIT_LOADING: begin
          if (taps_loaded) begin
            commit_state <= COMMIT_DONE;
            commit_ack   <= 1'b1;
          end
        end
        default: begin
          if (!commit_seen) begin
            commit_state <= COMMIT_IDLE;
            commit_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // copy the shadow in the acceptance cycle
  assign take_commit = (commit_state == COMMIT_ARMED) & frame_accept;
  assign copy_enable = take_commit | reset;

  dsctx_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      committed_ctrl    <= 1'b0;
      committed_bits    <= '0;
      committed_offsets <= '0;
      committed_gains   <= '0;
      committed_taps    <= '0;
    end else begin
      committed_ctrl    <= shadow_ctrl;
      committed_bits    <= shadow_bits;
      committed_offsets <= shadow_offsets;
      committed_gains   <= shadow_gains;
      committed_taps    <= shadow_taps;
    end
  end

  // list the profiles that can reach a table entry
  for (genvar lane = 0; lane < 12; lane++) begin : g_candidate
    for (genvar profile = 0; profile < 4; profile++) begin : g_profile
      assign candidate_bits[profile][lane]        = shadow_bits[3*(12*profile + lane) +: 3];
      assign candidate_offsets[profile][lane]     = shadow_offsets[6*(12*profile + lane) +: 6];
      assign candidate_bits[profile + 4][lane]    = committed_bits[3*(12*profile + lane) +: 3];
      assign candidate_offsets[profile + 4][lane] = committed_offsets[6*(12*profile + lane) +: 6];
    end
    assign candidate_bits[8][lane]    = mapping_bits[3*lane +: 3];
    assign candidate_offsets[8][lane] = mapping_offsets[6*lane +: 6];
    assign candidate_bits[9][lane]    = mapping_bits[36 + 3*lane +: 3];
    assign candidate_offsets[9][lane] = mapping_offsets[72 + 6*lane +: 6];
  end

  // test each selected profile against the entry
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_reach
    logic [5:0] distance;
    assign distance           = table_entry - selected_offsets[candidate];
    assign reaches[candidate] = selected_live[candidate] & ((distance >> selected_bits[candidate]) == 6'd0);
  end

  assign reachable = |reaches;

  // select the lane's profiles for a table write
  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_DECODE) & ~request_status & table_write) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        selected_bits[candidate]    <= candidate_bits[candidate][table_lane];
        selected_offsets[candidate] <= candidate_offsets[candidate][table_lane];
      end
      selected_live <= {{2{mapping_active}}, 8'hFF};
    end
  end

  // take the request into core registers
  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_IDLE) & access_seen) begin
      request_status <= (access_addr == WORD_CORE_STATUS);
      table_lane     <= access_addr[9:6] - 4'd4;
      table_entry    <= access_addr[5:0];
      table_write    <= access_write;
      table_data     <= {access_wdata[31] ^ (^access_wdata[19:0]), access_wdata[19:0]};
    end
  end

  // A CORE_STATUS write carries its clear mask in the low table data bits.
  assign clear_mask   = table_data[3:0];
  assign status_clear = (access_state == ACCESS_DECODE) & request_status & table_write;

  // run the core access
  always_ff @(posedge clk) begin
    if (reset) begin
      access_state  <= ACCESS_RELEASE;
      access_ack    <= 1'b0;
      table_request <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_seen) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (request_status) begin
            access_ack   <= 1'b1;
            access_state <= ACCESS_RELEASE;
          end else if (table_write) begin
            access_state <= ACCESS_CHECK;
          end else begin
            table_request <= 1'b1;
            access_state  <= ACCESS_TABLE;
          end
        end
        ACCESS_CHECK: begin
          if (reachable) begin
            access_ack   <= 1'b1;
            access_state <= ACCESS_RELEASE;
          end else begin
            table_request <= 1'b1;
            access_state  <= ACCESS_TABLE;
          end
        end
        ACCESS_TABLE: begin
          if (table_done) begin
            table_request <= 1'b0;
            access_ack    <= 1'b1;
            access_state  <= ACCESS_RELEASE;
          end
        end
        default: begin
          if (!access_seen) begin
            access_ack   <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the result for the hclk side. The hclk side reads it only while it
  // sees access_ack high, and learns of a core reset through a synchronizer
  // of its own, so the core reset leaves the result alone: an answer that
  // the hclk side takes is the access's own. From the edge after the reset
  // access_state rests in ACCESS_RELEASE, where neither register changes.
  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_DECODE) & request_status) begin
      access_error <= 1'b0;
      access_rdata <= status_word;
    end
    if ((access_state == ACCESS_CHECK) & reachable) begin
      access_error <= 1'b1;
    end
    if ((access_state == ACCESS_TABLE) & table_done) begin
      access_error <= 1'b0;
      access_rdata <= {11'd0, table_rdata};
    end
  end

  // Flag a request in flight on the core side: core_busy for either kind,
  // access_busy for a core access alone, which ends within a few cycles,
  // where a commit waits for a frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_busy   <= 1'b0;
      access_busy <= 1'b0;
    end else begin
      core_busy   <= (commit_state != COMMIT_IDLE) | ((access_state != ACCESS_IDLE) & (access_state != ACCESS_RELEASE)) | access_ack;
      access_busy <= ((access_state != ACCESS_IDLE) & (access_state != ACCESS_RELEASE)) | access_ack;
    end
  end

  // Sample each divided-clock event once per period of its own clock.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_framing       <= 1'b0;
      event_underrun      <= 1'b0;
      event_table_parity  <= 1'b0;
      event_symbol_parity <= 1'b0;
    end else begin
      event_framing       <= framing_error;
      event_underrun      <= underrun & (phase == 2'd0);
      event_table_parity  <= table_parity_error & ~phase[0];
      event_symbol_parity <= symbol_parity_error & ~phase[0];
    end
  end

  // collect the status flags and the underrun count
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_framing       <= 1'b0;
      flag_underrun      <= 1'b0;
      flag_table_parity  <= 1'b0;
      flag_symbol_parity <= 1'b0;
      underrun_count     <= '0;
    end else begin
      if (status_clear & clear_mask[0]) begin
        flag_framing <= 1'b0;
      end
      if (status_clear & clear_mask[1]) begin
        flag_underrun <= 1'b0;
      end
      if (status_clear & clear_mask[2]) begin
        flag_table_parity <= 1'b0;
      end
      if (status_clear & clear_mask[3]) begin
        flag_symbol_parity <= 1'b0;
      end

      if (event_framing) begin
        flag_framing <= 1'b1;
      end
      if (event_underrun) begin
        flag_underrun <= 1'b1;
      end
      if (event_table_parity) begin
        flag_table_parity <= 1'b1;
      end
      if (event_symbol_parity) begin
        flag_symbol_parity <= 1'b1;
      end

      if (event_underrun & (underrun_count != 16'hFFFF)) begin
        underrun_count <= underrun_count + 16'd1;
      end
      if (status_clear & clear_mask[1]) begin
        underrun_count <= {15'd0, event_underrun};
      end
    end
  end

  assign status_word = {underrun_count, 12'd0, flag_symbol_parity, flag_table_parity, flag_underrun, flag_framing};

endmodule
