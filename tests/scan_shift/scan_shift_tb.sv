// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 64;
  localparam real SCAN_PERIOD = 10.0;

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

  int          length [CHAINS];
  int          inversions [CHAINS];
  logic        pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          first_bad [CHAINS];
  int          cycles;
  int          failures;
  string       table_file;

  // read the chain table that the stitching implies
  initial begin
    int    file;
    int    index;
    int    count;
    string label;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan-shift: FAIL no chain table given (+chains=FILE)");
      $fatal(1);
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("scan-shift: FAIL cannot open %s", table_file);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d %d\n", index, length[chain], inversions[chain]);
      if (count != 3 || index != chain || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan-shift: FAIL chain table line %0d unreadable or chain empty", chain);
        $fatal(1);
      end
    end
    $fclose(file);
  end

  // hold the shift mode with every functional input driven
  initial begin
    clk_core = 1'b0;
    hclk = 1'b0;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_profile = '0;
    in_lead_profile = '0;
    in_data = '0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = '0;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_ready = 1'b1;
    ahb_wdata = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = 1'b0;
    scan_in = '0;
  end

  // shift a random pattern into every chain at once
  initial begin
    int longest;

    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
      for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end
    cycles = longest + EXTRA_CYCLES;
    $display("scan-shift: shifting %0d cycles of scan_clk", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;

      // After edge k the chain's output shows the bit that went in at edge
      // k - length + 1, inverted once for each inverting stage.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle + 1 - length[chain]] ^ inversions[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
      if ((cycle + 1) % 256 == 0) begin
        $display("scan-shift: %0d cycles shifted", cycle + 1);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= EXTRA_CYCLES) begin
        $display("scan-shift: PASS chain %0d, %0d flops, %0d bits compared at scan_out[%0d]",
                 chain, length[chain], compared[chain], chain);
      end else begin
        $display("scan-shift: FAIL chain %0d, %0d flops, %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 chain, length[chain], mismatches[chain], compared[chain], unknown[chain], first_bad[chain]);
        failures++;
      end
    end
    $display("scan-shift: simulation %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
