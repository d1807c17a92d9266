// Parakeet top-level testbench

`timescale 1ns/1ps

module parakeet_tb;

  // Clocks and resets
  real  clk_period_ns = 1.0;
  real  reg_period_ns = 5.0;
  real  reg_phase_ns = 0.3;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Block ports
  logic         l2_req_valid = 1'b0;
  logic         l2_req_ready;
  logic         l2_req_write = 1'b0;
  logic [47:0]  l2_req_addr = '0;
  logic [11:0]  l2_req_owner = '0;
  logic [7:0]   l2_req_tag = '0;
  logic [255:0] l2_req_wdata = '0;
  logic         l2_ret_valid;
  logic [7:0]   l2_ret_tag;
  logic [255:0] l2_ret_data;
  logic         l2_ret_fault;
  logic         credit_drive = 1'b0;
  logic         credit_echo = 1'b0;
  // Return each credit in the cycle of its return while credit_echo is set
  wire          l2_ret_credit = credit_drive || (credit_echo && l2_ret_valid);
  logic         dram_req_valid;
  logic         dram_req_ready = 1'b0;
  logic         dram_req_write;
  logic [47:0]  dram_req_addr;
  logic [8:0]   dram_req_tag;
  logic [255:0] dram_req_wdata;
  logic         dram_rsp_valid = 1'b0;
  logic [8:0]   dram_rsp_tag = '0;
  logic [255:0] dram_rsp_data = '0;
  logic [287:0] xbar_in = '0;
  logic [287:0] xbar_out;
  logic         fault_irq;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  parakeet dut (.*);

  // Register map
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_TABLE_BASE_LO = 6'h01;
  localparam logic [5:0] REG_TABLE_BASE_HI = 6'h02;
  localparam logic [5:0] REG_INVALIDATE = 6'h03;
  localparam logic [5:0] REG_FAULT_STATUS = 6'h04;
  localparam logic [5:0] REG_FAULT_ADDR_LO = 6'h05;
  localparam logic [5:0] REG_FAULT_ADDR_HI = 6'h06;
  localparam logic [5:0] REG_FAULT_INFO = 6'h07;
  localparam logic [5:0] REG_FAULT_POP = 6'h08;

  // Owner IDs used in the tables
  localparam logic [11:0] OWNER_A = 12'h0A1;
  localparam logic [11:0] OWNER_B = 12'h35C;
  localparam logic [11:0] OWNER_C = 12'h7E2;
  localparam logic [11:0] OWNER_D = 12'hC04;

  // Table bases (byte addresses)
  localparam logic [47:0] BASE_MAIN = 48'h0000_4000_0000;
  localparam logic [47:0] BASE_ALT = 48'h0000_6000_0000;

  typedef struct packed {
    logic         write;
    logic [42:0]  sector;
    logic [11:0]  owner;
    logic [255:0] data;
  } request_t;

  typedef struct packed {
    logic             can_pass;
    logic             can_fail;
    logic             any_entry;
    logic [2:0]       entry_count;
    logic [3:0][15:0] entries;
  } outcome_t;

  typedef struct packed {
    logic        enable;
    logic [42:0] base;
  } config_t;

  typedef struct packed {
    logic [42:0]  sector;
    logic [255:0] data;
    logic [63:0]  stamp;
  } table_version_t;

  typedef struct packed {
    logic [42:0] sector;
    logic        write;
    logic [11:0] owner;
    logic        optional;
    logic [63:0] accept_cycle;
    outcome_t    outcome;
  } fault_t;

  typedef struct packed {
    logic [255:0] data;
    logic         optional;
  } write_expect_t;

  // Run state
  string       test_name = "workload";
  longint      cycle = 0;
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
  int          error_count = 0;
  bit          finished = 1'b0;

  // DRAM contents and the contents the L2 should see
  logic [255:0]  dram_mem [logic [42:0]];
  logic [255:0]  logical_mem [logic [42:0]];
  write_expect_t write_expect [logic [42:0]][$];
  bit            poisoned [logic [42:0]];
  int            pending_writes = 0;

  // Configuration as the bench knows it
  config_t        live_configs[$];
  config_t        current_config = '0;
  table_version_t table_versions[$];
  bit             table_read_seen [logic [42:0]];
  logic [31:0]    ctrl_value = '0;
  bit             irq_off_stable = 1'b1;
  bit             widen_pending = 1'b0;

  // Outstanding L2 reads by tag
  bit           read_live [256];
  logic [42:0]  read_sector [256];
  logic [11:0]  read_owner [256];
  logic [255:0] read_data [256];
  bit           read_data_known [256];
  outcome_t     read_outcome [256];
  longint       read_accept_cycle [256];
  int           outstanding_reads = 0;
  logic [7:0]   free_tags[$];

  fault_t expected_faults[$];
  logic [42:0] read_order[$];

  // L2 request source
  request_t     script[$];
  bit           offered = 1'b0;
  bit           offer_from_script = 1'b0;
  int           withdraw_pct = 0;
  bit           forbid_walks = 1'b0;
  request_t     offer = '0;
  logic [7:0]   offer_tag = '0;
  bit           generator_on = 1'b0;
  int           generator_rate = 100;
  int           generator_write_pct = 0;
  int           generator_wrong_pct = 0;
  int           generator_index_span = 2048;
  int           generator_fresh_every = 0;
  int           generator_count = 0;
  logic [27:0]  generator_groups[$];
  bit           read_only_group [logic [27:0]];
  logic [27:0]  next_fresh_group = 28'h0002000;

  // L2 return side
  int  credits_held = 0;
  int  credit_owed = 0;
  int  credit_pool = 64;
  bit  credit_hold = 1'b0;
  bit  credit_wait_ready = 1'b1;
  int  credit_spacing = 0;
  int  credit_gap = 0;
  int  credit_cap = 256;

  // DRAM controller model
  bit           pend_valid [512];
  logic [255:0] pend_data [512];
  longint       pend_due [512];
  logic [42:0]  pend_sector [512];
  bit           table_outstanding [logic [42:0]];
  int           pend_count = 0;
  int           pend_table_count = 0;
  int           data_latency_min = 20;
  int           data_latency_max = 120;
  int           table_latency_min = 60;
  int           table_latency_max = 200;
  int           table_latency_override [logic [42:0]];
  bit           table_hold [logic [42:0]];
  int           table_batch = 0;
  int           table_release_left = 0;
  int           ready_mode = 0;
  int           ready_low_pct = 0;
  bit           stalled_before = 1'b0;
  logic [313:0] stalled_request = '0;

  // Counters
  longint accepted_count = 0;
  longint open_verdicts = 0;
  longint returns_count = 0;
  longint table_reads_issued = 0;
  longint table_returns = 0;
  longint lost_cycles = 0;
  longint tag_starved_cycles = 0;
  bit     count_lost = 1'b0;
  longint last_activity = 0;
  int     max_pending_table = 0;
  int     table_return_run = 0;
  int     longest_table_return_run = 0;

  // Reset tracking
  int  core_low_count = 0;
  int  core_high_count = 0;
  bit  core_quiet = 1'b0;
  bit  core_started = 1'b0;
  bit  ready_watch = 1'b0;
  int  bridge_low_count = 0;
  int  bridge_high_count = 0;
  bit  bridge_quiet = 1'b0;
  bit  bridge_started = 1'b0;

  // Reads of one group and table reads of chosen sectors
  bit          watch_on = 1'b0;
  logic [27:0] watch_group = '0;
  bit          watch_live [256];
  int          watch_returns = 0;
  int          watch_faults = 0;
  longint      watch_return_cycle = 0;
  bit          watch_tables [logic [42:0]];
  longint      watch_table_cycles[$];
  logic [3:0]  watch_table_walks[$];

  // Waits and overtakes in a read stream
  bit          stream_on = 1'b0;
  bit          stream_live [256];
  longint      stream_order [256];
  int          stream_overtaken [256];
  longint      stream_count = 0;
  longint      stream_longest = 0;
  logic [7:0]  stream_longest_tag = '0;
  int          stream_most_overtaken = 0;

  // L2 requests around one register write, split at its reg_ack rising
  bit          window_on = 1'b0;
  realtime     window_start = 0.0;
  int          window_accepted = 0;
  int          window_late = 0;
  int          window_late_passed = 0;
  int          window_faults = 0;
  int          window_sent = 0;
  int          window_table_reads = 0;
  realtime     window_first_pass = 0.0;
  bit          window_late_tag [256];
  realtime     window_tag_time [256];
  bit          window_late_sector [logic [42:0]];
  realtime     window_sector_time [logic [42:0]];

  // Pass-through history
  logic [287:0] xbar_history [3];
  int           xbar_driven = 0;

  // Utilities

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_word();
    return value;
  endfunction

  function automatic logic [255:0] initial_data(logic [42:0] sector);
    logic [63:0] x = {21'b0, sector} * 64'h9E37_79B9_7F4A_7C15;
    return {x, ~x, x[31:0], x[63:32], x ^ 64'h5A5A_C3C3_0F0F_9669};
  endfunction

  function automatic logic [42:0] make_sector(logic [27:0] group, logic [3:0] granule, logic [10:0] index);
    return {group, granule, index};
  endfunction

  function automatic logic [27:0] group_of(logic [42:0] sector);
    return sector[42:15];
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 10)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic logic [255:0] dram_read(logic [42:0] sector);
    // Read an associative array only after exists(), because Verilator inserts the key on a read in a ?: arm
    if (dram_mem.exists(sector))
      return dram_mem[sector];
    return initial_data(sector);
  endfunction

  function automatic logic [255:0] logical_read(logic [42:0] sector);
    if (logical_mem.exists(sector))
      return logical_mem[sector];
    return initial_data(sector);
  endfunction

  // Reference model of the ownership check

  function automatic outcome_t add_failure(outcome_t outcome, logic [15:0] entry);
    outcome_t result = outcome;
    result.can_fail = 1'b1;
    for (int i = 0; i < 4; i++)
      if (i < result.entry_count && result.entries[i] == entry)
        return result;
    if (result.entry_count < 4) begin
      result.entries[result.entry_count] = entry;
      result.entry_count++;
    end else begin
      result.any_entry = 1'b1;
    end
    return result;
  endfunction

  function automatic outcome_t check_entry(outcome_t outcome, logic [15:0] entry, logic [11:0] owner);
    outcome_t result = outcome;
    if (entry[15] && entry[11:0] == owner) begin
      result.can_pass = 1'b1;
    end else begin
      result = add_failure(result, entry[15] ? entry : 16'h0000);
    end
    return result;
  endfunction

  function automatic outcome_t compute_outcome(logic [42:0] sector, logic [11:0] owner);
    outcome_t     result = '0;
    logic [42:0]  table_sector;
    logic [255:0] line;
    int           granule = int'(sector[14:11]);
    foreach (live_configs[c]) begin
      if (!live_configs[c].enable) begin
        result.can_pass = 1'b1;
      end else begin
        table_sector = live_configs[c].base + {15'b0, group_of(sector)};
        line = logical_read(table_sector);
        result = check_entry(result, line[16*granule +: 16], owner);
        foreach (table_versions[v])
          if (table_versions[v].sector == table_sector) begin
            line = table_versions[v].data;
            result = check_entry(result, line[16*granule +: 16], owner);
          end
      end
    end
    return result;
  endfunction

  function automatic outcome_t merge_outcome(outcome_t left, outcome_t right);
    outcome_t result = left;
    result.can_pass |= right.can_pass;
    result.any_entry |= right.any_entry;
    for (int i = 0; i < 4; i++)
      if (i < right.entry_count)
        result = add_failure(result, right.entries[i]);
    result.can_fail |= right.can_fail;
    return result;
  endfunction

  function automatic bit entry_allowed(outcome_t outcome, logic [15:0] entry);
    if (outcome.any_entry)
      return 1'b1;
    for (int i = 0; i < 4; i++)
      if (i < outcome.entry_count && outcome.entries[i] == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  // A read accepted before a table or configuration change may be checked either way.
  function automatic void widen_outstanding();
    foreach (read_live[tag])
      if (read_live[tag])
        read_outcome[tag] = merge_outcome(read_outcome[tag], compute_outcome(read_sector[tag], read_owner[tag]));
  endfunction

  function automatic bit is_table_sector(logic [42:0] sector);
    logic [42:0] offset;
    foreach (live_configs[c]) begin
      offset = sector - live_configs[c].base;
      if (sector >= live_configs[c].base && offset[42:28] == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Change a table sector, in DRAM too when the bench writes it behind the block. The old contents stay
  // possible only if the block has read that sector since its last reset.
  function automatic void table_store(logic [42:0] sector, logic [255:0] line, bit in_dram);
    table_version_t version;
    if (logical_read(sector) != line && table_read_seen.exists(sector)) begin
      version.sector = sector;
      version.data = logical_read(sector);
      version.stamp = 64'(cycle);
      table_versions.push_back(version);
    end
    if (in_dram)
      dram_mem[sector] = line;
    logical_mem[sector] = line;
    widen_pending = 1'b1;
  endfunction

  function automatic logic [42:0] base_sector(logic [47:0] base);
    return base[47:5];
  endfunction

  function automatic logic [42:0] table_sector_of(logic [47:0] base, logic [27:0] group);
    return base[47:5] + {15'b0, group};
  endfunction

  function automatic logic [255:0] uniform_line(logic [11:0] owner);
    logic [255:0] line;
    for (int k = 0; k < 16; k++)
      line[16*k +: 16] = {1'b1, 3'(random_word()), owner};
    return line;
  endfunction

  function automatic logic [255:0] mixed_line();
    logic [255:0] line;
    logic [11:0]  owners [4] = '{OWNER_A, OWNER_B, OWNER_C, OWNER_D};
    for (int k = 0; k < 16; k++)
      line[16*k +: 16] = {k == 0 || random_below(8) != 0, 3'(random_word()), owners[random_below(4)]};
    return line;
  endfunction

  function automatic logic [15:0] current_entry(logic [42:0] sector);
    logic [255:0] line = logical_read(current_config.base + {15'b0, group_of(sector)});
    return line[16*int'(sector[14:11]) +: 16];
  endfunction

  function automatic logic [27:0] fresh_group();
    logic [27:0] group = next_fresh_group;
    next_fresh_group++;
    return group;
  endfunction

  // Scoreboard updates

  function automatic void add_fault(fault_t fault);
    expected_faults.push_back(fault);
  endfunction

  function automatic void accept_request(request_t request, logic [7:0] tag);
    outcome_t      outcome = compute_outcome(request.sector, request.owner);
    write_expect_t expectation;
    fault_t        fault;
    last_activity = cycle;
    accepted_count++;
    fault.sector = request.sector;
    fault.write = request.write;
    fault.owner = request.owner;
    fault.optional = 1'b0;
    fault.accept_cycle = 64'(cycle);
    fault.outcome = outcome;
    if (request.write) begin
      expectation.data = request.data;
      expectation.optional = 1'b0;
      if (outcome.can_pass && outcome.can_fail) begin
        // Allow either verdict for a write caught by a configuration change
        if (!window_on)
          $display("NOTE cycle %0d: write to sector %h may pass or fail, its sector is unchecked until idle", cycle, request.sector);
        expectation.optional = 1'b1;
        write_expect[request.sector].push_back(expectation);
        poisoned[request.sector] = 1'b1;
        fault.optional = 1'b1;
        add_fault(fault);
      end else if (outcome.can_pass) begin
        write_expect[request.sector].push_back(expectation);
        pending_writes++;
        if (is_table_sector(request.sector))
          table_store(request.sector, request.data, 1'b0);
        else
          logical_mem[request.sector] = request.data;
      end else begin
        add_fault(fault);
      end
    end else begin
      read_live[tag] = 1'b1;
      read_sector[tag] = request.sector;
      read_owner[tag] = request.owner;
      read_data[tag] = logical_read(request.sector);
      read_data_known[tag] = !poisoned.exists(request.sector);
      read_outcome[tag] = outcome;
      read_accept_cycle[tag] = cycle;
      outstanding_reads++;
      read_order.push_back(request.sector);
      if (watch_on && group_of(request.sector) == watch_group)
        watch_live[tag] = 1'b1;
      if (stream_on) begin
        stream_live[tag] = 1'b1;
        stream_order[tag] = stream_count;
        stream_overtaken[tag] = 0;
        stream_count++;
      end
    end
  endfunction

  // Count the stream reads that this return overtakes
  function automatic void note_stream_return(logic [7:0] tag);
    longint waited = cycle - read_accept_cycle[tag];
    stream_live[tag] = 1'b0;
    for (int other = 0; other < 256; other++)
      if (stream_live[other] && stream_order[other] < stream_order[tag])
        stream_overtaken[other]++;
    if (waited > stream_longest) begin
      stream_longest = waited;
      stream_longest_tag = tag;
    end
    if (stream_overtaken[tag] > stream_most_overtaken)
      stream_most_overtaken = stream_overtaken[tag];
  endfunction

  function automatic void check_return();
    logic [7:0] tag = l2_ret_tag;
    outcome_t   outcome;
    fault_t     fault;
    returns_count++;
    last_activity = cycle;
    if (credits_held <= 0)
      fail($sformatf("L2 return (tag %h) with no credit held", tag));
    else
      credits_held--;
    if (!credit_echo)
      credit_owed++;
    if (!read_live[tag]) begin
      fail($sformatf("L2 return for tag %h with no read outstanding", tag));
      return;
    end
    if (watch_live[tag]) begin
      watch_live[tag] = 1'b0;
      watch_returns++;
      watch_return_cycle = cycle;
      if (l2_ret_fault)
        watch_faults++;
    end
    if (stream_live[tag])
      note_stream_return(tag);
    outcome = read_outcome[tag];
    if (outcome.can_pass && outcome.can_fail)
      open_verdicts++;
    if (l2_ret_fault) begin
      if (!outcome.can_fail)
        fail($sformatf("read tag %h sector %h owner %h returned a fault, its check must pass", tag, read_sector[tag], read_owner[tag]));
      if (l2_ret_data != '0)
        fail($sformatf("faulted read tag %h returned nonzero data", tag));
      fault.sector = read_sector[tag];
      fault.write = 1'b0;
      fault.owner = read_owner[tag];
      fault.optional = 1'b0;
      fault.accept_cycle = 64'(read_accept_cycle[tag]);
      fault.outcome = outcome;
      add_fault(fault);
    end else begin
      if (!outcome.can_pass)
        fail($sformatf("read tag %h sector %h owner %h returned data, its check must fail", tag, read_sector[tag], read_owner[tag]));
      else if (read_data_known[tag] && l2_ret_data != read_data[tag])
        fail($sformatf("read tag %h sector %h returned %h, expected %h", tag, read_sector[tag], l2_ret_data, read_data[tag]));
    end
    read_live[tag] = 1'b0;
    outstanding_reads--;
    free_tags.push_back(tag);
  endfunction

  function automatic void check_dram_write(logic [42:0] sector, logic [255:0] data);
    write_expect_t head;
    while (write_expect.exists(sector) && write_expect[sector].size() > 0) begin
      head = write_expect[sector][0];
      if (head.data == data) begin
        void'(write_expect[sector].pop_front());
        if (!head.optional)
          pending_writes--;
        return;
      end
      if (!head.optional)
        break;
      void'(write_expect[sector].pop_front());
    end
    if (write_expect.exists(sector) && write_expect[sector].size() > 0)
      fail($sformatf("DRAM write to sector %h out of order or corrupted (got %h, expected %h)", sector, data, write_expect[sector][0].data));
    else
      fail($sformatf("DRAM write to sector %h that no passing L2 write explains", sector));
  endfunction

  // Forget everything in flight, as the L2 and DRAM controller do with a core reset
  function automatic void clear_core_state();
    config_t reset_config = '0;
    foreach (read_live[tag])
      read_live[tag] = 1'b0;
    outstanding_reads = 0;
    free_tags.delete();
    for (int tag = 0; tag < 256; tag++)
      if (!(offered && !offer.write && offer_tag == 8'(tag)))
        free_tags.push_back(8'(tag));
    foreach (write_expect[sector]) begin
      if (write_expect[sector].size() > 0)
        logical_mem[sector] = dram_read(sector);
      write_expect[sector].delete();
    end
    foreach (poisoned[sector])
      logical_mem[sector] = dram_read(sector);
    poisoned.delete();
    pending_writes = 0;
    read_order.delete();
    expected_faults.delete();
    table_versions.delete();
    table_read_seen.delete();
    live_configs.delete();
    live_configs.push_back(reset_config);
    current_config = reset_config;
    ctrl_value = '0;
    irq_off_stable = 1'b1;
    credits_held = 0;
    credit_owed = credit_pool;
    credit_wait_ready = 1'b1;
  endfunction

  function automatic void clear_dram_returns();
    foreach (pend_valid[tag])
      pend_valid[tag] = 1'b0;
    pend_count = 0;
    pend_table_count = 0;
    table_outstanding.delete();
    table_release_left = 0;
  endfunction

  // Request generator

  function automatic logic [11:0] pick_owner(logic [42:0] sector, int wrong_pct);
    logic [11:0] owners [4] = '{OWNER_A, OWNER_B, OWNER_C, OWNER_D};
    if (random_below(100) < wrong_pct)
      return owners[random_below(4)];
    return current_entry(sector)[11:0];
  endfunction

  function automatic request_t generate_request();
    request_t    request;
    outcome_t    outcome;
    logic [27:0] group;
    generator_count++;
    if (generator_fresh_every > 0 && generator_count % generator_fresh_every == 0)
      group = fresh_group();
    else
      group = generator_groups[random_below(generator_groups.size())];
    request.sector = make_sector(group, 4'(random_word()), 11'(random_below(generator_index_span)));
    request.write = random_below(100) < generator_write_pct && !read_only_group.exists(group);
    request.owner = pick_owner(request.sector, generator_wrong_pct);
    request.data = random_line();
    if (request.write) begin
      outcome = compute_outcome(request.sector, request.owner);
      if (outcome.can_pass && outcome.can_fail) begin
        request.owner = current_entry(request.sector)[11:0];
        outcome = compute_outcome(request.sector, request.owner);
        if (outcome.can_pass && outcome.can_fail)
          request.write = 1'b0;
      end
    end
    return request;
  endfunction

  // L2, DRAM controller and pass-through bus models

  always @(posedge clk) begin
    int           picked;
    longint       oldest;
    int           due_tables;
    logic [42:0]  sector;
    logic [287:0] bus_word;
    int           latency;
    request_t     candidate;

    cycle++;

    // Track the core reset
    if (!rst_n) begin
      core_low_count++;
      core_high_count = 0;
    end else begin
      core_high_count++;
      if (core_high_count > 2)
        core_low_count = 0;
    end
    core_quiet = core_low_count >= 4;
    if (!rst_n && core_low_count == 4) begin
      core_started = 1'b1;
      clear_core_state();
    end
    if (rst_n && core_high_count == 1 && core_low_count >= 4) begin
      clear_dram_returns();
      ready_watch = !reg_req;
    end
    if (ready_watch && l2_req_ready)
      ready_watch = 1'b0;
    if (ready_watch && core_high_count > 9) begin
      fail("l2_req_ready not high within 8 cycles of rst_n rising");
      ready_watch = 1'b0;
    end

    // Check outputs held quiet in reset
    if (core_quiet) begin
      if (l2_req_ready)
        fail("l2_req_ready high while the core is in reset");
      if (dram_req_valid)
        fail("DRAM request while the core is in reset");
      if (l2_ret_valid)
        fail("L2 return while the core is in reset");
      if (fault_irq)
        fail("fault_irq high while the core is in reset");
    end

    // Check the pass-through bus, then drive it
    if (xbar_driven >= 3 && xbar_out !== xbar_history[2])
      fail($sformatf("xbar_out %h, expected %h", xbar_out, xbar_history[2]));
    for (int i = 0; i < 9; i++)
      bus_word[32*i +: 32] = random_word();
    xbar_history[2] = xbar_history[1];
    xbar_history[1] = xbar_history[0];
    xbar_history[0] = bus_word;
    xbar_in <= bus_word;
    xbar_driven++;

    if (widen_pending) begin
      widen_outstanding();
      widen_pending = 1'b0;
    end

    if (core_started && !core_quiet) begin
      // Returns to the L2
      if (l2_ret_valid)
        check_return();

      // DRAM requests
      if (dram_req_valid && dram_req_ready) begin
        last_activity = cycle;
        sector = dram_req_addr[47:5];
        if (dram_req_addr[4:0] != 5'b0)
          fail($sformatf("DRAM address %h not sector aligned", dram_req_addr));
        if (dram_req_write) begin
          if (dram_req_tag[8])
            fail($sformatf("DRAM write with table tag %h", dram_req_tag));
          dram_mem[sector] = dram_req_wdata;
          check_dram_write(sector, dram_req_wdata);
        end else if (pend_valid[dram_req_tag]) begin
          fail($sformatf("DRAM tag %h reused while its read is outstanding", dram_req_tag));
        end else begin
          if (dram_req_tag[8] && dram_req_tag[7:4] != 4'b0)
            fail($sformatf("table read tag %h out of range", dram_req_tag));
          if (!dram_req_tag[8]) begin
            if (read_order.size() == 0)
              fail($sformatf("DRAM read of sector %h that no L2 read explains", sector));
            else if (read_order.pop_front() != sector)
              fail($sformatf("DRAM read of sector %h out of acceptance order", sector));
          end else if (table_outstanding.exists(sector)) begin
            fail($sformatf("second table read of sector %h while one is outstanding", sector));
          end
          if (dram_req_tag[8] && forbid_walks)
            fail($sformatf("table read of sector %h while ENABLE is 0", sector));
          if (dram_req_tag[8]) begin
            table_read_seen[sector] = 1'b1;
            table_outstanding[sector] = 1'b1;
            pend_sector[dram_req_tag] = sector;
            if (table_hold.exists(sector))
              latency = 1000000000;
            else if (table_latency_override.exists(sector))
              latency = table_latency_override[sector];
            else
              latency = random_between(table_latency_min, table_latency_max);
            if (watch_tables.exists(sector)) begin
              watch_table_cycles.push_back(cycle);
              watch_table_walks.push_back(dram_req_tag[3:0]);
            end
            table_reads_issued++;
            pend_table_count++;
          end else begin
            latency = random_between(data_latency_min, data_latency_max);
          end
          pend_valid[dram_req_tag] = 1'b1;
          pend_data[dram_req_tag] = dram_read(sector);
          pend_due[dram_req_tag] = cycle + latency;
          pend_count++;
          if (pend_table_count > max_pending_table)
            max_pending_table = pend_table_count;
        end
      end

      // Hold a stalled DRAM request
      if (stalled_before && rst_n && core_high_count > 4
          && (!dram_req_valid || {dram_req_write, dram_req_addr, dram_req_tag, dram_req_wdata} != stalled_request))
        fail("DRAM request dropped or changed while dram_req_ready was low");
      stalled_before = dram_req_valid && !dram_req_ready;
      stalled_request = {dram_req_write, dram_req_addr, dram_req_tag, dram_req_wdata};

      // Accept an L2 request
      if (l2_req_valid && l2_req_ready) begin
        accept_request(offer, offer_tag);
        offered = 1'b0;
      end else if (l2_req_valid && count_lost) begin
        lost_cycles++;
      end else if (offered && !offer_from_script && random_below(100) < withdraw_pct) begin
        if (!offer.write)
          free_tags.push_back(offer_tag);
        offered = 1'b0;
      end

      // Credits from the L2
      if (l2_ret_credit)
        credits_held++;
      if (credits_held > 256)
        fail("bench sent more than 256 credits");
      if (l2_req_ready)
        credit_wait_ready = 1'b0;
    end else begin
      stalled_before = 1'b0;
    end

    // Drive a DRAM return, table reads first
    picked = -1;
    if (pend_count > 0) begin
      if (table_batch > 0 && table_release_left == 0) begin
        due_tables = 0;
        oldest = cycle;
        for (int tag = 256; tag < 512; tag++)
          if (pend_valid[tag] && pend_due[tag] <= cycle) begin
            due_tables++;
            if (pend_due[tag] < oldest)
              oldest = pend_due[tag];
          end
        if (due_tables >= table_batch || (due_tables > 0 && cycle - oldest > 64))
          table_release_left = due_tables;
      end
      if (table_batch == 0 || table_release_left > 0) begin
        oldest = cycle + 1;
        for (int tag = 256; tag < 512; tag++)
          if (pend_valid[tag] && pend_due[tag] <= cycle && pend_due[tag] < oldest) begin
            picked = tag;
            oldest = pend_due[tag];
          end
        if (picked >= 0 && table_release_left > 0)
          table_release_left--;
      end
      if (picked < 0) begin
        oldest = cycle + 1;
        for (int tag = 0; tag < 256; tag++)
          if (pend_valid[tag] && pend_due[tag] <= cycle && pend_due[tag] < oldest) begin
            picked = tag;
            oldest = pend_due[tag];
          end
      end
    end
    if (picked >= 0) begin
      dram_rsp_valid <= 1'b1;
      dram_rsp_tag <= 9'(picked);
      dram_rsp_data <= pend_data[picked];
      pend_valid[picked] = 1'b0;
      pend_count--;
      table_return_run = picked >= 256 ? table_return_run + 1 : 0;
      if (table_return_run > longest_table_return_run)
        longest_table_return_run = table_return_run;
      if (picked >= 256) begin
        table_outstanding.delete(pend_sector[picked]);
        pend_table_count--;
        table_returns++;
        last_activity = cycle;
      end
    end else begin
      table_return_run = 0;
      dram_rsp_valid <= 1'b0;
      dram_rsp_tag <= 9'(random_word());
      dram_rsp_data <= random_line();
    end

    // Drive dram_req_ready
    case (ready_mode)
      0: dram_req_ready <= 1'b1;
      1: dram_req_ready <= random_below(100) >= ready_low_pct;
      default: dram_req_ready <= 1'b0;
    endcase

    // Offer the next L2 request. A read held back because all 256 L2 tags are out counts as a lost cycle.
    if (!offered) begin
      if (script.size() > 0) begin
        candidate = script[0];
        if (candidate.write || free_tags.size() > 0) begin
          void'(script.pop_front());
          offer = candidate;
          offered = 1'b1;
          offer_from_script = 1'b1;
        end else if (count_lost) begin
          lost_cycles++;
          tag_starved_cycles++;
        end
      end else if (generator_on && random_below(100) < generator_rate) begin
        candidate = generate_request();
        if (candidate.write || free_tags.size() > 0) begin
          offer = candidate;
          offered = 1'b1;
          offer_from_script = 1'b0;
        end else if (count_lost) begin
          lost_cycles++;
          tag_starved_cycles++;
        end
      end
      if (offered)
        offer_tag = offer.write ? 8'(random_word()) : free_tags.pop_front();
    end
    l2_req_valid <= offered;
    l2_req_write <= offered ? offer.write : 1'(random_word());
    l2_req_addr <= {offer.sector, 5'(random_word())};
    l2_req_owner <= offer.owner;
    l2_req_tag <= offer_tag;
    l2_req_wdata <= offer.write ? offer.data : random_line();

    // Return credits to the block
    if (credit_gap > 0)
      credit_gap--;
    if (rst_n && core_started && !core_quiet && !credit_wait_ready && !credit_hold && credit_owed > 0 && credit_gap == 0
        && credits_held < credit_cap) begin
      credit_drive <= 1'b1;
      credit_owed--;
      credit_gap = credit_spacing;
    end else begin
      credit_drive <= 1'b0;
    end
  end

  // Register-clock checks

  logic    reg_ack_before = 1'b0;
  logic    reg_req_before = 1'b0;
  realtime reg_req_rise_time = 0.0;
  realtime reg_ack_rise_time = 0.0;
  realtime core_fall_time = 0.0;

  always @(negedge rst_n)
    core_fall_time = $realtime;

  always @(posedge reg_req)
    reg_req_rise_time = $realtime;

  // An acknowledge already crossing may rise early in a core reset, and none later
  always @(posedge reg_ack) begin
    reg_ack_rise_time = $realtime;
    if (core_started && bridge_started && !bridge_quiet && reg_rst_n && !rst_n
        && $realtime - core_fall_time > 4.0 * reg_period_ns)
      fail($sformatf("reg_ack rose %.2f ns after rst_n fell, with the core still in reset", $realtime - core_fall_time));
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      bridge_low_count++;
      bridge_high_count = 0;
    end else begin
      bridge_high_count++;
      if (bridge_high_count > 2)
        bridge_low_count = 0;
    end
    bridge_quiet = bridge_low_count >= 4;
    if (bridge_quiet)
      bridge_started = 1'b1;
    if (bridge_quiet && (reg_ack || reg_rdata != '0))
      fail("reg_ack or reg_rdata nonzero while the register bridge is in reset");
    if (bridge_started && !bridge_quiet && reg_rst_n && bridge_high_count > 3) begin
      if (reg_ack && !reg_ack_before && !reg_req_before)
        fail("reg_ack rose with no request");
      if (!reg_ack && reg_ack_before && reg_req_before && reg_req)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && !reg_ack_before && core_low_count >= 24)
        fail("reg_ack rose while the core was in reset");
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
  end

  // fault_irq stays low while IRQ_ENABLE is known to be clear
  always @(posedge clk)
    if (core_started && !core_quiet && rst_n && irq_off_stable && fault_irq)
      fail("fault_irq high while IRQ_ENABLE is clear");

  // Hit return timing at the ports
  bit         timing_on = 1'b0;
  longint     timing_cycle = 0;
  bit         timed_live [256];
  longint     timed_accept [256];
  longint     timed_request [256];
  longint     timed_data [256];
  bit         timed_slot_live [256];
  logic [7:0] timed_slot_tag [256];
  logic [7:0] timed_unsent[$];
  int         timed_reads = 0;
  int         timed_misses = 0;
  longint     timed_worst_pass = 0;
  longint     timed_worst_fail = 0;

  // The DRAM port accepts a hit's read in C3, and the DRAM model can return its data at the earliest in C4 (D0).
  // The verdict reaches the tracker in C5, together with the data's D1, and is forwarded to it, so a passing hit
  // bypasses and is on the L2 return port in D3 = C7. A failing hit's slot is ready in C5, and its zeros go
  // through H, P0, P1 and P2 to the port in C10.
  localparam int HIT_PASS_CYCLES = 7;
  localparam int HIT_FAIL_CYCLES = 10;

  always @(posedge clk) begin
    logic [7:0] tag;
    longint     taken;
    longint     bound;
    timing_cycle++;

    // Note each read accepted while timing is on
    if (timing_on && l2_req_valid && l2_req_ready && !l2_req_write) begin
      timed_live[l2_req_tag] = 1'b1;
      timed_accept[l2_req_tag] = timing_cycle;
      timed_request[l2_req_tag] = -1;
      timed_data[l2_req_tag] = -1;
      timed_unsent.push_back(l2_req_tag);
    end

    // Pair DRAM reads with L2 tags, which leave in acceptance order
    if (dram_req_valid && dram_req_ready && !dram_req_write && !dram_req_tag[8] && timed_unsent.size() > 0) begin
      tag = timed_unsent.pop_front();
      timed_request[tag] = timing_cycle;
      timed_slot_live[dram_req_tag[7:0]] = 1'b1;
      timed_slot_tag[dram_req_tag[7:0]] = tag;
    end

    // Note the data on the DRAM return port
    if (dram_rsp_valid && !dram_rsp_tag[8] && timed_slot_live[dram_rsp_tag[7:0]]) begin
      timed_slot_live[dram_rsp_tag[7:0]] = 1'b0;
      timed_data[timed_slot_tag[dram_rsp_tag[7:0]]] = timing_cycle;
    end

    // Compare the L2 return with its bound
    if (l2_ret_valid && timed_live[l2_ret_tag]) begin
      tag = l2_ret_tag;
      timed_live[tag] = 1'b0;
      timed_reads++;
      taken = timing_cycle - timed_accept[tag];
      bound = l2_ret_fault ? HIT_FAIL_CYCLES : HIT_PASS_CYCLES;
      if (l2_ret_fault && taken > timed_worst_fail)
        timed_worst_fail = taken;
      if (!l2_ret_fault && taken > timed_worst_pass)
        timed_worst_pass = taken;
      if (taken != bound) begin
        timed_misses++;
        $display("cycle %0d: %s hit tag %h returned in C%0d, expected C%0d (DRAM read in C%0d, data in C%0d)", cycle,
                 l2_ret_fault ? "failing" : "passing", tag, taken, bound, timed_request[tag] - timed_accept[tag],
                 timed_data[tag] - timed_accept[tag]);
      end
    end
  end

  // Count L2 requests around one register write
  function automatic void window_open();
    window_start = $realtime;
    window_accepted = 0;
    window_late = 0;
    window_late_passed = 0;
    window_faults = 0;
    window_sent = 0;
    window_table_reads = 0;
    foreach (window_late_tag[tag])
      window_late_tag[tag] = 1'b0;
    window_late_sector.delete();
    window_sector_time.delete();
    window_on = 1'b1;
  endfunction

  function automatic void window_note_pass(realtime accepted);
    if (window_late_passed == 0)
      window_first_pass = accepted;
    window_late_passed++;
  endfunction

  always @(posedge clk) begin
    bit          late;
    logic [42:0] sector;
    if (window_on && core_started && !core_quiet) begin
      late = reg_ack_rise_time > window_start;

      // Accepted requests
      if (l2_req_valid && l2_req_ready) begin
        window_accepted++;
        if (late)
          window_late++;
        if (l2_req_write) begin
          window_late_sector[l2_req_addr[47:5]] = late;
          window_sector_time[l2_req_addr[47:5]] = $realtime;
        end else begin
          window_late_tag[l2_req_tag] = late;
          window_tag_time[l2_req_tag] = $realtime;
        end
      end

      // Returns of late reads
      if (l2_ret_valid) begin
        if (l2_ret_fault)
          window_faults++;
        if (window_late_tag[l2_ret_tag] && (!l2_ret_fault || l2_ret_data != '0))
          window_note_pass(window_tag_time[l2_ret_tag]);
        window_late_tag[l2_ret_tag] = 1'b0;
      end

      // DRAM writes of late writes, and table reads
      if (dram_req_valid && dram_req_ready) begin
        sector = dram_req_addr[47:5];
        if (dram_req_tag[8]) begin
          window_table_reads++;
        end else if (dram_req_write) begin
          window_sent++;
          if (window_late_sector.exists(sector) && window_late_sector[sector])
            window_note_pass(window_sector_time[sector]);
        end
      end
    end
  end

  // Clocks and watchdog

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // reg_clk_hold stops reg_clk low. The phase runs on while it is held, so the clock restarts on its own grid.
  bit reg_clk_hold = 1'b0;

  initial begin
    bit phase = 1'b0;
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      phase = !phase;
      reg_clk = phase && !reg_clk_hold;
    end
  end

  longint watchdog_cycles = 200000;

  initial begin
    wait (cycle > 0);
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog expired after %0d cycles", cycle));
        finish_run();
      end
    end
  end

  // Scenario helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_read(logic [42:0] sector, logic [11:0] owner);
    request_t request;
    request.write = 1'b0;
    request.sector = sector;
    request.owner = owner;
    request.data = '0;
    script.push_back(request);
  endtask

  task automatic push_write(logic [42:0] sector, logic [11:0] owner, logic [255:0] data);
    request_t request;
    request.write = 1'b1;
    request.sector = sector;
    request.owner = owner;
    request.data = data;
    script.push_back(request);
  endtask

  task automatic wait_script(int timeout = 20000);
    int waited = 0;
    while (script.size() > 0 || offered) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("L2 requests still waiting after %0d cycles", timeout));
        return;
      end
    end
  endtask

  // Run idle waits and fault-queue checks in one process, so that Verilator builds their bodies once
  int service_kind = 0;
  int service_argument = 0;
  int service_requests = 0;
  int service_done = 0;

  task automatic service_call(int kind, int argument);
    wait (service_done == service_requests);
    service_kind = kind;
    service_argument = argument;
    service_requests++;
    wait (service_done == service_requests);
  endtask

  task automatic wait_idle(int settle = 64);
    service_call(1, settle);
  endtask

  task automatic check_fault_queue();
    service_call(2, 0);
  endtask

  initial begin
    forever begin
      wait (service_requests > service_done);
      if (service_kind == 1)
        idle_body(service_argument, 30000);
      else
        fault_queue_body();
      service_done++;
    end
  end

  // Wait until nothing is offered or outstanding, every expected write is seen and no walk is in flight
  task automatic idle_body(int settle, int timeout);
    int waited = 0;
    generator_on = 1'b0;
    while (script.size() > 0 || offered || outstanding_reads > 0 || pending_writes > 0 || read_order.size() > 0
           || pend_count > 0 || cycle - last_activity < settle) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("not idle after %0d cycles: %0d reads, %0d writes, %0d walks outstanding, %0d reads not sent, %0d DRAM reads open",
                       timeout, outstanding_reads, pending_writes, pend_table_count, read_order.size(), pend_count));
        return;
      end
    end
    foreach (write_expect[sector])
      write_expect[sector].delete();
    foreach (poisoned[sector])
      logical_mem[sector] = dram_read(sector);
    poisoned.delete();
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic bridge_reset(int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Track writes that flush or invalidate
  function automatic void register_write_start(logic [5:0] address, logic [31:0] data);
    config_t next = current_config;
    case (address)
      REG_CTRL: begin
        next.enable = data[0];
        irq_off_stable = irq_off_stable && !data[1];
      end
      REG_TABLE_BASE_LO: next.base[26:0] = data[31:5];
      REG_TABLE_BASE_HI: next.base[42:27] = data[15:0];
      default: return;
    endcase
    if (address != REG_INVALIDATE) begin
      live_configs.push_back(next);
      current_config = next;
    end
    widen_outstanding();
  endfunction

  function automatic void register_write_done(logic [5:0] address, logic [31:0] data, longint start);
    if (address == REG_CTRL || address == REG_TABLE_BASE_LO || address == REG_TABLE_BASE_HI) begin
      live_configs.delete();
      live_configs.push_back(current_config);
      for (int v = table_versions.size() - 1; v >= 0; v--)
        if (table_versions[v].stamp < 64'(start))
          table_versions.delete(v);
      if (address == REG_CTRL) begin
        ctrl_value = data;
        irq_off_stable = !data[1];
      end
    end else if (address == REG_INVALIDATE) begin
      for (int v = table_versions.size() - 1; v >= 0; v--) begin
        if (table_versions[v].stamp < 64'(start) && table_versions[v].sector - current_config.base == {15'b0, data[27:0]})
          table_versions.delete(v);
      end
    end
  endfunction

  // Queue register requests for one driver
  typedef struct packed {
    logic        write;
    logic [5:0]  address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_queue[$];
  int           reg_tickets = 0;
  int           reg_served = 0;
  logic [31:0]  reg_results [int];
  bit           reg_completions [int];

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output bit completed);
    int ticket = reg_tickets;
    reg_tickets++;
    reg_queue.push_back({write, address, data});
    wait (reg_served > ticket);
    read_value = reg_results[ticket];
    completed = reg_completions[ticket];
    reg_results.delete(ticket);
    reg_completions.delete(ticket);
  endtask

  // Run four-phase transfers on reg_clk. A bridge reset cuts one short and marks it incomplete. Back to back, the
  // next request rises reg_turnaround_ns after reg_ack falls, inside the reg_clk cycle in which reg_ack is first low.
  bit      reg_back_to_back = 1'b0;
  real     reg_turnaround_ns = 0.1;
  realtime reg_closed_time = -1.0;

  initial begin
    reg_request_t request;
    longint       start;
    realtime      raised;
    int           waited;
    bit           changes;
    bit           steady;
    bit           completed;
    logic [31:0]  read_value;
    forever begin
      wait (reg_queue.size() > 0);
      request = reg_queue.pop_front();
      changes = request.write && request.address <= REG_INVALIDATE;
      completed = 1'b0;
      read_value = '0;
      waited = 0;
      if (!reg_back_to_back || $realtime != reg_closed_time)
        @(posedge reg_clk);
      while ((reg_ack || !reg_rst_n) && waited <= 4000) begin
        @(posedge reg_clk);
        waited++;
      end
      if (waited > 4000) begin
        fail("reg_ack stuck high before a request");
      end else begin
        reg_req <= 1'b1;
        reg_write <= request.write;
        reg_addr <= request.address;
        reg_wdata <= request.data;
        start = cycle;
        raised = $realtime;
        if (changes)
          register_write_start(request.address, request.data);
        waited = 0;
        steady = rst_n && core_low_count == 0 && core_high_count > 100 && bridge_high_count > 20;
        do begin
          @(posedge reg_clk);
          waited++;
          // A core reset that meets the transfer defers the access until the core leaves reset, so the bound
          // holds only for transfers that no core reset meets
          if (waited == 9 && !reg_ack && !changes && steady && rst_n && reg_rst_n && core_low_count == 0
              && core_fall_time < raised)
            fail($sformatf("no reg_ack within 8 reg_clk cycles for register %0h", request.address));
        end while (!reg_ack && reg_rst_n && waited <= 4000);
        if (!reg_rst_n) begin
          reg_req <= 1'b0;
        end else if (waited > 4000) begin
          fail($sformatf("no reg_ack for %s of register %0h", request.write ? "write" : "read", request.address));
          reg_req <= 1'b0;
        end else begin
          read_value = reg_rdata;
          if (changes)
            register_write_done(request.address, request.data, start);
          reg_req <= 1'b0;
          waited = 0;
          if (reg_back_to_back) begin
            while (reg_ack && reg_rst_n && waited <= 4000) begin
              @(negedge reg_ack or negedge reg_rst_n or posedge reg_clk);
              waited++;
            end
            #(reg_turnaround_ns);
          end else begin
            do begin
              @(posedge reg_clk);
              waited++;
            end while (reg_ack && reg_rst_n && waited <= 4000);
          end
          if (waited > 4000)
            fail("reg_ack stuck high after the request fell");
          completed = 1'b1;
          reg_closed_time = $realtime;
        end
      end
      reg_results[reg_served] = read_value;
      reg_completions[reg_served] = completed;
      reg_served++;
    end
  end

  task automatic reg_write_value(logic [5:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    reg_access(1'b1, address, data, unused, completed);
  endtask

  task automatic reg_read_expect(logic [5:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    bit          completed;
    reg_access(1'b0, address, 32'h0, value, completed);
    if (completed && (value & mask) != (expected & mask))
      fail($sformatf("register %0h read %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic set_table_base(logic [47:0] base);
    reg_write_value(REG_TABLE_BASE_LO, {base[31:5], 5'b0});
    reg_write_value(REG_TABLE_BASE_HI, {16'b0, base[47:32]});
  endtask

  // Let the held table reads of a sector return after delay cycles, and hold no later ones
  function automatic void release_table(logic [42:0] sector, int delay);
    table_hold.delete(sector);
    for (int tag = 256; tag < 512; tag++)
      if (pend_valid[tag] && pend_sector[tag] == sector)
        pend_due[tag] = cycle + delay;
  endfunction

  task automatic wait_table_read(logic [42:0] sector, string name);
    for (int waited = 0; !table_outstanding.exists(sector); waited++) begin
      if (waited > 500) begin
        fail($sformatf("%s: no table read of sector %h", name, sector));
        return;
      end
      wait_cycles(1);
    end
  endtask

  function automatic void watch_start(logic [27:0] group);
    watch_group = group;
    watch_on = 1'b1;
    watch_returns = 0;
    watch_faults = 0;
    watch_tables.delete();
    watch_table_cycles.delete();
    watch_table_walks.delete();
  endfunction

  // Drain the fault queue and match each record to a failed check
  task automatic fault_queue_body();
    logic [31:0] status;
    logic [31:0] address_low;
    logic [31:0] address_high;
    logic [31:0] info;
    bit          completed;
    int          required = 0;
    int          optional_count = 0;
    int          count;
    int          match;
    logic [42:0] sector;
    foreach (expected_faults[i])
      if (expected_faults[i].optional)
        optional_count++;
      else
        required++;
    reg_access(1'b0, REG_FAULT_STATUS, 0, status, completed);
    count = int'(status[4:0]);
    $display("cycle %0d: fault queue holds %0d, overflow %0d, expected %0d to %0d", cycle, count, status[8], required, required + optional_count);
    if (required + optional_count <= 16) begin
      if (count < required || count > required + optional_count)
        fail($sformatf("fault queue holds %0d records, expected %0d to %0d", count, required, required + optional_count));
      if (status[8])
        fail("fault queue OVERFLOW set with room to spare");
    end else begin
      if (count != 16 && required >= 16)
        fail($sformatf("fault queue holds %0d records, expected 16", count));
      if (!status[8] && required > 16)
        fail("fault queue OVERFLOW clear after more than 16 faults");
    end
    if (fault_irq !== (ctrl_value[1] && count > 0))
      fail($sformatf("fault_irq %b with IRQ_ENABLE %b and %0d records", fault_irq, ctrl_value[1], count));
    for (int r = 0; r < count; r++) begin
      reg_access(1'b0, REG_FAULT_ADDR_LO, 0, address_low, completed);
      reg_access(1'b0, REG_FAULT_ADDR_HI, 0, address_high, completed);
      reg_access(1'b0, REG_FAULT_INFO, 0, info, completed);
      sector = {address_high[15:0], address_low[31:5]};
      match = -1;
      foreach (expected_faults[i])
        if (match < 0 && expected_faults[i].sector == sector && expected_faults[i].write == address_low[0]
            && expected_faults[i].owner == info[11:0] && entry_allowed(expected_faults[i].outcome, info[31:16]))
          match = i;
      if (match < 0)
        fail($sformatf("fault record sector %h write %b owner %h entry %h matches no failed check",
                       sector, address_low[0], info[11:0], info[31:16]));
      if (match >= 0)
        expected_faults.delete(match);
      reg_write_value(REG_FAULT_POP, 0);
    end
    reg_read_expect(REG_FAULT_STATUS, 32'h1F, 0);
    reg_read_expect(REG_FAULT_ADDR_LO, 32'hFFFF_FFFF, 0);
    if (status[8]) begin
      reg_write_value(REG_FAULT_STATUS, 32'h100);
      reg_read_expect(REG_FAULT_STATUS, 32'h11F, 0);
    end
    if (required + optional_count <= 16)
      foreach (expected_faults[i])
        if (!expected_faults[i].optional)
          fail($sformatf("failed check on sector %h owner %h, accepted in cycle %0d, left no fault record",
                         expected_faults[i].sector, expected_faults[i].owner, expected_faults[i].accept_cycle));
    expected_faults.delete();
    wait_cycles(4);
    if (fault_irq)
      fail("fault_irq high with the fault queue empty");
  endtask

  // Reset both domains, program the table base and enable the checks
  task automatic bring_up(logic [31:0] control);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    wait (cycle > 30);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(20);
    set_table_base(BASE_MAIN);
    reg_write_value(REG_CTRL, control);
  endtask

  // Write a group's table line under a base
  task automatic install_line(logic [47:0] base, logic [27:0] group, logic [255:0] line);
    table_store(table_sector_of(base, group), line, 1'b1);
  endtask

  // Cache up to sixteen groups in sets 0 to 15 with one read each
  logic [27:0] hit_groups[$];

  task automatic prime_hit_groups(int count, bit mixed);
    logic [27:0] group;
    hit_groups.delete();
    for (int i = 0; i < count; i++) begin
      group = 28'h0100 + 28'(i);
      hit_groups.push_back(group);
      install_line(BASE_MAIN, group, mixed ? mixed_line() : uniform_line(OWNER_A));
    end
    warm_hit_groups();
  endtask

  task automatic warm_hit_groups();
    logic [42:0] sector;
    foreach (hit_groups[i]) begin
      sector = make_sector(hit_groups[i], 4'h0, 11'h0);
      push_read(sector, current_entry(sector)[11:0]);
    end
    wait_idle();
  endtask

  function automatic void use_groups(logic [27:0] groups[$]);
    generator_groups = groups;
  endfunction

  // Stream reads into one uncached group and count the cycles the intake refused
  task automatic hidden_walk_trial(int latency, output longint lost, output longint starved, output longint fills);
    logic [27:0] group = fresh_group();
    longint      walks_before;
    longint      start;
    install_line(BASE_MAIN, group, uniform_line(OWNER_A));
    table_latency_override[table_sector_of(BASE_MAIN, group)] = latency;
    walks_before = table_returns;
    lost_cycles = 0;
    tag_starved_cycles = 0;
    count_lost = 1'b1;
    start = cycle;
    for (int i = 0; i < 320; i++)
      push_read(make_sector(group, 4'(i), 11'(i / 16)), OWNER_A);
    wait_script();
    count_lost = 1'b0;
    lost = lost_cycles;
    starved = tag_starved_cycles;
    wait_idle();
    fills = table_returns - walks_before;
  endtask

  // Time hits one at a time and back to back, with the DRAM data returned at the earliest
  task automatic hit_timing_trial();
    logic [42:0] sector;
    logic [11:0] owner;
    int          latency_min = data_latency_min;
    int          latency_max = data_latency_max;
    data_latency_min = 0;
    data_latency_max = 0;
    warm_hit_groups();
    timed_unsent.delete();
    timed_reads = 0;
    timed_misses = 0;
    timed_worst_pass = 0;
    timed_worst_fail = 0;
    timing_on = 1'b1;

    // Send one read at a time, every fourth failing its check
    $display("cycle %0d: 64 hits one at a time", cycle);
    for (int i = 0; i < 64; i++) begin
      sector = make_sector(hit_groups[i % 16], 4'(i / 4), 11'(i));
      owner = current_entry(sector)[11:0];
      push_read(sector, i % 4 == 3 ? owner ^ 12'h001 : owner);
      wait_idle(8);
    end

    // Send passing reads back to back
    $display("cycle %0d: 32 passing hits back to back", cycle);
    for (int i = 0; i < 32; i++) begin
      sector = make_sector(hit_groups[i % 16], 4'(i % 16), 11'(64 + i));
      push_read(sector, current_entry(sector)[11:0]);
    end
    wait_idle(8);
    timing_on = 1'b0;

    $display("cycle %0d: %0d hits timed, passing returned by C%0d (bound C%0d), failing by C%0d (bound C%0d), %0d off their bound",
             cycle, timed_reads, timed_worst_pass, HIT_PASS_CYCLES, timed_worst_fail, HIT_FAIL_CYCLES, timed_misses);
    $display("FIGURE hit_return_cycles %0d", timed_worst_pass);
    if (timed_reads != 96)
      fail($sformatf("%0d of 96 timed hits returned", timed_reads));
    if (timed_misses > 0)
      fail($sformatf("%0d of %0d hits returned off the cycle that a verdict in C5 gives", timed_misses, timed_reads));
    check_fault_queue();
    data_latency_min = latency_min;
    data_latency_max = latency_max;
  endtask

  // Runs

  // Throughput while hitting, and the longest walk the slots hide
  task automatic run_workload();
    longint accepted_start;
    longint returns_start;
    longint accepted_window;
    longint returns_window;
    longint figure;
    longint lost;
    longint starved;
    longint fills;
    int     longest = 0;
    int     longest_intake = 0;
    data_latency_min = 100;
    data_latency_max = 100;
    bring_up(32'h1);
    prime_hit_groups(16, 1'b0);
    $display("cycle %0d: all-hit stream", cycle);
    use_groups(hit_groups);
    generator_rate = 100;
    generator_write_pct = 0;
    generator_wrong_pct = 0;
    generator_on = 1'b1;
    wait_cycles(600);
    accepted_start = accepted_count;
    returns_start = returns_count;
    wait_cycles(4096);
    accepted_window = accepted_count - accepted_start;
    returns_window = returns_count - returns_start;
    figure = (accepted_window < returns_window ? accepted_window : returns_window) * 1000 / 4096;
    $display("cycle %0d: window of 4096 cycles accepted %0d, returned %0d", cycle, accepted_window, returns_window);
    $display("FIGURE hit_sectors_per_kcycle %0d", figure);
    if (figure < 1000)
      fail($sformatf("hit throughput %0d sectors per 1000 cycles, required 1000", figure));
    wait_idle();
    hit_timing_trial();

    // Allow the one cycle that each fill takes from the intake, so only slot or walk starvation counts as lost.
    // Review finding 2: a 200-cycle walk must be hidden, which newest-first replay can't do
    hidden_walk_trial(200, lost, starved, fills);
    $display("cycle %0d: walk of 200 cycles, %0d cycles lost, %0d fills", cycle, lost, fills);
    if (lost > fills)
      fail($sformatf("a 200-cycle walk cost %0d read cycles", lost - fills));

    // Review finding 9: walks of 230 to 260 cycles. The intake must hide up to 239 cycles, and the figure also
    // counts cycles in which the L2 held a read back because all 256 of its tags were outstanding.
    for (int latency = 230; latency <= 260; latency++) begin
      hidden_walk_trial(latency, lost, starved, fills);
      $display("cycle %0d: walk of %0d cycles, %0d read cycles lost, %0d of them for want of an L2 tag, %0d fills",
               cycle, latency, lost, starved, fills);
      if (lost <= fills && (latency == 230 || longest == latency - 1))
        longest = latency;
      if (lost - starved <= fills && (latency == 230 || longest_intake == latency - 1))
        longest_intake = latency;
      if (lost - starved > fills && latency <= 239)
        fail($sformatf("a walk of %0d cycles cost %0d intake cycles", latency, lost - starved - fills));
    end
    $display("cycle %0d: longest walk with no intake cycle lost %0d", cycle, longest_intake);
    $display("FIGURE longest_hidden_walk %0d", longest);
  endtask

  // Misses, merges and walks that return together
  task automatic run_misses();
    logic [27:0] groups[$];
    logic [27:0] group;
    logic [27:0] trio[3];
    longint      walks_before;
    int          cached[$];
    int          older;
    int          newer;
    bring_up(32'h1);
    prime_hit_groups(16, 1'b1);

    $display("cycle %0d: misses merging into one walk", cycle);
    group = fresh_group();
    install_line(BASE_MAIN, group, mixed_line());
    table_latency_override[table_sector_of(BASE_MAIN, group)] = 150;
    for (int i = 0; i < 40; i++)
      push_read(make_sector(group, 4'(i), 11'(i)), pick_owner(make_sector(group, 4'(i), 11'(i)), 30));
    wait_idle();

    $display("cycle %0d: misses to 24 groups", cycle);
    for (int g = 0; g < 24; g++) begin
      group = fresh_group();
      install_line(BASE_MAIN, group, mixed_line());
      groups.push_back(group);
    end
    for (int i = 0; i < 240; i++) begin
      group = groups[i % 24];
      push_read(make_sector(group, 4'(i / 24), 11'(i)), pick_owner(make_sector(group, 4'(i / 24), 11'(i)), 20));
    end
    wait_idle();

    $display("cycle %0d: four groups in each of two sets stay cached", cycle);
    groups.delete();
    for (int s = 0; s < 2; s++)
      for (int j = 0; j < 4; j++) begin
        group = 28'h0016 + 28'(s * 9) + 28'(j * 64);
        install_line(BASE_MAIN, group, uniform_line(OWNER_C));
        groups.push_back(group);
        push_read(make_sector(group, 4'(j), 11'(j)), OWNER_C);
        wait_idle();
      end
    walks_before = table_reads_issued;
    for (int round = 0; round < 3; round++)
      foreach (groups[g])
        push_read(make_sector(groups[g], 4'(round), 11'(g)), OWNER_C);
    wait_idle();
    if (table_reads_issued != walks_before)
      fail($sformatf("%0d table reads for groups that fit their sets", table_reads_issued - walks_before));

    // Review finding 5: three walks return in consecutive cycles while each has parked reads
    $display("cycle %0d: three walks returning together", cycle);
    for (int t = 0; t < 3; t++) begin
      trio[t] = 28'h1000 + 28'(t * 3);
      install_line(BASE_MAIN, trio[t], uniform_line(t == 0 ? OWNER_B : t == 1 ? OWNER_C : OWNER_D));
      table_latency_override[table_sector_of(BASE_MAIN, trio[t])] = 200;
    end
    // Four more groups share the third group's set, so its line is evicted before a buffer frees
    groups.delete();
    for (int e = 1; e <= 4; e++) begin
      group = trio[2] + 28'(e * 64);
      groups.push_back(group);
      install_line(BASE_MAIN, group, uniform_line(OWNER_A));
      table_latency_override[table_sector_of(BASE_MAIN, group)] = 200;
    end
    table_batch = 7;
    longest_table_return_run = 0;
    for (int t = 0; t < 3; t++)
      push_read(make_sector(trio[t], 4'h0, 11'h0), OWNER_B);
    foreach (groups[e])
      push_read(make_sector(groups[e], 4'h0, 11'h0), OWNER_A);
    for (int i = 0; i < 240; i++) begin
      group = trio[i % 3];
      push_read(make_sector(group, 4'(i / 3), 11'(i)), i % 5 == 0 ? OWNER_A : (i % 3 == 0 ? OWNER_B : i % 3 == 1 ? OWNER_C : OWNER_D));
    end
    wait_idle();
    table_batch = 0;
    if (longest_table_return_run < 3)
      fail($sformatf("table reads returned at most %0d in consecutive cycles", longest_table_return_run));

    // Without evictions the third walk must read its line back from the cache and not from the table again
    $display("cycle %0d: three walks returning together with no eviction", cycle);
    for (int t = 0; t < 3; t++) begin
      trio[t] = 28'h3028 + 28'(t * 2);
      install_line(BASE_MAIN, trio[t], uniform_line(t == 0 ? OWNER_B : t == 1 ? OWNER_C : OWNER_D));
      table_latency_override[table_sector_of(BASE_MAIN, trio[t])] = 150;
    end
    table_batch = 3;
    longest_table_return_run = 0;
    walks_before = table_reads_issued;
    for (int i = 0; i < 240; i++) begin
      group = trio[i % 3];
      push_read(make_sector(group, 4'(i / 3), 11'(i)), i % 7 == 0 ? OWNER_A : (i % 3 == 0 ? OWNER_B : i % 3 == 1 ? OWNER_C : OWNER_D));
    end
    wait_idle();
    table_batch = 0;
    if (longest_table_return_run < 3)
      fail($sformatf("table reads returned at most %0d in consecutive cycles", longest_table_return_run));
    if (table_reads_issued - walks_before != 3)
      fail($sformatf("%0d table reads for three groups that stayed cached", table_reads_issued - walks_before));

    // Flush with a CTRL write, fill every set from empty, then evict one line of every set a round. A 4-way
    // pseudo-LRU never evicts either of the two lines of its set used most recently, so reading those two
    // again must make no table read.
    $display("cycle %0d: evictions keep the two most recently used lines of every set", cycle);
    table_latency_min = 20;
    table_latency_max = 40;
    data_latency_max = 40;
    reg_write_value(REG_CTRL, 32'h1);
    cached.delete();
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 64; s++) begin
        group = 28'h4000 + 28'(s) + 28'(k * 64);
        install_line(BASE_MAIN, group, uniform_line(OWNER_C));
        push_read(make_sector(group, 4'h0, 11'(s)), OWNER_C);
      end
      cached.push_back(k);
      wait_idle();
    end
    for (int round = 0; round < 16; round++) begin
      // Use two cached lines in each set, older first
      older = cached[random_below(cached.size())];
      do
        newer = cached[random_below(cached.size())];
      while (newer == older);
      for (int pass = 0; pass < 2; pass++)
        for (int s = 0; s < 64; s++)
          push_read(make_sector(28'h4000 + 28'(s) + 28'((pass == 0 ? older : newer) * 64), 4'(round), 11'(s)), OWNER_C);
      wait_idle(16);
      wait_cycles(random_below(8));

      // Fill a new group into every set
      for (int s = 0; s < 64; s++) begin
        group = 28'h4000 + 28'(s) + 28'((4 + round) * 64);
        install_line(BASE_MAIN, group, uniform_line(OWNER_C));
        push_read(make_sector(group, 4'(round), 11'(s)), OWNER_C);
      end
      wait_idle(16);

      // Read the two lines again
      walks_before = table_reads_issued;
      for (int pass = 0; pass < 2; pass++)
        for (int s = 0; s < 64; s++)
          push_read(make_sector(28'h4000 + 28'(s) + 28'((pass == 0 ? older : newer) * 64), 4'(round + 1), 11'(s)), OWNER_C);
      wait_idle(16);
      if (table_reads_issued != walks_before)
        fail($sformatf("round %0d: %0d table reads for the two most recently used lines of the sets", round,
                       table_reads_issued - walks_before));
      cached.delete();
      cached.push_back(older);
      cached.push_back(newer);
      cached.push_back(4 + round);
    end
    data_latency_max = 120;

    // Set conflicts: eight groups in each of two sets, evicting while lookups are in flight
    $display("cycle %0d: random misses with set conflicts", cycle);
    groups.delete();
    for (int s = 0; s < 2; s++)
      for (int j = 1; j <= 8; j++) begin
        group = 28'h0020 + 28'(s) + 28'(j * 64);
        install_line(BASE_MAIN, group, mixed_line());
        groups.push_back(group);
      end
    foreach (hit_groups[i])
      if (i < 4)
        groups.push_back(hit_groups[i]);
    use_groups(groups);
    table_latency_min = 20;
    table_latency_max = 300;
    generator_rate = 90;
    generator_write_pct = 0;
    generator_wrong_pct = 15;
    generator_index_span = 64;
    generator_fresh_every = 37;
    generator_on = 1'b1;
    wait_cycles(4000);
    wait_idle();
    generator_fresh_every = 0;
    check_fault_queue();
  endtask

  // Writes, read-after-write and per-sector order
  task automatic run_writes();
    logic [27:0] group;
    logic [42:0] sector;
    logic [255:0] data;
    longint fills_before;
    int     parked_writes;
    bring_up(32'h1);
    prime_hit_groups(8, 1'b1);

    $display("cycle %0d: read after write on one sector", cycle);
    sector = make_sector(hit_groups[0], 4'h1, 11'h5);
    for (int i = 0; i < 6; i++) begin
      push_write(sector, current_entry(sector)[11:0], random_line());
      push_read(sector, current_entry(sector)[11:0]);
      push_write(sector, current_entry(sector)[11:0], random_line());
      push_write(sector, current_entry(sector)[11:0], random_line());
      push_read(sector, current_entry(sector)[11:0]);
    end
    wait_idle();

    $display("cycle %0d: read after a write that misses", cycle);
    group = fresh_group();
    install_line(BASE_MAIN, group, uniform_line(OWNER_C));
    table_latency_override[table_sector_of(BASE_MAIN, group)] = 120;
    sector = make_sector(group, 4'h2, 11'h7);
    push_write(sector, OWNER_C, random_line());
    push_read(sector, OWNER_C);
    push_write(sector, OWNER_C, random_line());
    push_write(sector, OWNER_A, random_line());
    push_read(sector, OWNER_C);
    wait_idle();

    $display("cycle %0d: reads of twelve sectors with writes held on one walk", cycle);
    group = fresh_group();
    install_line(BASE_MAIN, group, uniform_line(OWNER_B));
    table_latency_override[table_sector_of(BASE_MAIN, group)] = 150;
    for (int i = 0; i < 12; i++)
      push_write(make_sector(group, 4'(i), 11'(i * 3)), OWNER_B, random_line());
    for (int i = 11; i >= 0; i--)
      push_read(make_sector(group, 4'(i), 11'(i * 3)), OWNER_B);
    wait_idle();

    // The read reaches the head of the intake long before the walk returns, so it must wait there for exactly
    // the write to its sector. Every held-write entry is tried once.
    $display("cycle %0d: a read behind each of 32 writes held on one walk", cycle);
    for (int target = 0; target < 32; target++) begin
      group = fresh_group();
      install_line(BASE_MAIN, group, uniform_line(OWNER_B));
      table_latency_override[table_sector_of(BASE_MAIN, group)] = 100;
      for (int i = 0; i < 32; i++)
        push_write(make_sector(group, 4'(i), 11'(i + 5)), OWNER_B, random_line());
      push_read(make_sector(group, 4'(target), 11'(target + 5)), OWNER_B);
      wait_idle(16);
    end

    // Review finding 3: one write miss amid hitting writes and reads
    $display("cycle %0d: one write miss amid hitting traffic", cycle);
    group = fresh_group();
    install_line(BASE_MAIN, group, uniform_line(OWNER_D));
    table_latency_override[table_sector_of(BASE_MAIN, group)] = 200;
    fills_before = table_returns;
    lost_cycles = 0;
    count_lost = 1'b1;
    push_write(make_sector(group, 4'h0, 11'h0), OWNER_D, random_line());
    parked_writes = 1;
    for (int i = 0; i < 300; i++) begin
      if (i % 40 == 20) begin
        if (table_returns == fills_before)
          parked_writes++;
        push_write(make_sector(group, 4'h0, 11'h0), OWNER_D, random_line());
      end
      sector = make_sector(hit_groups[i % 8], i % 2 == 0 ? 4'(i % 8) : 4'(8 + i % 8), 11'(i));
      if (i % 2 == 0)
        push_write(sector, current_entry(sector)[11:0], random_line());
      else
        push_read(sector, pick_owner(sector, 10));
      // Leave the DRAM port room for the table read and the released writes, which may stop the intake
      if (i % 8 == 7) begin
        wait_script();
        wait_cycles(2);
      end
    end
    wait_script();
    count_lost = 1'b0;
    wait_idle();
    // Allow the install cycle of each fill, and one cycle for each write parked on the walk. The
    // parked writes are released together after the fill and take DRAM request queue entries ahead
    // of the stream, and the intake issues a read only while two entries are free.
    $display("cycle %0d: %0d cycles lost, %0d fills, %0d writes parked", cycle, lost_cycles,
             table_returns - fills_before, parked_writes);
    if (lost_cycles > table_returns - fills_before + parked_writes)
      fail($sformatf("a write miss cost hitting traffic %0d intake cycles",
                     lost_cycles - (table_returns - fills_before + parked_writes)));

    $display("cycle %0d: random writes and reads on few sectors", cycle);
    use_groups(hit_groups);
    generator_rate = 80;
    generator_write_pct = 50;
    generator_wrong_pct = 10;
    generator_index_span = 2;
    generator_fresh_every = 29;
    table_latency_min = 30;
    table_latency_max = 250;
    generator_on = 1'b1;
    wait_cycles(3000);
    wait_idle();
    generator_fresh_every = 0;
    check_fault_queue();
  endtask

  // Fault records, overflow, pops and fault_irq
  task automatic run_faults();
    logic [42:0] sector;
    logic [11:0] owner;
    logic [27:0] group;
    bring_up(32'h3);
    prime_hit_groups(8, 1'b1);

    $display("cycle %0d: register map", cycle);
    reg_read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3);
    reg_read_expect(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, {BASE_MAIN[31:5], 5'b0});
    reg_read_expect(REG_TABLE_BASE_HI, 32'hFFFF_FFFF, {16'b0, BASE_MAIN[47:32]});
    reg_read_expect(REG_INVALIDATE, 32'hFFFF_FFFF, 0);
    reg_read_expect(REG_FAULT_POP, 32'hFFFF_FFFF, 0);
    reg_read_expect(REG_FAULT_STATUS, 32'hFFFF_FFFF, 0);
    reg_write_value(REG_FAULT_ADDR_LO, 32'hFFFF_FFFF);
    reg_write_value(REG_FAULT_INFO, 32'hFFFF_FFFF);
    reg_read_expect(REG_FAULT_ADDR_LO, 32'hFFFF_FFFF, 0);
    reg_read_expect(REG_FAULT_INFO, 32'hFFFF_FFFF, 0);
    reg_read_expect(6'h09, 32'hFFFF_FFFF, 0);
    reg_read_expect(6'h3F, 32'hFFFF_FFFF, 0);
    reg_write_value(6'h3E, 32'hFFFF_FFFF);
    reg_write_value(REG_FAULT_POP, 0);
    reg_read_expect(REG_FAULT_STATUS, 32'hFFFF_FFFF, 0);
    reg_read_expect(REG_FAULT_ADDR_LO, 32'hFFFF_FFFF, 0);

    $display("cycle %0d: eight failing checks in order", cycle);
    for (int i = 0; i < 8; i++) begin
      sector = make_sector(hit_groups[i], 4'(i), 11'(i));
      owner = current_entry(sector)[11:0] ^ 12'h001;
      if (i % 3 == 2)
        push_write(sector, owner, random_line());
      else
        push_read(sector, owner);
    end
    wait_idle();
    wait_cycles(8);
    if (!fault_irq)
      fail("fault_irq low with faults queued and IRQ_ENABLE set");
    check_fault_queue();

    $display("cycle %0d: fault queue overflow", cycle);
    for (int i = 0; i < 21; i++) begin
      sector = make_sector(hit_groups[i % 8], 4'(i), 11'(i));
      owner = current_entry(sector)[11:0] ^ 12'h800;
      if (i % 4 == 1)
        push_write(sector, owner, random_line());
      else
        push_read(sector, owner);
    end
    wait_idle();
    check_fault_queue();

    $display("cycle %0d: fault_irq follows IRQ_ENABLE", cycle);
    reg_write_value(REG_CTRL, 32'h1);
    sector = make_sector(hit_groups[1], 4'h3, 11'h3);
    push_read(sector, current_entry(sector)[11:0] ^ 12'h010);
    wait_idle();
    wait_cycles(8);
    if (fault_irq)
      fail("fault_irq high with IRQ_ENABLE clear");
    reg_write_value(REG_CTRL, 32'h3);
    wait_cycles(4);
    if (!fault_irq)
      fail("fault_irq low after IRQ_ENABLE set with a fault queued");
    check_fault_queue();

    $display("cycle %0d: valid bit and reserved bits", cycle);
    group = fresh_group();
    install_line(BASE_MAIN, group, {16{1'b0, 3'b111, OWNER_B}});
    table_latency_override[table_sector_of(BASE_MAIN, group)] = 40;
    for (int i = 0; i < 6; i++)
      push_read(make_sector(group, 4'(i), 11'(i)), OWNER_B);
    wait_idle();
    check_fault_queue();

    // Two verdicts a cycle: replays of a walk and failing hits together
    $display("cycle %0d: faults from replay and lookup together", cycle);
    group = fresh_group();
    install_line(BASE_MAIN, group, uniform_line(OWNER_C));
    table_latency_override[table_sector_of(BASE_MAIN, group)] = 60;
    for (int i = 0; i < 5; i++)
      push_read(make_sector(group, 4'(i), 11'(i)), OWNER_A);
    wait_cycles(55);
    for (int i = 0; i < 11; i++) begin
      sector = make_sector(hit_groups[i % 8], 4'(i), 11'(i + 9));
      push_read(sector, current_entry(sector)[11:0] ^ 12'h100);
    end
    wait_idle();
    check_fault_queue();

    $display("cycle %0d: random failing traffic", cycle);
    use_groups(hit_groups);
    generator_rate = 60;
    generator_write_pct = 30;
    generator_wrong_pct = 30;
    generator_index_span = 16;
    generator_fresh_every = 50;
    generator_on = 1'b1;
    wait_cycles(1500);
    wait_idle();
    generator_fresh_every = 0;
    check_fault_queue();
  endtask

  localparam logic [47:0] BASE_OLD = 48'h00A1_4000_0000;
  localparam logic [47:0] BASE_NEW = 48'h00B2_6000_0000;

  task automatic restart_with_base(logic [47:0] base);
    reg_write_value(REG_CTRL, 32'h0);
    set_table_base(base);
    reg_write_value(REG_CTRL, 32'h1);
  endtask

  // A walk that turned stale returns while both line buffers replay, with TABLE_BASE half written. Its read
  // must pass, as it does under every configuration that existed: ENABLE with the old base, ENABLE 0, and
  // ENABLE with the new base.
  task automatic stale_walk_half_base(int late);
    string        name = "config: stale walk reissue under half-updated base";
    logic [47:0]  half_base = {BASE_OLD[47:32], BASE_NEW[31:0]};
    logic [27:0]  busy[2];
    logic [27:0]  group;
    logic [42:0]  old_sector;
    logic [42:0]  half_sector;
    logic [31:0]  status;
    bit           completed;
    int           half_reads = 0;
    restart_with_base(BASE_OLD);

    // Give owner A the granule under both bases, and owner B under the mixed one
    group = fresh_group();
    old_sector = table_sector_of(BASE_OLD, group);
    half_sector = table_sector_of(half_base, group);
    install_line(BASE_OLD, group, uniform_line(OWNER_A));
    install_line(BASE_NEW, group, uniform_line(OWNER_A));
    install_line(half_base, group, uniform_line(OWNER_B));
    for (int b = 0; b < 2; b++) begin
      busy[b] = fresh_group();
      install_line(BASE_OLD, busy[b], uniform_line(b == 0 ? OWNER_C : OWNER_D));
      table_hold[table_sector_of(BASE_OLD, busy[b])] = 1'b1;
    end
    table_hold[old_sector] = 1'b1;
    table_hold[half_sector] = 1'b1;
    watch_start(group);
    watch_tables[half_sector] = 1'b1;

    // Park 40 reads on each of two walks, then miss on the group
    for (int i = 0; i < 80; i++)
      push_read(make_sector(busy[i % 2], 4'(i / 2), 11'(i)), i % 2 == 0 ? OWNER_C : OWNER_D);
    push_read(make_sector(group, 4'h3, 11'h3), OWNER_A);
    wait_script();
    wait_table_read(table_sector_of(BASE_OLD, busy[0]), name);
    wait_table_read(table_sector_of(BASE_OLD, busy[1]), name);
    wait_table_read(old_sector, name);

    // Clear ENABLE and write the low half of the base
    reg_write_value(REG_CTRL, 32'h0);
    reg_write_value(REG_TABLE_BASE_LO, {BASE_NEW[31:5], 5'b0});

    // Fill both line buffers, then return the group's line
    release_table(table_sector_of(BASE_OLD, busy[0]), 0);
    release_table(table_sector_of(BASE_OLD, busy[1]), 0);
    release_table(old_sector, 3);
    wait_cycles(30);

    // Finish the base and enable, then return any read of the mixed base late
    reg_write_value(REG_TABLE_BASE_HI, {16'b0, BASE_NEW[47:32]});
    reg_write_value(REG_CTRL, 32'h1);
    wait_cycles(late);
    release_table(half_sector, 0);
    wait_idle(16);
    watch_on = 1'b0;
    half_reads = watch_table_cycles.size();

    reg_access(1'b0, REG_FAULT_STATUS, 0, status, completed);
    $display("cycle %0d: %s, released %0d cycles after ENABLE: %0d table reads at the mixed base, fault %0d, %0d fault records",
             cycle, name, late, half_reads, watch_faults, status[4:0]);
    if (watch_returns != 1)
      fail($sformatf("%s: %0d returns for the read of group %h", name, watch_returns, group));
    if (watch_faults != 0)
      fail($sformatf("%s: read of group %h returned a fault", name, group));
    if (status[4:0] != 0)
      fail($sformatf("%s: %0d fault records", name, status[4:0]));
    check_fault_queue();
  endtask

  // Every walk turns stale while its table read is out. One walk's line returns while two long lists replay
  // in both line buffers, and it may read the table once more, but no further, before its read returns.
  task automatic stale_walk_reread();
    string        name = "config: stale walk reads its table at most once more";
    logic [27:0]  busy[2];
    logic [27:0]  group;
    logic [42:0]  sector;
    logic [3:0]   walk;
    int           reads = 0;
    string        times = "";

    group = fresh_group();
    sector = table_sector_of(BASE_MAIN, group);
    install_line(BASE_MAIN, group, uniform_line(OWNER_A));
    table_hold[sector] = 1'b1;
    table_latency_override[sector] = 12;
    for (int b = 0; b < 2; b++) begin
      busy[b] = fresh_group();
      install_line(BASE_MAIN, busy[b], uniform_line(b == 0 ? OWNER_C : OWNER_D));
      table_hold[table_sector_of(BASE_MAIN, busy[b])] = 1'b1;
      table_latency_override[table_sector_of(BASE_MAIN, busy[b])] = 65;
    end
    watch_start(group);
    watch_tables[sector] = 1'b1;

    // Miss on three groups together, and park 40 reads on each of two of them
    push_read(make_sector(busy[0], 4'h0, 11'h0), OWNER_C);
    push_read(make_sector(busy[1], 4'h0, 11'h0), OWNER_D);
    push_read(make_sector(group, 4'h5, 11'h5), OWNER_A);
    for (int i = 2; i < 80; i++)
      push_read(make_sector(busy[i % 2], 4'(i / 2), 11'(i)), i % 2 == 0 ? OWNER_C : OWNER_D);
    wait_script();
    wait_table_read(table_sector_of(BASE_MAIN, busy[0]), name);
    wait_table_read(table_sector_of(BASE_MAIN, busy[1]), name);
    wait_table_read(sector, name);

    // Write CTRL with its own value, then keep reading the two busy groups
    reg_write_value(REG_CTRL, 32'h1);
    for (int i = 0; i < 40; i++)
      push_read(make_sector(busy[i % 2], 4'(i / 2), 11'(100 + i)), i % 2 == 0 ? OWNER_C : OWNER_D);
    release_table(table_sector_of(BASE_MAIN, busy[0]), 0);
    release_table(table_sector_of(BASE_MAIN, busy[1]), 0);
    release_table(sector, 3);
    for (int waited = 0; watch_returns == 0 && waited < 3000; waited++)
      wait_cycles(1);
    wait_idle(16);

    // Count the stale walk's table reads up to its read's return
    walk = watch_table_walks.size() > 0 ? watch_table_walks[0] : 4'h0;
    foreach (watch_table_cycles[i])
      if (watch_table_walks[i] == walk && watch_table_cycles[i] <= watch_return_cycle) begin
        reads++;
        times = {times, $sformatf(" +%0d", watch_table_cycles[i] - watch_table_cycles[0])};
      end
    $display("cycle %0d: %s: %0d table reads of group %h by walk %0d before its read returned (%s )", cycle, name, reads,
             group, walk, times);
    if (watch_returns != 1)
      fail($sformatf("%s: %0d returns for the read of group %h", name, watch_returns, group));
    if (reads > 2)
      fail($sformatf("%s: %0d table reads of group %h by one walk (%s )", name, reads, group, times));

    // Read the group again after its parked read
    for (int i = 0; i < 4; i++)
      push_read(make_sector(group, 4'(i), 11'(i)), OWNER_A);
    wait_idle(16);
    watch_on = 1'b0;
    table_latency_override.delete(sector);
  endtask

  // A walk allocated in the cycle in which an INVALIDATE of another set takes effect must still install its
  // line, so later reads of its group hit. The read is offered from 2 clk cycles before reg_req rises to 15
  // after, and the table latency is swept too, to meet that cycle.
  task automatic walk_beside_invalidate();
    string        name = "config: walk allocated beside an INVALIDATE of another set";
    logic [27:0]  group;
    logic [27:0]  other;
    logic [42:0]  sector;
    int           latency;
    int           failures = 0;
    string        first_failure = "";
    data_latency_min = 10;
    data_latency_max = 20;
    for (int offset = 0; offset < 18; offset++)
      for (int k = 0; k < 3; k++) begin
        latency = 2 + (offset * 5 + k * 10) % 29;
        group = fresh_group();
        other = {group[27:6] + 22'd1, group[5:0] ^ 6'h20};
        sector = table_sector_of(BASE_MAIN, group);
        install_line(BASE_MAIN, group, uniform_line(OWNER_B));
        table_latency_override[sector] = latency;
        watch_start(group);
        watch_tables[sector] = 1'b1;

        // Miss on the group while the INVALIDATE is applied. The driver raises reg_req on the next reg_clk edge.
        @(negedge reg_clk);
        fork
          reg_write_value(REG_INVALIDATE, {4'b0, other});
          begin
            wait_cycles(offset);
            push_read(make_sector(group, 4'h0, 11'h0), OWNER_B);
          end
        join
        wait_idle(8);

        // Read the group again, which must hit
        for (int i = 1; i <= 3; i++)
          push_read(make_sector(group, 4'(i), 11'(i)), OWNER_B);
        wait_idle(8);
        watch_on = 1'b0;
        table_latency_override.delete(sector);
        if (watch_table_cycles.size() != 1) begin
          failures++;
          if (failures == 1)
            first_failure = $sformatf("read offered %0d cycles after the write, table latency %0d", offset, latency);
          $display("cycle %0d: %s: %0d table reads of group %h, read offered %0d cycles after the write, table latency %0d",
                   cycle, name, watch_table_cycles.size(), group, offset, latency);
        end
      end
    $display("cycle %0d: %s: 54 trials, %0d with more than one table read", cycle, name, failures);
    if (failures > 0)
      fail($sformatf("%s: %0d of 54 walks installed nothing, first with %s", name, failures, first_failure));
    data_latency_min = 20;
    data_latency_max = 120;
  endtask

  // Clear ENABLE while a walk's table read is out, for a read whose entry names another owner. The verdict
  // is made under ENABLE 0 and must pass with no fault record. With reissue set, the line returns while both
  // line buffers replay, so the stale walk reads the table again under ENABLE 0. That read is held until
  // ENABLE is set again, and its verdict must still pass.
  task automatic replay_after_disable(bit reissue);
    string       name = reissue ? "config: replayed verdict on a table read issued under ENABLE 0"
                                : "config: replayed verdict after ENABLE cleared";
    logic [27:0] busy[2];
    logic [27:0] group;
    logic [42:0] sector;
    logic [31:0] status;
    bit          completed;
    int          reads;

    // Give the group to owner B and hold its table read
    group = fresh_group();
    sector = table_sector_of(BASE_MAIN, group);
    install_line(BASE_MAIN, group, uniform_line(OWNER_B));
    table_hold[sector] = 1'b1;
    watch_start(group);
    watch_tables[sector] = 1'b1;

    // Park 40 reads on each of two held walks
    if (reissue) begin
      for (int b = 0; b < 2; b++) begin
        busy[b] = fresh_group();
        install_line(BASE_MAIN, busy[b], uniform_line(b == 0 ? OWNER_C : OWNER_D));
        table_hold[table_sector_of(BASE_MAIN, busy[b])] = 1'b1;
      end
      for (int i = 0; i < 80; i++)
        push_read(make_sector(busy[i % 2], 4'(i / 2), 11'(i)), i % 2 == 0 ? OWNER_C : OWNER_D);
    end

    // Miss on the group as owner A, then clear ENABLE
    push_read(make_sector(group, 4'h6, 11'h6), OWNER_A);
    wait_script();
    wait_table_read(sector, name);
    if (reissue) begin
      wait_table_read(table_sector_of(BASE_MAIN, busy[0]), name);
      wait_table_read(table_sector_of(BASE_MAIN, busy[1]), name);
    end
    reg_write_value(REG_CTRL, 32'h0);

    if (!reissue) begin
      release_table(sector, 3);
    end else begin
      // Fill both line buffers, return the line, and hold the next table read of the group
      release_table(table_sector_of(BASE_MAIN, busy[0]), 0);
      release_table(table_sector_of(BASE_MAIN, busy[1]), 0);
      release_table(sector, 3);
      table_hold[sector] = 1'b1;
      for (int waited = 0; watch_table_cycles.size() < 2 && watch_returns == 0 && waited < 2000; waited++)
        wait_cycles(1);

      // Set ENABLE, then return the second read
      reg_write_value(REG_CTRL, 32'h1);
      release_table(sector, 0);
    end
    wait_idle(16);
    watch_on = 1'b0;
    reads = watch_table_cycles.size();

    reg_access(1'b0, REG_FAULT_STATUS, 0, status, completed);
    $display("cycle %0d: %s: %0d table reads of group %h, %0d returns, fault %0d, %0d fault records",
             cycle, name, reads, group, watch_returns, watch_faults, status[4:0]);
    if (watch_returns != 1)
      fail($sformatf("%s: %0d returns for the read of group %h", name, watch_returns, group));
    if (watch_faults != 0)
      fail($sformatf("%s: read of group %h returned a fault", name, group));
    if (status[4:0] != 0)
      fail($sformatf("%s: %0d fault records", name, status[4:0]));
    check_fault_queue();
    if (!reissue)
      reg_write_value(REG_CTRL, 32'h1);
  endtask

  // Invalidation, TABLE_BASE and ENABLE writes with walks in flight
  task automatic run_config();
    logic [27:0] stable[$];
    logic [27:0] volatile[$];
    logic [27:0] old_groups[4];
    logic [27:0] fill_groups[4];
    logic [27:0] group;
    logic [42:0] sector;
    logic [255:0] line;
    bring_up(32'h1);

    // Review finding 1: flush, then fills into the flushed set with a request to the flushed group in every cycle
    $display("cycle %0d: flush then fill with requests to the flushed groups", cycle);
    for (int w = 0; w < 4; w++) begin
      old_groups[w] = 28'h0105 + 28'(w * 64);
      fill_groups[w] = 28'h0105 + 28'((w + 4) * 64);
      install_line(BASE_MAIN, old_groups[w], uniform_line(OWNER_A));
      install_line(BASE_MAIN, fill_groups[w], uniform_line(OWNER_C));
      table_latency_override[table_sector_of(BASE_MAIN, fill_groups[w])] = 100;
      push_read(make_sector(old_groups[w], 4'h0, 11'h0), OWNER_A);
    end
    wait_idle();
    for (int w = 0; w < 4; w++) begin
      install_line(BASE_MAIN, old_groups[w], uniform_line(OWNER_B));
      table_latency_override[table_sector_of(BASE_MAIN, old_groups[w])] = 700;
    end
    reg_write_value(REG_CTRL, 32'h1);
    fork
      for (int w = 0; w < 4; w++) begin
        push_read(make_sector(fill_groups[w], 4'h0, 11'h0), OWNER_C);
        wait_cycles(60);
      end
      begin
        wait_cycles(70);
        for (int i = 0; i < 220; i++) begin
          push_read(make_sector(old_groups[i % 4], 4'(i), 11'(i)), OWNER_A);
          wait_cycles(1);
        end
      end
    join
    wait_idle();

    // Groups that keep their owners under both bases, and groups that change
    for (int i = 0; i < 8; i++) begin
      group = 28'h0140 + 28'(i);
      stable.push_back(group);
      line = uniform_line(OWNER_A);
      install_line(BASE_MAIN, group, line);
      install_line(BASE_ALT, group, line);
    end
    for (int i = 0; i < 8; i++) begin
      group = 28'h0150 + 28'(i);
      volatile.push_back(group);
      read_only_group[group] = 1'b1;
      install_line(BASE_MAIN, group, uniform_line(OWNER_B));
      install_line(BASE_ALT, group, uniform_line(OWNER_C));
    end

    // Review finding 6: a miss after an invalidation must not join the stale walk
    $display("cycle %0d: invalidation with a walk in flight", cycle);
    group = volatile[0];
    table_latency_override[table_sector_of(BASE_MAIN, group)] = 300;
    push_read(make_sector(group, 4'h1, 11'h1), OWNER_B);
    wait_cycles(20);
    install_line(BASE_MAIN, group, uniform_line(OWNER_D));
    reg_write_value(REG_INVALIDATE, {4'b0, group});
    for (int i = 0; i < 40; i++)
      push_read(make_sector(group, 4'(i), 11'(i)), i % 2 == 0 ? OWNER_B : OWNER_D);
    wait_idle();

    $display("cycle %0d: TABLE_BASE write with a walk in flight", cycle);
    group = volatile[1];
    table_latency_override[table_sector_of(BASE_MAIN, group)] = 300;
    push_read(make_sector(group, 4'h1, 11'h1), OWNER_B);
    wait_cycles(20);
    set_table_base(BASE_ALT);
    for (int i = 0; i < 40; i++)
      push_read(make_sector(group, 4'(i), 11'(i)), i % 2 == 0 ? OWNER_B : OWNER_C);
    wait_idle();

    $display("cycle %0d: ENABLE write with a walk in flight", cycle);
    group = volatile[2];
    reg_write_value(REG_CTRL, 32'h0);
    forbid_walks = 1'b1;
    for (int i = 0; i < 10; i++)
      push_read(make_sector(group, 4'(i), 11'(i)), OWNER_D);
    wait_idle();
    forbid_walks = 1'b0;
    table_latency_override[table_sector_of(BASE_ALT, group)] = 300;
    reg_write_value(REG_CTRL, 32'h1);
    push_read(make_sector(group, 4'h1, 11'h1), OWNER_C);
    wait_cycles(20);
    reg_write_value(REG_CTRL, 32'h0);
    reg_write_value(REG_CTRL, 32'h1);
    for (int i = 0; i < 20; i++)
      push_read(make_sector(group, 4'(i), 11'(i)), i % 2 == 0 ? OWNER_D : OWNER_C);
    wait_idle();
    check_fault_queue();

    $display("cycle %0d: random traffic with configuration changes", cycle);
    use_groups(stable);
    foreach (volatile[i])
      generator_groups.push_back(volatile[i]);
    generator_rate = 85;
    generator_write_pct = 30;
    generator_wrong_pct = 20;
    generator_index_span = 8;
    table_latency_min = 40;
    table_latency_max = 250;
    generator_on = 1'b1;
    for (int step = 0; step < 16; step++) begin
      wait_cycles(random_between(60, 200));
      case (random_below(5))
        0, 1: begin
          group = volatile[random_below(8)];
          install_line(current_config.base == base_sector(BASE_MAIN) ? BASE_MAIN : BASE_ALT, group, mixed_line());
          reg_write_value(REG_INVALIDATE, {4'b0, group});
        end
        2: set_table_base(current_config.base == base_sector(BASE_MAIN) ? BASE_ALT : BASE_MAIN);
        3: begin
          reg_write_value(REG_CTRL, 32'h0);
          wait_cycles(random_between(5, 60));
          reg_write_value(REG_CTRL, 32'h1);
        end
        default: reg_write_value(REG_INVALIDATE, {4'b0, stable[random_below(8)]});
      endcase
    end
    wait_idle();
    check_fault_queue();
    read_only_group.delete();

    $display("cycle %0d: config: stale walk reissue under half-updated base", cycle);
    table_latency_min = 60;
    table_latency_max = 120;
    stale_walk_half_base(2);
    stale_walk_half_base(40);
    stale_walk_half_base(150);
    restart_with_base(BASE_MAIN);

    $display("cycle %0d: config: stale walk reads its table at most once more", cycle);
    stale_walk_reread();
    check_fault_queue();

    $display("cycle %0d: config: walk allocated beside an INVALIDATE of another set", cycle);
    walk_beside_invalidate();
    check_fault_queue();

    $display("cycle %0d: config: replayed verdict after ENABLE cleared", cycle);
    replay_after_disable(1'b0);
    replay_after_disable(1'b1);
  endtask

  // Offer one read for each of the 256 L2 tags. Nothing frees a slot before the deadline, so all 256 must
  // reach the DRAM request port by then, one in each of the 256 slots.
  task automatic fill_every_slot(int deadline);
    logic [42:0] sector;
    longint      returns_before = returns_count;
    int          unsent;
    for (int i = 0; i < 256; i++) begin
      sector = make_sector(hit_groups[i % 16], 4'(2 + i / 128), 11'(i));
      push_read(sector, current_entry(sector)[11:0]);
    end
    for (int waited = 0; waited < deadline && (script.size() > 0 || offered || read_order.size() > 0); waited++)
      wait_cycles(1);
    unsent = script.size() + int'(offered) + read_order.size();
    $display("cycle %0d: %0d of 256 reads sent to DRAM, %0d returned", cycle, 256 - unsent, returns_count - returns_before);
    if (unsent > 0)
      fail($sformatf("only %0d of 256 reads reached DRAM with every slot needed", 256 - unsent));
  endtask

  // Stream hits into one cached group for 3,000 cycles with a few credits circulating, each returned in the
  // cycle of its return. A read ready to return must not wait for the stream to end.
  task automatic credit_stream_trial(int circulating, int fail_every);
    string       name = "credits: staged return behind a read stream";
    logic [27:0] group = hit_groups[0];
    logic [42:0] sector;
    logic [11:0] owner;
    int          count = 0;

    // Spend every credit that the block holds
    credit_hold = 1'b1;
    while (credits_held > 0) begin
      for (int i = 0; i < credits_held; i++) begin
        sector = make_sector(group, 4'h0, 11'(i));
        push_read(sector, current_entry(sector)[11:0]);
      end
      wait_idle(8);
    end

    // Send the circulating credits, then echo each return
    credit_cap = circulating;
    credit_hold = 1'b0;
    while (credits_held < circulating)
      wait_cycles(1);
    credit_hold = 1'b1;
    wait_cycles(2);
    credit_echo = 1'b1;

    // Offer a read in every cycle, with every fail_every-th read failing its check
    stream_longest = 0;
    stream_most_overtaken = 0;
    stream_on = 1'b1;
    for (int c = 0; c < 3000; c++) begin
      if (script.size() < 2) begin
        sector = make_sector(group, 4'h0, 11'(count));
        owner = current_entry(sector)[11:0];
        push_read(sector, count % fail_every == fail_every - 1 ? owner ^ 12'h001 : owner);
        count++;
      end
      wait_cycles(1);
    end
    stream_on = 1'b0;
    wait_idle(16);
    credit_echo = 1'b0;

    $display("cycle %0d: %s, %0d credits, one read in %0d failing: %0d reads, longest wait %0d cycles (tag %h), most later reads ahead of one read %0d",
             cycle, name, circulating, fail_every, count, stream_longest, stream_longest_tag, stream_most_overtaken);
    if (stream_longest > 1000)
      fail($sformatf("%s: with %0d credits a read waited %0d cycles for its return, %0d later reads went ahead",
                     name, circulating, stream_longest, stream_most_overtaken));
  endtask

  // No credits for a long time, then a trickle, then all
  task automatic run_credits();
    logic [27:0] group;
    logic [42:0] sector;
    credit_hold = 1'b1;
    bring_up(32'h1);
    hit_groups.delete();
    for (int i = 0; i < 16; i++) begin
      group = 28'h0100 + 28'(i);
      hit_groups.push_back(group);
      install_line(BASE_MAIN, group, mixed_line());
    end

    $display("cycle %0d: traffic with no credits", cycle);
    for (int i = 0; i < 16; i++)
      push_read(make_sector(hit_groups[i], 4'(i), 11'(i)), OWNER_A);
    wait_cycles(400);
    if (returns_count != 0)
      fail("returns seen with no credit given");
    use_groups(hit_groups);
    generator_rate = 100;
    generator_write_pct = 25;
    generator_wrong_pct = 15;
    generator_index_span = 64;
    generator_fresh_every = 40;
    generator_on = 1'b1;
    wait_cycles(2000);
    $display("cycle %0d: %0d accepted, %0d reads waiting", cycle, accepted_count, outstanding_reads);
    if (outstanding_reads < 200)
      fail($sformatf("only %0d reads waiting for credits", outstanding_reads));

    $display("cycle %0d: credits one every 9 cycles", cycle);
    credit_spacing = 9;
    credit_hold = 1'b0;
    wait_cycles(800);
    credit_spacing = 0;
    wait_cycles(1000);
    wait_idle();
    check_fault_queue();

    // Keep one, then two credits at the block while reads stream
    for (int cap = 1; cap <= 2; cap++) begin
      $display("cycle %0d: at most %0d credits held by the block", cycle, cap);
      credit_cap = cap;
      generator_on = 1'b1;
      wait_cycles(600);
      wait_idle();
    end

    // Spend the last two credits on a bypass and a zero release in one cycle, with more zero releases ready
    // in the next cycles, at every offset between the passing read and the failing ones
    $display("cycle %0d: bypass and zero releases on the last two credits", cycle);
    credit_cap = 2;
    data_latency_min = 20;
    data_latency_max = 20;
    warm_hit_groups();
    for (int gap = 0; gap < 32; gap++) begin
      // Send no credit until the block has had time to spend the two it holds
      credit_hold = 1'b1;
      sector = make_sector(hit_groups[gap % 16], 4'h0, 11'(gap));
      push_read(sector, current_entry(sector)[11:0]);
      wait_cycles(gap);
      for (int f = 1; f <= 3; f++) begin
        sector = make_sector(hit_groups[(gap + f) % 16], 4'(f), 11'(gap));
        push_read(sector, current_entry(sector)[11:0] ^ 12'h001);
      end
      wait_cycles(60);
      credit_hold = 1'b0;
      wait_idle(16);
    end
    credit_cap = 256;
    data_latency_max = 120;
    check_fault_queue();

    // Hold nearly every slot with DRAM data 240 to 250 cycles late, within the limit for full rate
    $display("cycle %0d: full-rate hits with DRAM data 240 to 250 cycles late", cycle);
    data_latency_min = 240;
    data_latency_max = 250;
    generator_fresh_every = 0;
    generator_write_pct = 10;
    generator_wrong_pct = 10;
    generator_on = 1'b1;
    wait_cycles(1500);
    wait_idle();
    data_latency_min = 20;
    data_latency_max = 120;
    check_fault_queue();

    // Every slot holds a staged read with no credit, then a read whose DRAM data is late
    warm_hit_groups();
    $display("cycle %0d: a staged read in every slot", cycle);
    credit_hold = 1'b1;
    data_latency_max = 20;
    wait_cycles(4);
    for (int round = 0; round < 8 && credits_held > 0; round++) begin
      for (int i = 0; i < credits_held; i++) begin
        sector = make_sector(hit_groups[i % 16], 4'h1, 11'(i));
        push_read(sector, current_entry(sector)[11:0]);
      end
      wait_script();
      for (int waited = 0; outstanding_reads > 0 && waited < 1000; waited++)
        wait_cycles(1);
      wait_cycles(8);
    end
    if (credits_held != 0)
      fail($sformatf("block still holds %0d credits after its reads returned", credits_held));
    fill_every_slot(600);
    credit_hold = 1'b0;
    wait_idle();

    $display("cycle %0d: every slot waiting for its DRAM data", cycle);
    data_latency_min = 700;
    data_latency_max = 700;
    fill_every_slot(600);
    wait_idle();
    check_fault_queue();

    $display("cycle %0d: credits: staged return behind a read stream", cycle);
    data_latency_min = 2;
    data_latency_max = 2;
    warm_hit_groups();
    credit_stream_trial(2, 5);
    credit_stream_trial(3, 9);
    credit_stream_trial(4, 5);
    credit_cap = 256;
    credit_hold = 1'b0;
    data_latency_min = 20;
    data_latency_max = 120;
    check_fault_queue();
  endtask

  // dram_req_ready held low, and a read overtaken by a write
  task automatic run_dram_stall();
    logic [42:0] sector;
    logic [27:0] group;
    logic [42:0] stalled_tables[$];
    int          unread;
    bring_up(32'h1);
    prime_hit_groups(16, 1'b1);

    // Second review, case 1: a read and a later write to one sector behind a stalled port
    $display("cycle %0d: read then write to one sector with dram_req_ready low", cycle);
    for (int i = 0; i < 4; i++) begin
      sector = make_sector(hit_groups[i], 4'(i + 3), 11'(i));
      ready_mode = 2;
      push_read(sector, current_entry(sector)[11:0]);
      push_write(sector, current_entry(sector)[11:0], random_line());
      wait_cycles(20);
      ready_mode = 0;
      wait_idle();
    end

    // Review finding 4: a full-rate stream with walks while dram_req_ready drops at random
    $display("cycle %0d: full-rate stream with random dram_req_ready", cycle);
    use_groups(hit_groups);
    generator_rate = 100;
    generator_write_pct = 20;
    generator_wrong_pct = 10;
    generator_index_span = 256;
    generator_fresh_every = 16;
    table_latency_min = 50;
    table_latency_max = 200;
    ready_mode = 1;
    ready_low_pct = 40;
    generator_on = 1'b1;
    wait_cycles(3000);
    $display("cycle %0d: long stalls", cycle);
    for (int i = 0; i < 6; i++) begin
      ready_mode = 2;
      wait_cycles(random_between(40, 150));
      ready_mode = 1;
      ready_low_pct = 10;
      wait_cycles(random_between(20, 100));
    end
    wait_idle();
    ready_mode = 0;
    generator_fresh_every = 0;

    // Twelve misses to new groups, with dram_req_ready dropped 0 to 15 cycles after they are offered, so that
    // walks pile up behind the stalled port at each stage. Every group must be read soon after the port runs.
    $display("cycle %0d: table reads of twelve walks behind a stalled port", cycle);
    table_latency_min = 30;
    table_latency_max = 60;
    for (int offset = 0; offset < 16; offset++) begin
      stalled_tables.delete();
      for (int g = 0; g < 12; g++) begin
        group = fresh_group();
        install_line(BASE_MAIN, group, uniform_line(OWNER_B));
        stalled_tables.push_back(table_sector_of(BASE_MAIN, group));
        push_read(make_sector(group, 4'(g), 11'(offset)), OWNER_B);
      end
      wait_cycles(offset);
      ready_mode = 2;
      wait_cycles(60);
      ready_mode = 0;
      unread = 0;
      for (int waited = 0; waited < 200; waited++) begin
        unread = 0;
        foreach (stalled_tables[t])
          if (!table_read_seen.exists(stalled_tables[t]))
            unread++;
        if (unread == 0)
          break;
        wait_cycles(1);
      end
      if (unread > 0)
        fail($sformatf("stall at offset %0d: %0d of 12 missing groups had no table read 200 cycles after the port ran again",
                       offset, unread));
      wait_idle(16);
    end
    check_fault_queue();
  endtask

  // Start random traffic that stays within what the checks can judge across resets
  task automatic start_reset_traffic();
    use_groups(hit_groups);
    generator_rate = 70;
    generator_write_pct = 25;
    generator_wrong_pct = 15;
    generator_index_span = 32;
    generator_fresh_every = 23;
    table_latency_min = 20;
    table_latency_max = 150;
    ready_mode = 1;
    ready_low_pct = 15;
    generator_on = 1'b1;
  endtask

  task automatic enable_after_reset();
    set_table_base(BASE_MAIN);
    reg_write_value(REG_CTRL, 32'h1);
  endtask

  // Pulse rst_n for a number of clk cycles, starting a given time after reg_req rises
  task automatic reset_into_transfer(real delay, int length, output realtime start, output realtime fall);
    wait (reg_req);
    start = $realtime;
    #(delay);
    fall = $realtime;
    rst_n = 1'b0;
    #(length * clk_period_ns);
    rst_n = 1'b1;
  endtask

  // A register access acknowledged after rst_n falls must be in effect after the reset, and a read must return
  // one whole value. The reset times step by 7/16 ns for writes and 21/32 ns for reads, which never meets an
  // edge of either clock. Every reset clears CTRL, so CTRL reads 1 only when the write was performed after it.
  task automatic register_access_across_reset();
    string       name = "resets: register write acknowledged across a core reset";
    logic [31:0] value;
    logic [31:0] pattern;
    bit          completed;
    realtime     start;
    realtime     fall;
    real         delay;
    int          length;
    realtime     rise;
    int          late_count = 0;
    int          kept_count = 0;
    int          lost_count = 0;
    string       first_loss = "";

    // Write CTRL across a 5-cycle reset at 80 times, then across a 30-cycle reset at 8 times
    $display("cycle %0d: %s", cycle, name);
    for (int step = 0; step < 88; step++) begin
      delay = step < 80 ? 0.1 + 0.4375 * step : 1.1 + 3.75 * (step - 80);
      length = step < 80 ? 5 : 30;
      fork
        reg_access(1'b1, REG_CTRL, 32'h1, value, completed);
        reset_into_transfer(delay, length, start, fall);
      join
      rise = reg_ack_rise_time;
      wait_cycles(4);
      reg_access(1'b0, REG_CTRL, 0, value, completed);
      if (rise > fall)
        late_count++;
      if (value[0])
        kept_count++;
      if (rise > fall && value != 32'h1) begin
        lost_count++;
        if (lost_count == 1)
          first_loss = $sformatf("rst_n fell %.2f ns into the transfer, reg_ack rose %.2f ns later, CTRL reads %h",
                                 fall - start, rise - fall, value);
        $display("cycle %0d: %s: CTRL reads %h, rst_n fell %.2f ns into the transfer, reg_ack rose %.2f ns later (%0d-cycle reset)",
                 cycle, name, value, fall - start, rise - fall, length);
      end
    end
    $display("cycle %0d: %s: 88 resets, %0d acknowledged after rst_n fell, CTRL kept in %0d", cycle, name, late_count,
             kept_count);
    if (lost_count > 0)
      fail($sformatf("%s: %0d acknowledged writes lost, first with %s", name, lost_count, first_loss));

    // Read TABLE_BASE_LO across a core reset at 32 times
    name = "resets: register read across a core reset";
    kept_count = 0;
    $display("cycle %0d: %s", cycle, name);
    for (int step = 0; step < 32; step++) begin
      pattern = step % 2 == 0 ? 32'hAAAA_AAA0 : 32'h5555_5540;
      reg_write_value(REG_TABLE_BASE_LO, pattern);
      fork
        reg_access(1'b0, REG_TABLE_BASE_LO, 0, value, completed);
        reset_into_transfer(0.1 + 0.65625 * step, 5, start, fall);
      join
      if (completed && value == pattern)
        kept_count++;
      if (completed && value != pattern && value != 32'h0)
        fail($sformatf("%s: TABLE_BASE_LO reads %h, expected %h or 0, rst_n fell %.2f ns into the transfer",
                       name, value, pattern, fall - start));
      wait_cycles(4);
    end
    $display("cycle %0d: %s: 32 reads, %0d returned the value before the reset", cycle, name, kept_count);
    enable_after_reset();
  endtask

  // Let requests be checked under the reset configuration or under next
  function automatic void allow_either_config(config_t next);
    live_configs.delete();
    live_configs.push_back('0);
    live_configs.push_back(next);
    current_config = next;
  endfunction

  // reg_clk cycles from the last reg_req rising to its reg_ack, or -1 with no acknowledge
  function automatic real acknowledge_cycles();
    if (reg_ack_rise_time < reg_req_rise_time)
      return -1.0;
    return (reg_ack_rise_time - reg_req_rise_time) / reg_period_ns;
  endfunction

  // A core reset meets a CTRL write of 1 while the L2 offers a request that fails under ENABLE 1 in every cycle. When
  // reg_ack rises after rst_n fell, every request accepted after reg_ack must fail. The model allows either verdict,
  // so this task alone judges them. rst_n falls 12.1 to 35.7 ns after reg_req, in steps of 21/32 ns that never meet
  // a clock edge, which spans the core's performing of the write and the rise of reg_ack.
  task automatic stream_after_late_acknowledge(bit writes);
    string        name = writes ? "resets: L2 writes after a CTRL write acknowledged across a core reset"
                                : "resets: L2 reads after a CTRL write acknowledged across a core reset";
    string        kind = writes ? "write" : "read";
    string        outcome = writes ? "was sent to DRAM, expected it to be dropped"
                                   : "returned its DRAM data with l2_ret_fault 0, expected zeros with l2_ret_fault 1";
    logic [27:0]  group = fresh_group();
    logic [11:0]  owner = 12'h1E5;
    config_t      enabled = '{enable: 1'b1, base: '0};
    logic [255:0] line;
    logic [31:0]  value;
    logic [31:0]  status;
    bit           completed;
    realtime      start;
    realtime      fall;
    realtime      rise;
    real          delay;
    int           records;
    int           late_steps = 0;
    int           failed_steps = 0;
    int           late_requests = 0;
    int           record_errors = 0;
    string        detail;
    string        first_failure = "";
    string        first_record_error = "";
    int           data_min = data_latency_min;
    int           data_max = data_latency_max;
    int           table_min = table_latency_min;
    int           table_max = table_latency_max;

    $display("cycle %0d: %s", cycle, name);
    for (int k = 0; k < 16; k++)
      line[16*k +: 16] = 16'hB101;
    install_line(48'h0, group, line);
    set_table_base(48'h0);
    data_latency_min = 10;
    data_latency_max = 30;
    table_latency_min = 20;
    table_latency_max = 40;

    for (int step = 0; step < 37; step++) begin
      delay = 12.1 + 0.65625 * step;
      reg_write_value(REG_CTRL, 32'h0);
      fork
        reg_access(1'b1, REG_CTRL, 32'h1, value, completed);
        reset_into_transfer(delay, 4, start, fall);
        begin
          wait (reg_req);
          window_open();
          while (core_low_count < 4)
            @(negedge clk);
          allow_either_config(enabled);
          for (int i = 0; i < 128; i++)
            if (writes)
              push_write(make_sector(group, 4'h5, 11'(i)), owner, random_line());
            else
              push_read(make_sector(group, 4'h5, 11'(i)), owner);
          // The driver narrows the model to one configuration when it sees reg_ack, so widen it again at once
          if (reg_req)
            @(negedge reg_req);
          allow_either_config(enabled);
        end
      join
      rise = reg_ack_rise_time;

      // Stop the stream after four late requests
      for (int waited = 0; window_late < 4 && waited < 400; waited++)
        wait_cycles(1);
      script.delete();
      wait_idle(16);
      window_on = 1'b0;
      late_requests += window_late;

      // Every failed check leaves a record while the queue has room
      reg_access(1'b0, REG_FAULT_STATUS, 0, status, completed);
      records = writes ? window_accepted - window_sent : window_faults;
      if (status[4:0] != (records > 16 ? 16 : records) || status[8] != (records > 16)) begin
        record_errors++;
        if (record_errors == 1)
          first_record_error = $sformatf("FAULT_STATUS %h after %0d %ss failed their checks, rst_n fell %.2f ns after reg_req rose",
                                         status, records, kind, fall - start);
      end

      // Judge the steps whose acknowledge rose after rst_n fell
      if (rise > fall) begin
        late_steps++;
        detail = "";
        if (window_late == 0)
          detail = $sformatf("no %s accepted after reg_ack rose", kind);
        else if (window_late_passed > 0)
          detail = $sformatf("%0d of %0d %ss accepted after reg_ack rose passed (the first accepted at %.2f ns), %0d table reads",
                             window_late_passed, window_late, kind, window_first_pass - start, window_table_reads);
        if (detail != "") begin
          failed_steps++;
          detail = $sformatf("rst_n fell at %.2f ns and rose at %.2f ns, reg_ack rose at %.2f ns, %s", fall - start,
                             fall - start + 4.0 * clk_period_ns, rise - start, detail);
          if (failed_steps == 1)
            first_failure = detail;
          $display("cycle %0d: %s: %s", cycle, name, detail);
        end
      end
    end
    $display("cycle %0d: %s: 37 resets, %0d acknowledged after rst_n fell, %0d %ss after reg_ack, %0d timings failed",
             cycle, name, late_steps, late_requests, kind, failed_steps);
    if (failed_steps > 0)
      fail($sformatf("%s: in %0d of %0d timings with reg_ack rising after rst_n fell, a %s accepted after reg_ack rose %s; first with %s",
                     name, failed_steps, late_steps, kind, outcome, first_failure));
    if (record_errors > 0)
      fail($sformatf("%s: fault records differ from the failed checks in %0d timings, first %s", name, record_errors,
                     first_record_error));
    check_fault_queue();
    data_latency_min = data_min;
    data_latency_max = data_max;
    table_latency_min = table_min;
    table_latency_max = table_max;
    enable_after_reset();
  endtask

  // A write whose reg_ack the master has seen fall is complete. A core reset 0.1 to 5.35 ns later must leave the
  // register at its reset value, in steps of 7/16 ns from the edge that saw reg_ack low.
  task automatic write_closed_before_reset();
    string       name = "resets: core reset after a register write has closed";
    logic [5:0]  addresses[2] = '{REG_CTRL, REG_TABLE_BASE_LO};
    logic [31:0] values[2] = '{32'h1, 32'h2468_ACE0};
    logic [31:0] value;
    bit          completed;
    real         delay;
    int          kept[2] = '{0, 0};
    string       first_kept = "";

    $display("cycle %0d: %s", cycle, name);
    foreach (addresses[r]) begin
      for (int step = 0; step < 13; step++) begin
        delay = 0.1 + 0.4375 * step;
        if (addresses[r] == REG_CTRL)
          reg_write_value(REG_CTRL, 32'h1);
        reg_write_value(addresses[r], values[r]);
        #(delay);
        rst_n = 1'b0;
        #(4.0 * clk_period_ns);
        rst_n = 1'b1;
        wait_cycles(4);
        reg_access(1'b0, addresses[r], 0, value, completed);
        if (value != 32'h0) begin
          kept[r]++;
          if (first_kept == "")
            first_kept = $sformatf("register %0h reads %h with rst_n falling %.2f ns after reg_ack was seen low",
                                   addresses[r], value, delay);
          $display("cycle %0d: %s: register %0h reads %h, rst_n fell %.2f ns after reg_ack was seen low", cycle, name,
                   addresses[r], value, delay);
        end
      end
    end
    $display("cycle %0d: %s: 13 resets each, CTRL kept in %0d, TABLE_BASE_LO kept in %0d", cycle, name, kept[0], kept[1]);
    if (kept[0] + kept[1] > 0)
      fail($sformatf("%s: CTRL kept its write in %0d of 13 resets and TABLE_BASE_LO in %0d of 13, expected 0 after each; first %s",
                     name, kept[0], kept[1], first_kept));
    enable_after_reset();
  endtask

  // With no L2 traffic, every access is acknowledged within 8 reg_clk cycles, also when its request rises in the
  // reg_clk cycle in which the previous reg_ack was first seen low. The request rises 0.1 to 4.04 ns after reg_ack
  // falls, in steps of 21/32 ns, and every pair of reads and CTRL writes follows another.
  task automatic back_to_back_accesses();
    string       name = "resets: back-to-back register accesses";
    bit          writes[$] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    logic [31:0] value;
    bit          completed;
    real         taken;
    real         worst = 0.0;
    int          count = 0;
    int          chained = 0;
    int          slow = 0;
    string       kind;
    string       previous;
    string       first_slow = "";

    $display("cycle %0d: %s", cycle, name);
    wait_idle();
    for (int step = 0; step < 7; step++) begin
      reg_turnaround_ns = 0.1 + 0.65625 * step;
      foreach (writes[i]) begin
        reg_back_to_back = i > 0;
        reg_access(writes[i], REG_CTRL, 32'h1, value, completed);
        taken = acknowledge_cycles();
        count++;
        if (i > 0)
          chained++;
        if (i > 0 && taken > worst)
          worst = taken;
        if (i > 0 && (taken < 0.0 || taken > 8.0)) begin
          slow++;
          if (slow == 1) begin
            kind = writes[i] ? "CTRL write" : "CTRL read";
            previous = writes[i - 1] ? "CTRL write" : "CTRL read";
            first_slow = $sformatf("a %s raised %.2f ns after the reg_ack of a %s fell took %.2f cycles", kind,
                                   reg_turnaround_ns, previous, taken);
          end
        end
      end
      reg_back_to_back = 1'b0;
      wait_cycles(20);
    end
    $display("cycle %0d: %s: %0d accesses, %0d back to back over 8 reg_clk cycles, worst %.2f", cycle, name, count, slow,
             worst);
    if (slow > 0)
      fail($sformatf("%s: %0d of %0d back-to-back accesses took more than 8 reg_clk cycles from reg_req to reg_ack, first %s",
                     name, slow, chained, first_slow));
  endtask

  // An access raised 0 to 8 reg_clk cycles after a reset ends is acknowledged within 8 reg_clk cycles. The resets
  // start 0.1 ns after a reg_clk edge plus steps of 21/32 ns, which never meet an edge of either clock. Kind 0 pulses
  // rst_n alone, kind 1 both resets in either order, kind 2 rst_n while reg_clk is stopped and the bridge is held
  // in reset.
  task automatic access_after_reset(int kind);
    string       names[3] = '{"resets: access after a core reset", "resets: access after both resets",
                              "resets: access after a core reset with reg_clk stopped"};
    string       name = names[kind];
    logic [31:0] value;
    bit          completed;
    real         offset;
    realtime     ended;
    real         taken;
    real         worst = 0.0;
    int          slow = 0;
    string       kind_name;
    string       first_slow = "";

    $display("cycle %0d: %s", cycle, name);
    for (int step = 0; step < 72; step++) begin
      offset = 0.1 + 0.65625 * (step % 8);
      @(posedge reg_clk);
      case (kind)
        0: begin
          #(offset);
          rst_n = 1'b0;
          #(4.0 * clk_period_ns);
          rst_n = 1'b1;
        end
        1: begin
          #(offset);
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
          if (step % 2 == 0) begin
            #(4.0 * clk_period_ns);
            rst_n = 1'b1;
            #(21.05 - 4.0 * clk_period_ns);
            reg_rst_n = 1'b1;
          end else begin
            #(21.05);
            reg_rst_n = 1'b1;
            #(2.3);
            rst_n = 1'b1;
          end
        end
        default: begin
          #(offset);
          reg_rst_n = 1'b0;
          repeat (5) @(posedge reg_clk);
          reg_clk_hold = 1'b1;
          wait (!reg_clk);
          #(7.3);
          rst_n = 1'b0;
          #(4.0 * clk_period_ns);
          rst_n = 1'b1;
          #(12.0);
          reg_clk_hold = 1'b0;
          @(posedge reg_clk);
          #(offset);
          reg_rst_n = 1'b1;
        end
      endcase
      ended = $realtime;
      repeat (step / 8) @(posedge reg_clk);
      reg_access(step % 3 == 0, REG_CTRL, 32'h0, value, completed);
      taken = acknowledge_cycles();
      if (taken > worst)
        worst = taken;
      if (taken < 0.0 || taken > 8.0) begin
        slow++;
        if (slow == 1) begin
          kind_name = step % 3 == 0 ? "CTRL write" : "CTRL read";
          first_slow = $sformatf("%.0f cycles for a %s raised %.2f ns after the reset ended", taken, kind_name,
                                 reg_req_rise_time - ended);
        end
      end
    end
    $display("cycle %0d: %s: 72 accesses, %0d over 8 reg_clk cycles, worst %.0f", cycle, name, slow, worst);
    if (slow > 0)
      fail($sformatf("%s: %0d of 72 accesses raised 0 to 8 reg_clk cycles after the reset took more than 8 reg_clk cycles to reg_ack, first %s",
                     name, slow, first_slow));
  endtask

  // Core and bridge resets, alone and together
  task automatic run_resets();
    logic [31:0] value;
    bit          completed;
    int          offset;
    bring_up(32'h1);
    prime_hit_groups(16, 1'b1);

    // Review findings 7 and 8: the L2 offers a request and sends a credit in the first cycle that
    // l2_req_ready is seen high, and the pass-through bus is checked in every cycle of every reset
    $display("cycle %0d: core reset alone in mid-traffic", cycle);
    for (int i = 0; i < 8; i++) begin
      start_reset_traffic();
      wait_cycles(random_between(30, 400));
      // Reset with a register transfer in flight, or access the port in the first cycle after the reset
      if (i % 2 == 0) begin
        fork
          core_reset(4);
          reg_read_expect(REG_INVALIDATE, 32'hFFFF_FFFF, 0);
        join
        reg_read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
      end else begin
        core_reset(4);
        reg_read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
        reg_read_expect(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, 32'h0);
        reg_read_expect(REG_TABLE_BASE_HI, 32'hFFFF_FFFF, 32'h0);
      end
      wait_cycles(random_between(0, 100));
      enable_after_reset();
      wait_cycles(random_between(50, 300));
      wait_idle();
    end
    check_fault_queue();

    $display("cycle %0d: core reset with dram_req_ready held low", cycle);
    for (int i = 0; i < 3; i++) begin
      start_reset_traffic();
      wait_cycles(random_between(20, 60));
      ready_mode = 2;
      wait_cycles(random_between(10, 80));
      core_reset(4);
      ready_mode = 1;
      reg_read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
      enable_after_reset();
      wait_cycles(random_between(50, 200));
      wait_idle();
    end
    check_fault_queue();

    $display("cycle %0d: long core reset with a register request waiting", cycle);
    fork
      core_reset(40);
      begin
        wait_cycles(2);
        reg_read_expect(REG_FAULT_STATUS, 32'h11F, 0);
      end
    join
    enable_after_reset();

    $display("cycle %0d: bridge reset alone in mid-traffic", cycle);
    for (int i = 0; i < 6; i++) begin
      start_reset_traffic();
      wait_cycles(random_between(30, 300));
      fork
        begin
          reg_access(1'b1, REG_INVALIDATE, {4'b0, hit_groups[random_below(16)]}, value, completed);
        end
        begin
          wait_cycles(random_between(0, 40));
          bridge_reset(4);
        end
      join
      reg_read_expect(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, {BASE_MAIN[31:5], 5'b0});
      wait_cycles(random_between(50, 200));
      wait_idle();
    end

    $display("cycle %0d: both resets together in mid-traffic", cycle);
    for (int i = 0; i < 4; i++) begin
      start_reset_traffic();
      wait_cycles(random_between(30, 300));
      fork
        core_reset(4);
        begin
          wait_cycles(random_between(0, 3));
          bridge_reset(4);
        end
      join
      reg_read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
      enable_after_reset();
      wait_cycles(random_between(50, 200));
      wait_idle();
    end

    check_fault_queue();
    $display("cycle %0d: core reset in each cycle of a register transfer", cycle);
    reg_write_value(REG_CTRL, 32'h2);
    for (offset = 0; offset < 48; offset++) begin
      fork
        reg_read_expect(REG_FAULT_STATUS, 32'h11F, 0);
        begin
          wait (reg_req);
          wait_cycles(offset);
          core_reset(4);
        end
      join
      reg_read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
      reg_write_value(REG_CTRL, 32'h2);
    end
    enable_after_reset();

    $display("cycle %0d: bridge reset in each cycle of a register transfer", cycle);
    reg_write_value(REG_TABLE_BASE_HI, 32'h0000_1234);
    for (offset = 0; offset < 12; offset++) begin
      fork
        begin
          reg_access(1'b0, REG_TABLE_BASE_HI, 0, value, completed);
          if (completed && value != 32'h0000_1234)
            fail($sformatf("TABLE_BASE_HI read %h across a bridge reset", value));
        end
        begin
          wait (reg_req);
          repeat (offset) @(posedge reg_clk);
          bridge_reset(4);
        end
      join
      reg_read_expect(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, {BASE_MAIN[31:5], 5'b0});
    end

    $display("cycle %0d: both resets in each cycle of a register transfer", cycle);
    for (offset = 0; offset < 12; offset++) begin
      reg_write_value(REG_CTRL, 32'h2);
      fork
        begin
          reg_access(1'b0, REG_CTRL, 0, value, completed);
        end
        begin
          wait (reg_req);
          repeat (offset) @(posedge reg_clk);
          fork
            core_reset(4);
            bridge_reset(4);
          join
        end
      join
      reg_read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
    end
    enable_after_reset();
    register_access_across_reset();
    stream_after_late_acknowledge(1'b0);
    stream_after_late_acknowledge(1'b1);
    write_closed_before_reset();
    back_to_back_accesses();
    for (int kind = 0; kind < 3; kind++)
      access_after_reset(kind);
    enable_after_reset();

    $display("cycle %0d: traffic after the resets", cycle);
    prime_hit_groups(16, 1'b1);
    start_reset_traffic();
    wait_cycles(500);
    wait_idle();
    ready_mode = 0;
    generator_fresh_every = 0;
    check_fault_queue();
  endtask

  // Cases found by the second review
  task automatic run_review();
    logic [27:0]  group;
    logic [27:0]  other;
    logic [47:0]  self_base;
    logic [42:0]  table_sector;
    logic [42:0]  sector;
    logic [255:0] line;
    longint       fills_before;
    bring_up(32'h1);
    prime_hit_groups(16, 1'b1);

    // Second review, case 2: a table write held for its own group's miss, then an invalidation revokes the old owner
    $display("cycle %0d: table write held for its own group's miss", cycle);
    group = 28'h0300;
    self_base = {group, 20'h0} - {15'b0, group, 5'b0};
    table_sector = table_sector_of(self_base, group);
    line = uniform_line(OWNER_B);
    line[15:0] = {4'h8, OWNER_A};
    install_line(self_base, group, line);
    set_table_base(self_base);
    table_latency_override[table_sector] = 200;
    line = uniform_line(OWNER_C);
    line[15:0] = {4'h8, OWNER_A};
    // Stall the DRAM port at random, so the drain must wait for the write to be accepted and not just queued
    ready_mode = 1;
    ready_low_pct = 60;
    push_write(table_sector, OWNER_A, line);
    wait_script();
    wait_cycles(3);
    reg_write_value(REG_INVALIDATE, {4'b0, group});
    ready_mode = 0;
    table_latency_override.delete(table_sector);
    for (int i = 0; i < 16; i++)
      push_read(make_sector(group, 4'(i | 1), 11'(i)), i % 2 == 0 ? OWNER_B : OWNER_C);
    wait_idle();
    set_table_base(BASE_MAIN);
    check_fault_queue();

    // Second review, case 3: two writes to one sector around an invalidation
    $display("cycle %0d: writes to one sector around an invalidation", cycle);
    for (int round = 0; round < 3; round++) begin
      group = fresh_group();
      install_line(BASE_MAIN, group, uniform_line(OWNER_D));
      sector = make_sector(group, 4'h4, 11'h4);
      // Round 0 misses, the others hit
      if (round == 0) begin
        table_latency_override[table_sector_of(BASE_MAIN, group)] = 150;
      end else begin
        push_read(make_sector(group, 4'h0, 11'h0), OWNER_D);
        wait_idle();
      end
      push_write(sector, current_entry(sector)[11:0], random_line());
      wait_script();
      fork
        reg_write_value(REG_INVALIDATE, {4'b0, group});
        begin
          push_write(sector, current_entry(sector)[11:0], random_line());
          wait_cycles(10);
          push_write(sector, current_entry(sector)[11:0], random_line());
          push_read(sector, current_entry(sector)[11:0]);
        end
      join
      wait_idle();
    end

    // Second review, case 4: twelve to sixteen 200-cycle walks outstanding while hits stream
    $display("cycle %0d: many walks outstanding under a hit stream", cycle);
    warm_hit_groups();
    table_latency_min = 200;
    table_latency_max = 200;
    use_groups(hit_groups);
    generator_rate = 100;
    generator_write_pct = 0;
    generator_wrong_pct = 0;
    generator_index_span = 2048;
    generator_fresh_every = 15;
    max_pending_table = 0;
    generator_on = 1'b1;
    wait_cycles(400);
    fills_before = table_returns;
    lost_cycles = 0;
    count_lost = 1'b1;
    wait_cycles(1200);
    count_lost = 1'b0;
    $display("cycle %0d: %0d walks at most, %0d cycles lost, %0d fills", cycle, max_pending_table, lost_cycles, table_returns - fills_before);
    if (lost_cycles > table_returns - fills_before)
      fail($sformatf("hit stream lost %0d cycles with many walks outstanding", lost_cycles - (table_returns - fills_before)));
    if (max_pending_table < 12)
      fail($sformatf("only %0d walks were outstanding", max_pending_table));
    wait_idle();
    generator_fresh_every = 0;

    // Second review, case 5: parked reads releasing while a second stream parks
    $display("cycle %0d: releases from one walk while another stream parks", cycle);
    group = fresh_group();
    other = fresh_group();
    install_line(BASE_MAIN, group, uniform_line(OWNER_B));
    install_line(BASE_MAIN, other, uniform_line(OWNER_C));
    fills_before = table_returns;
    lost_cycles = 0;
    count_lost = 1'b1;
    for (int i = 0; i < 120; i++)
      push_read(make_sector(group, 4'(i), 11'(i)), OWNER_B);
    for (int i = 0; i < 200; i++)
      push_read(make_sector(other, 4'(i), 11'(i)), OWNER_C);
    wait_script();
    count_lost = 1'b0;
    wait_idle();
    $display("cycle %0d: %0d cycles lost, %0d fills", cycle, lost_cycles, table_returns - fills_before);
    if (lost_cycles > table_returns - fills_before)
      fail($sformatf("parking while releasing lost %0d cycles", lost_cycles - (table_returns - fills_before)));
    check_fault_queue();
  endtask

  // Everything at once, from a seed
  task automatic run_random();
    logic [27:0] groups[$];
    logic [27:0] group;
    bring_up(32'h3);
    prime_hit_groups(16, 1'b1);
    withdraw_pct = 10;
    for (int i = 0; i < 8; i++) begin
      group = 28'h0030 + 28'(i * 64);
      install_line(BASE_MAIN, group, mixed_line());
      groups.push_back(group);
    end
    foreach (hit_groups[i])
      groups.push_back(hit_groups[i]);
    use_groups(groups);
    for (int phase = 0; phase < 4; phase++) begin
      generator_rate = random_between(40, 100);
      generator_write_pct = random_between(0, 50);
      generator_wrong_pct = random_between(0, 30);
      generator_index_span = 1 << random_between(1, 8);
      generator_fresh_every = random_between(8, 60);
      table_latency_min = random_between(10, 100);
      table_latency_max = table_latency_min + random_between(0, 200);
      data_latency_min = random_between(5, 60);
      data_latency_max = data_latency_min + random_between(0, 150);
      ready_mode = random_below(2);
      ready_low_pct = random_between(0, 50);
      credit_spacing = random_below(3);
      $display("cycle %0d: random phase %0d", cycle, phase);
      generator_on = 1'b1;
      for (int step = 0; step < 6; step++) begin
        wait_cycles(random_between(50, 250));
        if (random_below(3) == 0)
          reg_write_value(REG_INVALIDATE, {4'b0, groups[random_below(groups.size())]});
        else if (random_below(4) == 0)
          reg_write_value(REG_CTRL, 32'h3);
      end
      wait_idle();
      check_fault_queue();
    end
    credit_spacing = 0;
    ready_mode = 0;
    generator_fresh_every = 0;
  endtask

  // Main sequence

  initial begin
    int seed = 1;
    clear_dram_returns();
    foreach (read_live[tag])
      read_live[tag] = 1'b0;
    foreach (timed_live[tag])
      timed_live[tag] = 1'b0;
    foreach (watch_live[tag])
      watch_live[tag] = 1'b0;
    foreach (stream_live[tag])
      stream_live[tag] = 1'b0;
    foreach (timed_slot_live[slot])
      timed_slot_live[slot] = 1'b0;
    for (int tag = 0; tag < 256; tag++)
      free_tags.push_back(8'(tag));
    live_configs.push_back('0);
    void'($value$plusargs("test=%s", test_name));
    // Stretch reg_clk by 0.1% for each seed step, so that it slides against clk and the crossings see every phase
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
      reg_period_ns = 5.0 + 0.005 * (seed % 4);
    end
    void'(random_word());
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload":   begin watchdog_cycles = 60000;  run_workload(); end
      "misses":     begin watchdog_cycles = 30000;  run_misses(); end
      "writes":     begin watchdog_cycles = 30000;  run_writes(); end
      "faults":     begin watchdog_cycles = 30000;  run_faults(); end
      "config":     begin watchdog_cycles = 60000;  run_config(); end
      "credits":    begin watchdog_cycles = 60000;  run_credits(); end
      "dram_stall": begin watchdog_cycles = 30000;  run_dram_stall(); end
      "resets":     begin watchdog_cycles = 150000; run_resets(); end
      "review":     begin watchdog_cycles = 30000;  run_review(); end
      "random":     begin watchdog_cycles = 40000;  run_random(); end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    if (outstanding_reads != 0 || pending_writes != 0 || pend_count != 0)
      fail($sformatf("%0d reads and %0d writes never completed, %0d DRAM reads never returned", outstanding_reads,
                     pending_writes, pend_count));
    $display("cycle %0d: %0d requests accepted, %0d returns, %0d of them with either verdict allowed, %0d walks",
             cycle, accepted_count, returns_count, open_verdicts, table_reads_issued);
    finish_run();
  end

endmodule
