`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 17;
  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 64;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 1;
  logic rst_reg_n = 1;
  logic in_valid = 0;
  logic [511:0] in_data = '0;
  logic out_ready = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire in_credit;
  wire out_valid;
  wire out_first;
  wire [511:0] out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [CHAINS-1:0] scan_out;

  cft dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_first(out_first),
    .out_data(out_data),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both shift clocks run in phase, since the chains never cross between the domains.
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_reg = ~clk_reg;

  int length [CHAINS];
  int parity [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [CHAINS-1:0] driven [$];

  initial begin
    string table_file;
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", table_file);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_parity) == 3) begin
      length[chain] = chain_length;
      parity[chain] = chain_parity;
    end
    $fclose(file);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0) begin
        $display("SCAN SHIFT FAIL: chain %0d missing from %s", i, table_file);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
      compared[i] = 0;
      mismatches[i] = 0;
      first_mismatch[i] = -1;
    end
    cycles = longest + MARGIN;

    // Inputs change and outputs are sampled on the falling edge, half a period from every
    // capturing edge. Bit k leaves a chain of length L after L rising edges.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (driven[cycle - length[i]][i] ^ parity[i][0])) begin
            mismatches[i]++;
            if (first_mismatch[i] < 0) begin
              first_mismatch[i] = cycle;
            end
          end
        end
      end
      driven.push_back(CHAINS'($urandom));
      scan_in = driven[cycle];
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: length %5d parity %0d compared %5d mismatches %5d", i, length[i], parity[i],
        compared[i], mismatches[i]);
      if (mismatches[i] > 0 || compared[i] < MARGIN) begin
        $display("SCAN SHIFT FAIL: chain %0d, %0d of %0d bits differ, first at cycle %0d", i, mismatches[i],
          compared[i], first_mismatch[i]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end
endmodule
