// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MOST_CYCLES = 32768;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold every functional input at a known value
  logic quiet = 1'b0;
  logic rst_n = 1'b1;

  parakeet dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(clk),
    .reg_rst_n(rst_n),
    .l2_req_valid(quiet),
    .l2_req_ready(),
    .l2_req_write(quiet),
    .l2_req_addr({48{quiet}}),
    .l2_req_owner({12{quiet}}),
    .l2_req_tag({8{quiet}}),
    .l2_req_wdata({256{quiet}}),
    .l2_ret_valid(),
    .l2_ret_tag(),
    .l2_ret_data(),
    .l2_ret_fault(),
    .l2_ret_credit(quiet),
    .dram_req_valid(),
    .dram_req_ready(quiet),
    .dram_req_write(),
    .dram_req_addr(),
    .dram_req_tag(),
    .dram_req_wdata(),
    .dram_rsp_valid(quiet),
    .dram_rsp_tag({9{quiet}}),
    .dram_rsp_data({256{quiet}}),
    .xbar_in({288{quiet}}),
    .xbar_out(),
    .fault_irq(),
    .reg_req(quiet),
    .reg_write(quiet),
    .reg_addr({6{quiet}}),
    .reg_wdata({32{quiet}}),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CHAINS-1:0] pattern [MOST_CYCLES];
  int length [CHAINS];
  int invert [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  int pattern_length;
  int longest;
  int cycles;
  logic [31:0] state;
  logic expected;

  initial begin
    // Read the traced chains
    if (!$value$plusargs("pattern=%d", pattern_length)) begin
      $display("FAIL chain  0: no +pattern argument");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      length[chain] = $value$plusargs(name, value) ? value : -1;
      name = $sformatf("invert%0d=%%d", chain);
      invert[chain] = $value$plusargs(name, value) ? value : 0;
      if (length[chain] > longest)
        longest = length[chain];
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end
    cycles = pattern_length + longest + 1;
    if (cycles > MOST_CYCLES) begin
      $display("FAIL chain  0: %0d cycles exceed the testbench's %0d", cycles, MOST_CYCLES);
      $finish;
    end

    // Draw the pattern from a xorshift generator, one bit per chain per cycle
    state = 32'h2545f491;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[cycle] = state[CHAINS-1:0] ^ state[31:32-CHAINS];
    end
    $display("progress: shifting a %0d-bit pattern through %0d chains, %0d cycles", pattern_length, CHAINS, cycles);
    $fflush();

    // Shift, comparing each scan_out with the bit that entered its chain length cycles earlier
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (length[chain] > 0 && source >= 0 && source < pattern_length) begin
          expected = pattern[source][chain] ^ (invert[chain] != 0);
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknowns[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
      end
      #1.0 clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("progress: cycle %0d of %0d", cycle + 1, cycles);
        $fflush();
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0)
        $display("FAIL chain %2d: not compared, the trace found no length", chain);
      else if (mismatches[chain] == 0)
        $display("PASS chain %2d: %0d bits back after %0d cycles", chain, pattern_length, length[chain]);
      else
        $display("FAIL chain %2d: %0d of %0d bits wrong (%0d unknown), first at cycle %0d", chain,
                 mismatches[chain], pattern_length, unknowns[chain], first_bad[chain]);
    end
    $display("result: shift of %0d cycles done", cycles);
    $finish;
  end

endmodule
