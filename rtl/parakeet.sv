// Parakeet page ownership cache

module parakeet
  import parakeet_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,

  // L2 request
  input  logic                     l2_req_valid,
  output logic                     l2_req_ready,
  input  logic                     l2_req_write,
  input  logic [ADDR_BITS-1:0]     l2_req_addr,
  input  logic [OWNER_BITS-1:0]    l2_req_owner,
  input  logic [L2_TAG_BITS-1:0]   l2_req_tag,
  input  logic [DATA_BITS-1:0]     l2_req_wdata,

  // L2 return
  output logic                     l2_ret_valid,
  output logic [L2_TAG_BITS-1:0]   l2_ret_tag,
  output logic [DATA_BITS-1:0]     l2_ret_data,
  output logic                     l2_ret_fault,
  input  logic                     l2_ret_credit,

  // DRAM request
  output logic                     dram_req_valid,
  input  logic                     dram_req_ready,
  output logic                     dram_req_write,
  output logic [ADDR_BITS-1:0]     dram_req_addr,
  output logic [DRAM_TAG_BITS-1:0] dram_req_tag,
  output logic [DATA_BITS-1:0]     dram_req_wdata,

  // DRAM return
  input  logic                     dram_rsp_valid,
  input  logic [DRAM_TAG_BITS-1:0] dram_rsp_tag,
  input  logic [DATA_BITS-1:0]     dram_rsp_data,

  // pass-through bus
  input  logic [XBAR_BITS-1:0]     xbar_in,
  output logic [XBAR_BITS-1:0]     xbar_out,

  // interrupt
  output logic                     fault_irq,

  // register port
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [5:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  // test
  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  // resets
  logic core_reset_n;
  logic reg_reset_n;
  logic bridge_running;
  logic rst;
  logic reg_rst;

  // register crossing
  logic        bridge_req;
  logic        bridge_write;
  logic [5:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  // configuration
  logic                  cfg_enable;
  logic                  cfg_enable_lookup;
  logic                  cfg_enable_queue;
  logic                  cfg_irq_enable;
  logic [ADDR_BITS-1:5]  cfg_table_base;
  logic                  cfg_flush;
  logic                  cfg_inval;
  logic [GROUP_BITS-1:0] cfg_inval_group;
  logic                  drain_request;
  logic                  intake_drained;

  // issue in C1
  logic                   engine_accept_ok;
  logic                   lk_valid;
  logic [SLOT_BITS-1:0]   lk_slot;
  logic                   lk_write;
  logic [SECTOR_BITS-1:0] lk_sector;
  logic [OWNER_BITS-1:0]  lk_owner;
  logic [L2_TAG_BITS-1:0] lk_tag;
  logic                   free_valid;
  logic [SLOT_BITS-1:0]   free_slot;
  logic                   read_push;
  logic                   write_buffer_push;
  logic [DATA_BITS-1:0]   write_buffer_data;

  // verdicts
  logic                   vd_lookup_valid;
  logic [SLOT_BITS-1:0]   vd_lookup_slot;
  logic                   vd_lookup_pass;
  logic                   vd_lookup_write;
  logic [SECTOR_BITS-1:0] vd_lookup_sector;
  logic [OWNER_BITS-1:0]  vd_lookup_owner;
  logic [ENTRY_BITS-1:0]  vd_lookup_entry;
  logic                   vd_replay_valid;
  logic [SLOT_BITS-1:0]   vd_replay_slot;
  logic                   vd_replay_pass;
  logic                   vd_replay_write;
  logic [SECTOR_BITS-1:0] vd_replay_sector;
  logic [OWNER_BITS-1:0]  vd_replay_owner;
  logic [ENTRY_BITS-1:0]  vd_replay_entry;
  logic                   drop_lookup;
  logic                   drop_replay;

  // between lookup and walker
  logic [GROUP_BITS-1:0]  lookup_c4_group;
  logic                   lookup_c4_held;
  logic [SLOT_BITS-1:0]   lookup_c5_slot;
  logic                   lookup_c5_write;
  logic [SECTOR_BITS-1:0] lookup_c5_sector;
  logic [OWNER_BITS-1:0]  lookup_c5_owner;
  logic                   lookup_c5_hit;
  logic                   lookup_c5_pass;
  logic [ENTRY_BITS-1:0]  lookup_c5_entry;
  logic                   lookup_c5_taken;
  logic                   fill_valid;
  logic [GROUP_BITS-1:0]  fill_group;
  logic [LINE_BITS-1:0]   fill_line;
  logic                   readback_valid;
  logic [GROUP_BITS-1:0]  readback_group;
  logic                   readback_done;
  logic                   readback_hit;
  logic [LINE_BITS-1:0]   readback_line;
  logic                   engine_idle;

  // table reads
  logic                   walk_req_valid;
  logic                   walk_req_ready;
  logic [WALK_BITS-1:0]   walk_req_walk;
  logic [ADDR_BITS-1:0]   walk_req_addr;
  logic                   walk_rsp_valid;
  logic [WALK_BITS-1:0]   walk_rsp_walk;
  logic [DATA_BITS-1:0]   walk_rsp_data;

  // DRAM queue
  logic                   queue_room;
  logic                   write_reserve;
  logic                   write_push;
  logic [SLOT_BITS-1:0]   write_push_slot;
  logic [SECTOR_BITS-1:0] write_push_sector;
  logic                   write_sent;
  logic [SLOT_BITS-1:0]   write_sent_slot;
  logic [SLOT_BITS-1:0]   held_lookup_slot;
  logic [SECTOR_BITS-1:0] held_lookup_sector;

  // return path
  logic                   read_return_valid;
  logic [SLOT_BITS-1:0]   read_return_slot;
  logic [SLOT_BITS-1:0]   read_return_tag_slot;
  logic [DATA_BITS-1:0]   return_data;
  logic [DATA_BITS-1:0]   bypass_data;
  logic                   return_write_valid;
  logic [SLOT_BITS-1:0]   return_write_slot;
  logic                   bypass_valid;
  logic                   bypass_load;
  logic [L2_TAG_BITS-1:0] bypass_tag;
  logic [4:1]             credit_at_least;
  logic [SLOT_GROUPS-1:0][4:1] group_credit_at_least;
  logic                   stage_read_valid;
  logic [SLOT_BITS-1:0]   stage_read_slot;
  logic [DATA_BITS-1:0]   stage_read_data;
  logic                   pick_valid;
  logic                   staged_valid;
  logic                   staged_zero;
  logic [L2_TAG_BITS-1:0] staged_tag;
  logic                   buffer_room;
  logic [1:0]             buffer_valid;
  logic [SLOT_BITS-1:0]   buffer_slot [2];

  // fault queue
  logic [4:0]             fault_count;
  logic                   fault_overflow;
  logic [SECTOR_BITS-1:0] fault_head_sector;
  logic                   fault_head_write;
  logic [OWNER_BITS-1:0]  fault_head_owner;
  logic [ENTRY_BITS-1:0]  fault_head_entry;
  logic                   fault_pop;
  logic                   fault_clear_overflow;

  // bits with no load
  logic                   unused_bits;

  // Synchronize the resets
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk     (clk),
    .reset   (1'b0),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_reg_reset_sync (
    .clk     (reg_clk),
    .reset   (1'b0),
    .async_in(reg_rst_n),
    .sync_out(reg_reset_n)
  );

  // Tell the core when the register bridge is out of reset
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_bridge_reset_sync (
    .clk     (clk),
    .reset   (1'b0),
    .async_in(reg_rst_n),
    .sync_out(bridge_running)
  );

  assign rst = !core_reset_n;
  assign reg_rst = !reg_reset_n;

  // Tie off the scan outputs, which the flow stitches
  assign scan_out = '0;
  assign unused_bits = ^{l2_req_addr[4:0], walk_req_addr[4:0], engine_idle, scan_in};

  // Pass-through stages
  xbar_pipe u_xbar_pipe (
    .clk     (clk),
    .xbar_in (xbar_in),
    .xbar_out(xbar_out)
  );

  // Register port
  reg_bridge u_reg_bridge (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .bridge_req  (bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr (bridge_addr),
    .bridge_wdata(bridge_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  regs u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .bridge_running      (bridge_running),
    .bridge_req          (bridge_req),
    .bridge_write        (bridge_write),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .core_ack            (core_ack),
    .core_rdata          (core_rdata),
    .cfg_enable          (cfg_enable),
    .cfg_enable_lookup   (cfg_enable_lookup),
    .cfg_enable_queue    (cfg_enable_queue),
    .cfg_irq_enable      (cfg_irq_enable),
    .cfg_table_base      (cfg_table_base),
    .cfg_flush           (cfg_flush),
    .cfg_inval           (cfg_inval),
    .cfg_inval_group     (cfg_inval_group),
    .drain_request       (drain_request),
    .intake_drained      (intake_drained),
    .fault_count         (fault_count),
    .fault_overflow      (fault_overflow),
    .fault_head_sector   (fault_head_sector),
    .fault_head_write    (fault_head_write),
    .fault_head_owner    (fault_head_owner),
    .fault_head_entry    (fault_head_entry),
    .fault_pop           (fault_pop),
    .fault_clear_overflow(fault_clear_overflow)
  );

  // Request intake
  intake u_intake (
    .clk               (clk),
    .rst               (rst),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_write      (l2_req_write),
    .l2_req_addr       (l2_req_addr[ADDR_BITS-1:5]),
    .l2_req_owner      (l2_req_owner),
    .l2_req_tag        (l2_req_tag),
    .l2_req_wdata      (l2_req_wdata),
    .engine_accept_ok  (engine_accept_ok),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .lk_valid          (lk_valid),
    .lk_slot           (lk_slot),
    .lk_write          (lk_write),
    .lk_sector         (lk_sector),
    .lk_owner          (lk_owner),
    .lk_tag            (lk_tag),
    .queue_room        (queue_room),
    .read_push         (read_push),
    .buffer_room       (buffer_room),
    .write_push        (write_buffer_push),
    .write_data        (write_buffer_data),
    .drop_lookup_valid (drop_lookup),
    .drop_lookup_slot  (vd_lookup_slot),
    .drop_replay_valid (drop_replay),
    .drop_replay_slot  (vd_replay_slot),
    .write_sent        (write_sent),
    .write_sent_slot   (write_sent_slot),
    .held_lookup_slot  (held_lookup_slot),
    .held_lookup_sector(held_lookup_sector),
    .drain_request     (drain_request),
    .drained           (intake_drained)
  );

  // Failing writes are dropped
  assign drop_lookup = vd_lookup_valid && vd_lookup_write && !vd_lookup_pass;
  assign drop_replay = vd_replay_valid && vd_replay_write && !vd_replay_pass;

  // Check engine
  lookup u_lookup (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lk_valid        (lk_valid),
    .lk_slot         (lk_slot),
    .lk_write        (lk_write),
    .lk_sector       (lk_sector),
    .lk_owner        (lk_owner),
    .cfg_enable      (cfg_enable_lookup),
    .cfg_flush       (cfg_flush),
    .cfg_inval       (cfg_inval),
    .cfg_inval_set   (cfg_inval_group[SET_BITS-1:0]),
    .fill_valid      (fill_valid),
    .fill_group      (fill_group),
    .fill_line       (fill_line),
    .readback_valid  (readback_valid),
    .readback_group  (readback_group),
    .readback_done   (readback_done),
    .readback_hit    (readback_hit),
    .readback_line   (readback_line),
    .lookup_c4_group (lookup_c4_group),
    .lookup_c5_slot  (lookup_c5_slot),
    .lookup_c5_write (lookup_c5_write),
    .lookup_c5_sector(lookup_c5_sector),
    .lookup_c5_owner (lookup_c5_owner),
    .lookup_c5_hit   (lookup_c5_hit),
    .lookup_c5_pass  (lookup_c5_pass),
    .lookup_c5_entry (lookup_c5_entry),
    .lookup_c4_held  (lookup_c4_held),
    .lookup_c5_taken (lookup_c5_taken),
    .vd_lookup_valid (vd_lookup_valid),
    .vd_lookup_slot  (vd_lookup_slot),
    .vd_lookup_pass  (vd_lookup_pass),
    .vd_lookup_write (vd_lookup_write),
    .vd_lookup_sector(vd_lookup_sector),
    .vd_lookup_owner (vd_lookup_owner),
    .vd_lookup_entry (vd_lookup_entry)
  );

  walker u_walker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_enable_queue(cfg_enable_queue),
    .cfg_table_base  (cfg_table_base),
    .cfg_flush       (cfg_flush),
    .cfg_inval       (cfg_inval),
    .cfg_inval_group (cfg_inval_group),
    .lookup_c4_group (lookup_c4_group),
    .lookup_c5_slot  (lookup_c5_slot),
    .lookup_c5_write (lookup_c5_write),
    .lookup_c5_sector(lookup_c5_sector),
    .lookup_c5_owner (lookup_c5_owner),
    .lookup_c5_hit   (lookup_c5_hit),
    .lookup_c5_pass  (lookup_c5_pass),
    .lookup_c5_entry (lookup_c5_entry),
    .lookup_c4_held  (lookup_c4_held),
    .lookup_c5_taken (lookup_c5_taken),
    .fill_valid      (fill_valid),
    .fill_group      (fill_group),
    .fill_line       (fill_line),
    .readback_valid  (readback_valid),
    .readback_group  (readback_group),
    .readback_done   (readback_done),
    .readback_hit    (readback_hit),
    .readback_line   (readback_line),
    .engine_accept_ok(engine_accept_ok),
    .engine_idle     (engine_idle),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_walk   (walk_req_walk),
    .walk_req_addr   (walk_req_addr),
    .walk_rsp_valid  (walk_rsp_valid),
    .walk_rsp_walk   (walk_rsp_walk),
    .walk_rsp_data   (walk_rsp_data),
    .vd_replay_valid (vd_replay_valid),
    .vd_replay_slot  (vd_replay_slot),
    .vd_replay_pass  (vd_replay_pass),
    .vd_replay_write (vd_replay_write),
    .vd_replay_sector(vd_replay_sector),
    .vd_replay_owner (vd_replay_owner),
    .vd_replay_entry (vd_replay_entry)
  );

  // Slot tracker
  tracker u_tracker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .alloc_valid       (lk_valid),
    .alloc_slot        (lk_slot),
    .alloc_write       (lk_write),
    .alloc_tag         (lk_tag),
    .vd_lookup_valid   (vd_lookup_valid),
    .vd_lookup_slot    (vd_lookup_slot),
    .vd_lookup_pass    (vd_lookup_pass),
    .vd_lookup_write   (vd_lookup_write),
    .vd_replay_valid   (vd_replay_valid),
    .vd_replay_slot    (vd_replay_slot),
    .vd_replay_pass    (vd_replay_pass),
    .vd_replay_write   (vd_replay_write),
    .return_valid      (read_return_valid),
    .return_slot       (read_return_slot),
    .return_tag_slot   (read_return_tag_slot),
    .return_write_valid(return_write_valid),
    .return_write_slot (return_write_slot),
    .bypass_valid      (bypass_valid),
    .bypass_load       (bypass_load),
    .bypass_tag        (bypass_tag),
    .credit_at_least   (credit_at_least),
    .group_credit_at_least(group_credit_at_least),
    .read_valid        (stage_read_valid),
    .read_slot         (stage_read_slot),
    .pick_valid        (pick_valid),
    .staged_valid      (staged_valid),
    .staged_zero       (staged_zero),
    .staged_tag        (staged_tag),
    .buffer_valid      (buffer_valid),
    .buffer_slot       (buffer_slot),
    .queue_room        (queue_room),
    .write_reserve     (write_reserve),
    .write_push        (write_push),
    .write_push_slot   (write_push_slot),
    .write_push_sector (write_push_sector),
    .held_lookup_slot  (held_lookup_slot),
    .held_lookup_sector(held_lookup_sector),
    .write_sent        (write_sent),
    .write_sent_slot   (write_sent_slot)
  );

  // Staging buffer
  staging u_staging (
    .clk               (clk),
    .rst               (rst),
    .push_valid        (write_buffer_push),
    .push_slot         (lk_slot),
    .push_data         (write_buffer_data),
    .buffer_room       (buffer_room),
    .buffer_valid      (buffer_valid),
    .buffer_slot       (buffer_slot),
    .drop_lookup_valid (drop_lookup),
    .drop_lookup_slot  (vd_lookup_slot),
    .drop_replay_valid (drop_replay),
    .drop_replay_slot  (vd_replay_slot),
    .return_write_valid(return_write_valid),
    .return_write_slot (return_write_slot),
    .return_data       (bypass_data),
    .read_valid        (stage_read_valid),
    .read_slot         (stage_read_slot),
    .read_data         (stage_read_data)
  );

  // Release unit
  release_unit u_release (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .l2_ret_valid        (l2_ret_valid),
    .l2_ret_tag          (l2_ret_tag),
    .l2_ret_data         (l2_ret_data),
    .l2_ret_fault        (l2_ret_fault),
    .l2_ret_credit       (l2_ret_credit),
    .credit_at_least     (credit_at_least),
    .group_credit_at_least(group_credit_at_least),
    .return_data         (return_data),
    .bypass_data         (bypass_data),
    .bypass_valid        (bypass_valid),
    .bypass_load         (bypass_load),
    .bypass_tag          (bypass_tag),
    .pick_valid          (pick_valid),
    .staged_valid        (staged_valid),
    .staged_zero         (staged_zero),
    .staged_tag          (staged_tag),
    .stage_read_data     (stage_read_data),
    .vd_lookup_valid     (vd_lookup_valid),
    .vd_lookup_pass      (vd_lookup_pass),
    .vd_lookup_write     (vd_lookup_write),
    .vd_lookup_sector    (vd_lookup_sector),
    .vd_lookup_owner     (vd_lookup_owner),
    .vd_lookup_entry     (vd_lookup_entry),
    .vd_replay_valid     (vd_replay_valid),
    .vd_replay_pass      (vd_replay_pass),
    .vd_replay_write     (vd_replay_write),
    .vd_replay_sector    (vd_replay_sector),
    .vd_replay_owner     (vd_replay_owner),
    .vd_replay_entry     (vd_replay_entry),
    .cfg_irq_enable      (cfg_irq_enable),
    .fault_count         (fault_count),
    .fault_overflow      (fault_overflow),
    .fault_head_sector   (fault_head_sector),
    .fault_head_write    (fault_head_write),
    .fault_head_owner    (fault_head_owner),
    .fault_head_entry    (fault_head_entry),
    .fault_pop           (fault_pop),
    .fault_clear_overflow(fault_clear_overflow),
    .fault_irq           (fault_irq)
  );

  // DRAM port
  dram_port u_dram_port (
    .clk              (clk),
    .rst              (rst),
    .dram_req_valid   (dram_req_valid),
    .dram_req_ready   (dram_req_ready),
    .dram_req_write   (dram_req_write),
    .dram_req_addr    (dram_req_addr),
    .dram_req_tag     (dram_req_tag),
    .dram_req_wdata   (dram_req_wdata),
    .dram_rsp_valid   (dram_rsp_valid),
    .dram_rsp_tag     (dram_rsp_tag),
    .dram_rsp_data    (dram_rsp_data),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_walk    (walk_req_walk),
    .walk_req_addr    (walk_req_addr[ADDR_BITS-1:5]),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_walk    (walk_rsp_walk),
    .walk_rsp_data    (walk_rsp_data),
    .read_push        (read_push),
    .read_sector      (lk_sector),
    .read_slot        (lk_slot),
    .write_reserve    (write_reserve),
    .write_push       (write_push),
    .write_sector     (write_push_sector),
    .write_slot       (write_push_slot),
    .write_data       (stage_read_data),
    .queue_room       (queue_room),
    .write_sent       (write_sent),
    .write_sent_slot  (write_sent_slot),
    .read_return_valid(read_return_valid),
    .read_return_slot (read_return_slot),
    .read_return_tag_slot(read_return_tag_slot),
    .return_data      (return_data)
  );

endmodule
