// Four-state reset testbench
`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_HALF = 0.5;
  localparam real REG_CLK_HALF = 2.5;
  localparam real REG_CLK_OFFSET = 0.3;
  localparam int RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 100;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int DRAIN_CYCLES = 200;
  localparam int DRAM_LATENCY = 24;
  localparam int CREDITS_OUT = 12;
  localparam logic [11:0] OWNER = 12'h123;
  localparam logic [11:0] INTRUDER = 12'h456;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic l2_req_valid = 1'b0;
  logic l2_req_write = 1'b0;
  logic [47:0] l2_req_addr = '0;
  logic [11:0] l2_req_owner = '0;
  logic [7:0] l2_req_tag = '0;
  logic [255:0] l2_req_wdata = '0;
  logic l2_ret_credit = 1'b0;
  logic dram_req_ready = 1'b0;
  logic dram_rsp_valid = 1'b0;
  logic [8:0] dram_rsp_tag = '0;
  logic [255:0] dram_rsp_data = '0;
  logic [287:0] xbar_in = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire l2_req_ready;
  wire l2_ret_valid;
  wire [7:0] l2_ret_tag;
  wire [255:0] l2_ret_data;
  wire l2_ret_fault;
  wire dram_req_valid;
  wire dram_req_write;
  wire [47:0] dram_req_addr;
  wire [8:0] dram_req_tag;
  wire [255:0] dram_req_wdata;
  wire [287:0] xbar_out;
  wire fault_irq;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  parakeet dut (.*);

  // Run both clocks, out of phase
  always #(CLK_HALF) clk = !clk;

  initial begin
    #(REG_CLK_OFFSET);
    forever #(REG_CLK_HALF) reg_clk = !reg_clk;
  end

  // Release each reset after its minimum low time
  int clk_edges = 0;
  int reg_clk_edges = 0;
  bit core_released = 1'b0;
  bit bridge_released = 1'b0;

  always @(posedge clk) clk_edges++;
  always @(posedge reg_clk) reg_clk_edges++;

  // The order is free, so the bridge may leave reset first
  bit bridge_first = 1'b0;

  initial begin
    bridge_first = $test$plusargs("bridge_first");
    wait (clk_edges >= RESET_CYCLES && (!bridge_first || bridge_released));
    if (bridge_first)
      @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("progress: rst_n released after %0d clk cycles, at %0.2f ns", clk_edges, $realtime);
    $fflush();
  end

  initial begin
    wait (reg_clk_edges == REG_RESET_CYCLES);
    #(REG_CLK_HALF / 2);
    reg_rst_n = 1'b1;
    bridge_released = 1'b1;
    $display("progress: reg_rst_n released after %0d reg_clk cycles, at %0.2f ns", reg_clk_edges, $realtime);
    $fflush();
  end

  // Count unknown cycles per output
  typedef enum int {
    L2_REQ_READY, L2_RET_VALID, L2_RET_FAULT, DRAM_REQ_VALID, DRAM_REQ_WRITE, FAULT_IRQ, REG_ACK,
    L2_RET_TAG, DRAM_REQ_TAG, DRAM_REQ_ADDR, REG_RDATA, WATCHED
  } watch_t;

  string names [WATCHED] = '{"l2_req_ready", "l2_ret_valid", "l2_ret_fault", "dram_req_valid",
                             "dram_req_write", "fault_irq", "reg_ack", "l2_ret_tag", "dram_req_tag",
                             "dram_req_addr", "reg_rdata"};
  string rules [WATCHED] = '{"always", "always", "always", "always", "always", "always", "always",
                             "while l2_ret_valid", "while dram_req_valid", "while dram_req_valid",
                             "while reg_ack"};
  int watched [WATCHED];
  int unknown [WATCHED];
  int first_unknown [WATCHED];
  int cycle = 0;

  function automatic void sample(watch_t signal, bit active, bit known);
    if (!active)
      return;
    watched[signal]++;
    if (!known) begin
      unknown[signal]++;
      if (first_unknown[signal] < 0)
        first_unknown[signal] = cycle;
    end
  endfunction

  // Data buses may carry unknowns, and are only counted
  int data_beats = 0;
  int data_unknown = 0;
  int wdata_beats = 0;
  int wdata_unknown = 0;
  int xbar_unknown = 0;

  // Traffic state
  int returns = 0;
  int faults_returned = 0;
  int credits_out = 0;
  int dram_reads = 0;
  int dram_writes = 0;
  int table_reads = 0;
  int accepted = 0;
  int register_accesses = 0;
  bit traffic_on = 1'b0;
  bit credits_on = 1'b0;
  bit traffic_ran = 1'b0;
  bit prev_l2_valid = 1'b0;
  bit prev_l2_ready = 1'b0;
  bit prev_dram_valid = 1'b0;
  bit prev_dram_write = 1'b0;
  bit prev_dram_ready = 1'b0;
  logic [8:0] prev_dram_tag = '0;
  logic [8:0] pending_tag [$];
  int pending_due [$];
  logic [31:0] random_state = 32'h6a09e667;
  logic [31:0] draw;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [255:0] table_line();
    logic [255:0] line;
    for (int entry = 0; entry < 16; entry++)
      line[16*entry +: 16] = {1'b1, 3'b000, OWNER};
    return line;
  endfunction

  // Check and drive every clk cycle, just after its rising edge
  initial begin
    for (int watch = 0; watch < WATCHED; watch++) begin
      watched[watch] = 0;
      unknown[watch] = 0;
      first_unknown[watch] = -1;
    end
    forever begin
      @(posedge clk);
      #(CLK_HALF / 5);
      cycle++;

      // Account for the transfers of the edge just passed
      if (prev_l2_valid && prev_l2_ready)
        accepted++;
      if (prev_dram_valid && prev_dram_ready) begin
        if (prev_dram_write) begin
          dram_writes++;
        end else begin
          if (prev_dram_tag[8])
            table_reads++;
          else
            dram_reads++;
          pending_tag.push_back(prev_dram_tag);
          pending_due.push_back(cycle + DRAM_LATENCY);
        end
      end

      // Sample the outputs
      if (core_released) begin
        sample(L2_REQ_READY, 1'b1, !$isunknown(l2_req_ready));
        sample(L2_RET_VALID, 1'b1, !$isunknown(l2_ret_valid));
        sample(L2_RET_FAULT, 1'b1, !$isunknown(l2_ret_fault));
        sample(DRAM_REQ_VALID, 1'b1, !$isunknown(dram_req_valid));
        sample(DRAM_REQ_WRITE, 1'b1, !$isunknown(dram_req_write));
        sample(FAULT_IRQ, 1'b1, !$isunknown(fault_irq));
        sample(L2_RET_TAG, l2_ret_valid === 1'b1, !$isunknown(l2_ret_tag));
        sample(DRAM_REQ_TAG, dram_req_valid === 1'b1, !$isunknown(dram_req_tag));
        sample(DRAM_REQ_ADDR, dram_req_valid === 1'b1, !$isunknown(dram_req_addr));
        if (l2_ret_valid === 1'b1) begin
          data_beats++;
          if ($isunknown(l2_ret_data))
            data_unknown++;
          returns++;
          credits_out--;
          if (l2_ret_fault === 1'b1)
            faults_returned++;
        end
        if (dram_req_valid === 1'b1 && dram_req_write === 1'b1) begin
          wdata_beats++;
          if ($isunknown(dram_req_wdata))
            wdata_unknown++;
        end
        if ($isunknown(xbar_out))
          xbar_unknown++;
      end
      if (bridge_released) begin
        sample(REG_ACK, 1'b1, !$isunknown(reg_ack));
        sample(REG_RDATA, reg_ack === 1'b1, !$isunknown(reg_rdata));
      end

      // Return due DRAM reads, one a cycle
      dram_rsp_valid = 1'b0;
      if (pending_due.size() > 0 && pending_due[0] <= cycle) begin
        dram_rsp_valid = 1'b1;
        dram_rsp_tag = pending_tag.pop_front();
        void'(pending_due.pop_front());
        dram_rsp_data = dram_rsp_tag[8] ? table_line() : {8{23'h5a5a5a, dram_rsp_tag}};
      end

      // Send credits from the first traffic cycle to the end
      l2_ret_credit = credits_on && credits_out < CREDITS_OUT;
      if (l2_ret_credit)
        credits_out++;

      // Offer requests while the traffic runs
      if (traffic_on) begin
        // Hold a request until it is taken, then draw the next
        if (!l2_req_valid || (prev_l2_valid && prev_l2_ready)) begin
          draw = next_random();
          l2_req_valid = draw[0] | draw[1];
          l2_req_write = draw[3:2] == 2'b00;
          l2_req_owner = draw[6:4] == 3'b000 ? INTRUDER : OWNER;
          l2_req_addr = {26'h0, draw[9:8], draw[13:10], draw[24:14], 5'b0};
          l2_req_tag = l2_req_tag + 8'd1;
          l2_req_wdata = {8{draw}};
        end
        dram_req_ready = next_random() % 8 != 0;
      end else begin
        l2_req_valid = 1'b0;
        dram_req_ready = core_released;
      end

      prev_l2_valid = l2_req_valid;
      prev_l2_ready = l2_req_ready === 1'b1;
      prev_dram_valid = dram_req_valid === 1'b1;
      prev_dram_write = dram_req_write === 1'b1;
      prev_dram_ready = dram_req_ready;
      prev_dram_tag = dram_req_tag;
    end
  end

  // Run a four-phase register access
  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 200) begin
        $display("FAIL traffic: no reg_ack for the access to register %0d", address);
        report();
      end
      @(negedge reg_clk);
    end
    reg_req = 1'b0;
    for (int wait_cycles = 0; reg_ack !== 1'b0; wait_cycles++) begin
      if (wait_cycles > 200) begin
        $display("FAIL traffic: reg_ack stuck after the access to register %0d", address);
        report();
      end
      @(negedge reg_clk);
    end
    register_accesses++;
  endtask

  // Print one line per output and stop
  task automatic report();
    for (int watch = 0; watch < WATCHED; watch++) begin
      if (watched[watch] == 0 && !traffic_ran)
        $display("FAIL %s: not sampled (%s), because the traffic did not run", names[watch], rules[watch]);
      else if (watched[watch] == 0)
        $display("FAIL %s: never sampled (%s)", names[watch], rules[watch]);
      else if (unknown[watch] == 0)
        $display("PASS %s: known in all %0d sampled cycles (%s)", names[watch], watched[watch], rules[watch]);
      else
        $display("FAIL %s: unknown in %0d of %0d sampled cycles (%s), first in cycle %0d", names[watch],
                 unknown[watch], watched[watch], rules[watch], first_unknown[watch]);
    end
    if (traffic_ran && (accepted == 0 || dram_reads == 0 || returns == 0))
      $display("FAIL traffic: the traffic phase moved no data, so the checks while valid are empty");
    $display("NOTE l2_ret_data: unknown in %0d of %0d return beats, allowed for a data bus", data_unknown,
             data_beats);
    $display("NOTE dram_req_wdata: unknown in %0d of %0d write beats, allowed for a data bus", wdata_unknown,
             wdata_beats);
    $display("NOTE xbar_out: unknown in %0d of %0d cycles, allowed because the stages have no reset",
             xbar_unknown, cycle);
    $display("result: %0d cycles, %0d accepted, %0d DRAM reads, %0d table reads, %0d DRAM writes, %0d returns (%0d faults), %0d register accesses",
             cycle, accepted, dram_reads, table_reads, dram_writes, returns, faults_returned, register_accesses);
    $finish;
  endtask

  // Sequence the run
  initial begin
    $display("progress: both resets low, every input idle");
    $fflush();
    wait (core_released && bridge_released);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("progress: %0d idle cycles done, cycle %0d", IDLE_CYCLES, cycle);
    $fflush();
    if (l2_req_ready !== 1'b1) begin
      $display("FAIL traffic: l2_req_ready is %b after the idle cycles", l2_req_ready);
      report();
    end

    // Enable the checks and the interrupt
    register_access(1'b1, 6'h00, 32'h3);
    $display("progress: CTRL written, cycle %0d", cycle);
    $fflush();
    traffic_on = 1'b1;
    credits_on = 1'b1;
    fork
      repeat (TRAFFIC_CYCLES) @(posedge clk);
      begin
        repeat (3) register_access(1'b0, 6'h04, 32'h0);
        register_access(1'b1, 6'h08, 32'h0);
      end
    join
    $display("progress: %0d traffic cycles done, cycle %0d", TRAFFIC_CYCLES, cycle);
    $fflush();
    traffic_on = 1'b0;
    traffic_ran = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk);
    $display("progress: drained, cycle %0d", cycle);
    $fflush();
    report();
  end

endmodule
