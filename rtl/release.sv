// Release unit

// The module is named release_unit because release is a Verilog keyword.
// verilator lint_off DECLFILENAME
module release_unit
  import parakeet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // L2 return
  output logic                   l2_ret_valid,
  output logic [L2_TAG_BITS-1:0] l2_ret_tag,
  output logic [DATA_BITS-1:0]   l2_ret_data,
  output logic                   l2_ret_fault,
  input  logic                   l2_ret_credit,

  // credit levels for the tracker's decisions
  output logic [4:1]             credit_at_least,
  output logic [SLOT_GROUPS-1:0][4:1] group_credit_at_least,

  // bypass path
  input  logic [DATA_BITS-1:0]   return_data,
  output logic [DATA_BITS-1:0]   bypass_data,
  input  logic                   bypass_valid,
  input  logic                   bypass_load,
  input  logic [L2_TAG_BITS-1:0] bypass_tag,

  // staged and zero releases
  input  logic                   pick_valid,
  input  logic                   staged_valid,
  input  logic                   staged_zero,
  input  logic [L2_TAG_BITS-1:0] staged_tag,
  input  logic [DATA_BITS-1:0]   stage_read_data,

  // verdicts
  input  logic                   vd_lookup_valid,
  input  logic                   vd_lookup_pass,
  input  logic                   vd_lookup_write,
  input  logic [SECTOR_BITS-1:0] vd_lookup_sector,
  input  logic [OWNER_BITS-1:0]  vd_lookup_owner,
  input  logic [ENTRY_BITS-1:0]  vd_lookup_entry,
  input  logic                   vd_replay_valid,
  input  logic                   vd_replay_pass,
  input  logic                   vd_replay_write,
  input  logic [SECTOR_BITS-1:0] vd_replay_sector,
  input  logic [OWNER_BITS-1:0]  vd_replay_owner,
  input  logic [ENTRY_BITS-1:0]  vd_replay_entry,

  // fault queue
  input  logic                   cfg_irq_enable,
  output logic [4:0]             fault_count,
  output logic                   fault_overflow,
  output logic [SECTOR_BITS-1:0] fault_head_sector,
  output logic                   fault_head_write,
  output logic [OWNER_BITS-1:0]  fault_head_owner,
  output logic [ENTRY_BITS-1:0]  fault_head_entry,
  input  logic                   fault_pop,
  input  logic                   fault_clear_overflow,
  output logic                   fault_irq
);

  localparam int RECORD_BITS = SECTOR_BITS + 1 + OWNER_BITS + ENTRY_BITS;
  localparam int RECORD_INDEX_BITS = $clog2(FAULT_RECORDS);

  // credits
  logic                 credit_q;
  logic [8:0]           credit_count;
  logic [8:0]           credit_count_next;

  // fault records
  logic [RECORD_BITS-1:0]       record [FAULT_RECORDS];
  logic [RECORD_BITS-1:0]       lookup_record;
  logic [RECORD_BITS-1:0]       replay_record;
  logic [RECORD_BITS-1:0]       first_record;
  logic [RECORD_INDEX_BITS-1:0] record_head;
  logic [RECORD_INDEX_BITS-1:0] record_tail;
  logic                         lookup_fault;
  logic                         replay_fault;
  logic                         lookup_kept;
  logic                         replay_kept;
  logic                         record_pop;
  logic [4:0]                   record_space;
  logic                         record_clk;
  logic [4:0]                   fault_count_next;

  // Count credits. Decisions taken last cycle sit in the tracker's P1 and
  // D2 registers and are subtracted here one cycle late, so the tracker
  // takes them off the credit levels first.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= l2_ret_credit;
    end
  end

  assign credit_count_next = credit_count + 9'(credit_q) - 9'(pick_valid) - 9'(bypass_valid);

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
      credit_at_least <= '0;
    end else begin
      credit_count <= credit_count_next;
      for (int level = 1; level <= 4; level++) begin
        credit_at_least[level] <= credit_count_next >= 9'(level);
      end
    end
  end

  // Copy the credit levels for each slot group of the tracker. The copies
  // carry keep so that synthesis does not merge them.
  for (genvar group = 0; group < SLOT_GROUPS; group++) begin : g_credit_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        group_credit_at_least[group] <= '0;
      end else begin
        for (int level = 1; level <= 4; level++) begin
          group_credit_at_least[group][level] <= credit_count_next >= 9'(level);
        end
      end
    end
  end

  // Hold the DRAM return for the bypass and the staging write
  always_ff @(posedge clk) begin
    bypass_data <= return_data;
  end

  // Load the L2 return register
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_ret_valid <= 1'b0;
      l2_ret_fault <= 1'b0;
      l2_ret_tag <= '0;
    end else begin
      l2_ret_valid <= bypass_valid || staged_valid;
      if (bypass_valid) begin
        l2_ret_fault <= 1'b0;
        l2_ret_tag <= bypass_tag;
      end else if (staged_valid) begin
        l2_ret_fault <= staged_zero;
        l2_ret_tag <= staged_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_load) begin
      l2_ret_data <= bypass_data;
    end else if (staged_valid) begin
      l2_ret_data <= staged_zero ? '0 : stage_read_data;
    end
  end

  // Queue failing verdicts, the lookup's first
  assign lookup_fault = vd_lookup_valid && !vd_lookup_pass;
  assign replay_fault = vd_replay_valid && !vd_replay_pass;
  assign record_space = 5'(FAULT_RECORDS) - fault_count;
  assign lookup_kept = lookup_fault && record_space != '0;
  assign replay_kept = replay_fault && record_space > 5'(lookup_fault);
  assign record_pop = fault_pop && fault_count != '0;
  // Record an entry whose valid bit is clear as zero
  assign lookup_record = {vd_lookup_sector, vd_lookup_write, vd_lookup_owner,
    vd_lookup_entry[ENTRY_BITS-1] ? vd_lookup_entry : ENTRY_BITS'(0)};
  assign replay_record = {vd_replay_sector, vd_replay_write, vd_replay_owner,
    vd_replay_entry[ENTRY_BITS-1] ? vd_replay_entry : ENTRY_BITS'(0)};
  assign fault_count_next = fault_count + 5'(lookup_kept) + 5'(replay_kept) - 5'(record_pop);

  // Gate the record clock while no fault arrives
  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (rst || lookup_kept || replay_kept),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  // Write both free entries at the tail whenever the gate opens, so that
  // the late verdict valids steer only the data and never the load enables
  assign first_record = lookup_kept ? lookup_record : replay_record;

  always_ff @(posedge record_clk) begin
    if (record_space != '0) begin
      record[record_tail] <= first_record;
    end
    if (record_space > 5'd1) begin
      record[record_tail + 1'b1] <= replay_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= '0;
      record_tail <= '0;
      fault_count <= '0;
      fault_overflow <= 1'b0;
      fault_irq <= 1'b0;
    end else begin
      record_tail <= record_tail + RECORD_INDEX_BITS'(lookup_kept) + RECORD_INDEX_BITS'(replay_kept);
      if (record_pop) begin
        record_head <= record_head + 1'b1;
      end
      fault_count <= fault_count_next;
      if ((lookup_fault && !lookup_kept) || (replay_fault && !replay_kept)) begin
        fault_overflow <= 1'b1;
      end else if (fault_clear_overflow) begin
        fault_overflow <= 1'b0;
      end
      fault_irq <= cfg_irq_enable && fault_count != '0;
    end
  end

  // Show the oldest record, or zeros when the queue is empty
  always_comb begin
    if (fault_count != '0) begin
      {fault_head_sector, fault_head_write, fault_head_owner, fault_head_entry} = record[record_head];
    end else begin
      {fault_head_sector, fault_head_write, fault_head_owner, fault_head_entry} = '0;
    end
  end

endmodule
// verilator lint_on DECLFILENAME
