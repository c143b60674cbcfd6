// Restharrow-DSCTX slice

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

  localparam int TAP_BITS = TAPS * 192;

  // clocks and resets
  logic                core_clk;
  logic                ahb_clk;
  logic                div2_clk;
  logic                div4_clk;
  logic [1:0]          phase;
  logic                rst_core;
  logic                core_in_reset;

  // ingress to demux and sequencer
  logic                ingress_ready;
  logic                frame_accept;
  logic                framing_error;
  logic                frame_start;
  logic [1:0]          frame_profile;
  logic [1:0]          frame_lead_profile;
  logic [1:0]          frame_sequence;
  logic [35:0]         frame_lead_bits;
  logic [35:0]         frame_data_bits;
  logic [2:0]          pair_pointer;
  logic                demux_idle;
  logic                pair_available;
  logic                pair_first;
  logic [63:0]         pair_data;

  // demux to lanes
  logic                buffer_write;
  logic [5:0]          buffer_address;
  logic [335:0]        buffer_data;
  logic [3:0]          written_sequence;
  logic [9:0]          written_words;

  // sequencer to lanes
  logic                read_enable;
  logic [5:0]          read_address;
  logic                map_enable;
  logic [1:0]          map_index;
  logic [71:0]         map_offsets;
  logic [35:0]         map_bits;
  logic                lane_valid;
  logic                lane_first;
  logic                lane_data;
  logic                lane_sof;
  logic                underrun;
  logic                mapping_active;
  logic [71:0]         mapping_bits;
  logic [143:0]        mapping_offsets;

  // lanes
  logic [239:0]        lane_points;
  logic [11:0]         lane_table_done;
  logic [20:0]         lane_table_rdata [12];
  logic [11:0]         lane_symbol_parity;
  logic [11:0]         lane_table_parity;
  logic                table_done;
  logic [20:0]         table_rdata;

  // symbol vector, IFFT and filter
  logic [239:0]        vector_points;
  logic                vector_valid;
  logic                vector_first;
  logic                vector_data;
  logic                vector_sof;
  logic [127:0]        ifft_samples;
  logic [1:0]          ifft_index;
  logic                ifft_load;
  logic                ifft_data;
  logic                ifft_sof;
  logic                taps_loaded;

  // register bank and configuration
  logic                shadow_ctrl;
  logic [143:0]        shadow_bits;
  logic [287:0]        shadow_offsets;
  logic [143:0]        shadow_gains;
  logic [TAP_BITS-1:0] shadow_taps;
  logic                commit_req;
  logic                commit_ack;
  logic                access_req;
  logic                access_write;
  logic [9:0]          access_addr;
  logic [31:0]         access_wdata;
  logic                access_ack;
  logic                access_error;
  logic [31:0]         access_rdata;
  logic                core_busy;
  logic                access_busy;
  logic                committed_ctrl;
  logic [143:0]        committed_bits;
  logic [287:0]        committed_offsets;
  logic [143:0]        committed_gains;
  logic [TAP_BITS-1:0] committed_taps;
  logic                table_request;
  logic [3:0]          table_lane;
  logic [5:0]          table_entry;
  logic                table_write;
  logic [20:0]         table_data;

  // clocks and resets
  dsctx_clocks u_clocks (
    .clk_core       (clk_core),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .rst_core_n     (rst_core_n),
    .core_clk       (core_clk),
    .ahb_clk        (ahb_clk),
    .div2_clk       (div2_clk),
    .div4_clk       (div4_clk),
    .phase          (phase),
    .rst_core       (rst_core),
    .core_in_reset  (core_in_reset)
  );

  // ingress
  dsctx_ingress #(
    .TAPS (TAPS)
  ) u_ingress (
    .clk                (core_clk),
    .rst                (rst_core),
    .test_mode          (test_mode),
    .phase              (phase),
    .in_valid           (in_valid),
    .in_ready           (ingress_ready),
    .in_sof             (in_sof),
    .in_profile         (in_profile),
    .in_lead_profile    (in_lead_profile),
    .in_data            (in_data),
    .committed_bits     (committed_bits),
    .frame_accept       (frame_accept),
    .framing_error      (framing_error),
    .frame_start        (frame_start),
    .frame_profile      (frame_profile),
    .frame_lead_profile (frame_lead_profile),
    .frame_sequence     (frame_sequence),
    .frame_lead_bits    (frame_lead_bits),
    .frame_data_bits    (frame_data_bits),
    .pair_pointer       (pair_pointer),
    .demux_idle         (demux_idle),
    .pair_available     (pair_available),
    .pair_first         (pair_first),
    .pair_data          (pair_data)
  );

  // in_ready falls as soon as the core reset is asserted and stays low
  // until the ingress has been reset, however short the pulse
  assign in_ready = ingress_ready & ~core_in_reset;

  // demux
  dsctx_demux #(
    .TAPS (TAPS)
  ) u_demux (
    .clk                (div2_clk),
    .rst                (rst_core),
    .test_mode          (test_mode),
    .phase              (phase),
    .pair_available     (pair_available),
    .pair_first         (pair_first),
    .pair_data          (pair_data),
    .pair_pointer       (pair_pointer),
    .idle               (demux_idle),
    .frame_sequence     (frame_sequence),
    .frame_lead_bits    (frame_lead_bits),
    .frame_data_bits    (frame_data_bits),
    .committed_ctrl     (committed_ctrl),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_data        (buffer_data),
    .written_sequence   (written_sequence),
    .written_words      (written_words)
  );

  // mapper sequencer
  dsctx_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clk                (div4_clk),
    .rst                (rst_core),
    .test_mode          (test_mode),
    .frame_start        (frame_start),
    .frame_profile      (frame_profile),
    .frame_lead_profile (frame_lead_profile),
    .frame_sequence     (frame_sequence),
    .frame_lead_bits    (frame_lead_bits),
    .frame_data_bits    (frame_data_bits),
    .committed_offsets  (committed_offsets),
    .written_sequence   (written_sequence),
    .written_words      (written_words),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .map_enable         (map_enable),
    .map_index          (map_index),
    .map_offsets        (map_offsets),
    .map_bits           (map_bits),
    .lane_valid         (lane_valid),
    .lane_first         (lane_first),
    .lane_data          (lane_data),
    .lane_sof           (lane_sof),
    .underrun           (underrun),
    .mapping_active     (mapping_active),
    .mapping_bits       (mapping_bits),
    .mapping_offsets    (mapping_offsets)
  );

  // mapper lanes
  for (genvar k = 0; k < 12; k++) begin : lanes
    dsctx_lane #(
      .LANE (k)
    ) u_lane (
      .clk                 (div2_clk),
      .rst                 (rst_core),
      .phase               (phase),
      .buffer_write        (buffer_write),
      .buffer_address      (buffer_address),
      .buffer_data         (buffer_data[28*k +: 28]),
      .read_enable         (read_enable),
      .read_address        (read_address),
      .map_enable          (map_enable),
      .map_index           (map_index),
      .map_offset          (map_offsets[6*k +: 6]),
      .map_bits            (map_bits[3*k +: 3]),
      .point_enable        (lane_valid),
      .table_request       (table_request),
      .table_lane          (table_lane),
      .table_entry         (table_entry),
      .table_write         (table_write),
      .table_data          (table_data),
      .table_done          (lane_table_done[k]),
      .table_rdata         (lane_table_rdata[k]),
      .point               (lane_points[20*k +: 20]),
      .symbol_parity_error (lane_symbol_parity[k]),
      .table_parity_error  (lane_table_parity[k])
    );
  end

  // merge the lane replies
  always_comb begin
    table_rdata = '0;
    for (int k = 0; k < 12; k++) begin
      table_rdata = table_rdata | lane_table_rdata[k];
    end
  end

  assign table_done = |lane_table_done;

  // symbol vector
  dsctx_vector u_vector (
    .clk           (div4_clk),
    .rst           (rst_core),
    .lane_points   (lane_points),
    .lane_valid    (lane_valid),
    .lane_first    (lane_first),
    .lane_data     (lane_data),
    .lane_sof      (lane_sof),
    .vector_points (vector_points),
    .vector_valid  (vector_valid),
    .vector_first  (vector_first),
    .vector_data   (vector_data),
    .vector_sof    (vector_sof)
  );

  // inverse FFT
  dsctx_ifft #(
    .TAPS (TAPS)
  ) u_ifft (
    .clk             (core_clk),
    .rst             (rst_core),
    .test_mode       (test_mode),
    .phase           (phase),
    .vector_points   (vector_points),
    .vector_first    (vector_first),
    .vector_data     (vector_data),
    .vector_sof      (vector_sof),
    .committed_gains (committed_gains),
    .ifft_samples    (ifft_samples),
    .ifft_index      (ifft_index),
    .ifft_load       (ifft_load),
    .ifft_data       (ifft_data),
    .ifft_sof        (ifft_sof)
  );

  // polyphase filter and egress
  dsctx_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk            (core_clk),
    .rst            (rst_core),
    .test_mode      (test_mode),
    .ifft_samples   (ifft_samples),
    .ifft_index     (ifft_index),
    .ifft_load      (ifft_load),
    .ifft_data      (ifft_data),
    .ifft_sof       (ifft_sof),
    .committed_taps (committed_taps),
    .taps_loaded    (taps_loaded),
    .out_valid      (out_valid),
    .out_sof        (out_sof),
    .out_data       (out_data)
  );

  // AHB-Lite register bank
  dsctx_ahb #(
    .TAPS (TAPS)
  ) u_ahb (
    .clk            (ahb_clk),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_ready      (ahb_ready),
    .ahb_wdata      (ahb_wdata),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .shadow_ctrl    (shadow_ctrl),
    .shadow_bits    (shadow_bits),
    .shadow_offsets (shadow_offsets),
    .shadow_gains   (shadow_gains),
    .shadow_taps    (shadow_taps),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .core_busy      (core_busy),
    .access_busy    (access_busy),
    .core_reset     (rst_core)
  );

  // committed configuration and core access
  dsctx_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk                 (core_clk),
    .rst                 (rst_core),
    .test_mode           (test_mode),
    .phase               (phase),
    .shadow_ctrl         (shadow_ctrl),
    .shadow_bits         (shadow_bits),
    .shadow_offsets      (shadow_offsets),
    .shadow_gains        (shadow_gains),
    .shadow_taps         (shadow_taps),
    .commit_req          (commit_req),
    .commit_ack          (commit_ack),
    .access_req          (access_req),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_ack          (access_ack),
    .access_error        (access_error),
    .access_rdata        (access_rdata),
    .core_busy           (core_busy),
    .access_busy         (access_busy),
    .frame_accept        (frame_accept),
    .taps_loaded         (taps_loaded),
    .committed_ctrl      (committed_ctrl),
    .committed_bits      (committed_bits),
    .committed_offsets   (committed_offsets),
    .committed_gains     (committed_gains),
    .committed_taps      (committed_taps),
    .mapping_active      (mapping_active),
    .mapping_bits        (mapping_bits),
    .mapping_offsets     (mapping_offsets),
    .framing_error       (framing_error),
    .underrun            (underrun),
    .table_parity_error  (|lane_table_parity),
    .symbol_parity_error (|lane_symbol_parity),
    .table_request       (table_request),
    .table_lane          (table_lane),
    .table_entry         (table_entry),
    .table_write         (table_write),
    .table_data          (table_data),
    .table_done          (table_done),
    .table_rdata         (table_rdata)
  );

  // Scan chains are stitched into the netlist, so the RTL ties them off.
  assign scan_out = '0;

endmodule
