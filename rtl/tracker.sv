// Slot tracker

module tracker
  import parakeet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // free slots and allocation in C1
  output logic                   free_valid,
  output logic [SLOT_BITS-1:0]   free_slot,
  input  logic                   alloc_valid,
  input  logic [SLOT_BITS-1:0]   alloc_slot,
  input  logic                   alloc_write,
  input  logic [L2_TAG_BITS-1:0] alloc_tag,

  // verdicts
  input  logic                   vd_lookup_valid,
  input  logic [SLOT_BITS-1:0]   vd_lookup_slot,
  input  logic                   vd_lookup_pass,
  input  logic                   vd_lookup_write,
  input  logic                   vd_replay_valid,
  input  logic [SLOT_BITS-1:0]   vd_replay_slot,
  input  logic                   vd_replay_pass,
  input  logic                   vd_replay_write,

  // DRAM read returns in D1, staging write and bypass in D2
  input  logic                   return_valid,
  input  logic [SLOT_BITS-1:0]   return_slot,
  input  logic [SLOT_BITS-1:0]   return_tag_slot,
  output logic                   return_write_valid,
  output logic [SLOT_BITS-1:0]   return_write_slot,
  output logic                   bypass_valid,
  output logic                   bypass_load,
  output logic [L2_TAG_BITS-1:0] bypass_tag,

  // releases from staging
  input  logic [4:1]             credit_at_least,
  input  logic [SLOT_GROUPS-1:0][4:1] group_credit_at_least,
  output logic                   read_valid,
  output logic [SLOT_BITS-1:0]   read_slot,
  output logic                   pick_valid,
  output logic                   staged_valid,
  output logic                   staged_zero,
  output logic [L2_TAG_BITS-1:0] staged_tag,

  // checked writes
  input  logic [1:0]             buffer_valid,
  input  logic [SLOT_BITS-1:0]   buffer_slot [2],
  input  logic                   queue_room,
  output logic                   write_reserve,
  output logic                   write_push,
  output logic [SLOT_BITS-1:0]   write_push_slot,
  output logic [SECTOR_BITS-1:0] write_push_sector,
  output logic [SLOT_BITS-1:0]   held_lookup_slot,
  input  logic [SECTOR_BITS-1:0] held_lookup_sector,
  input  logic                   write_sent,
  input  logic [SLOT_BITS-1:0]   write_sent_slot
);

  localparam int SLOTS = TRACKED_READS;
  localparam int GROUPS = SLOT_GROUPS;
  localparam int MEMBERS = SLOTS / GROUPS;
  localparam int FREE_DEPTH = 4;
  localparam int WRITE_DEPTH = MAX_HELD_WRITES;
  localparam int WRITE_INDEX_BITS = $clog2(WRITE_DEPTH);

  // Decode a slot number through two nibble predecoders
  function automatic logic [SLOTS-1:0] decode_slot(input logic valid, input logic [SLOT_BITS-1:0] slot);
    logic [GROUPS-1:0]  upper;
    logic [MEMBERS-1:0] lower;
    upper = '0;
    lower = '0;
    upper[slot[7:4]] = valid;
    lower[slot[3:0]] = 1'b1;
    for (int index = 0; index < SLOTS; index++) begin
      decode_slot[index] = upper[index / MEMBERS] && lower[index % MEMBERS];
    end
  endfunction

  // Slot state and this cycle's early events
  typedef struct packed {
    logic busy;
    logic write;
    logic done;
    logic pass;
    logic arrived;
    logic staged;
    logic returned;
    logic ready;
    logic free;
    logic arrive;
    logic arrive_room;
    logic released;
    logic sent;
    logic ready_take;
    logic free_take;
  } slot_now_t;

  typedef struct packed {
    logic busy;
    logic done;
    logic pass;
    logic staged;
    logic returned;
    logic ready;
    logic free;
  } slot_next_t;

  typedef struct packed {
    logic bypass;
    logic stage;
  } return_step_t;

  // Step the return decision for one verdict case
  function automatic return_step_t step_return(input logic done, input logic pass, input logic room,
                                               input logic verdict, input logic verdict_pass);
    logic known;
    logic passed;
    known = done || verdict;
    passed = done ? pass : verdict && verdict_pass;
    step_return.bypass = room && passed;
    step_return.stage = !(room && passed) && !(known && !passed);
  endfunction

  // Step one slot for one verdict case
  function automatic slot_next_t step_slot(input slot_now_t now, input logic verdict, input logic verdict_pass);
    logic known;
    logic passed;
    logic bypass;
    logic stage;
    logic returned;
    logic write_done;
    logic freed;
    logic ready;
    known = now.done || verdict;
    passed = now.done ? now.pass : verdict && verdict_pass;
    bypass = now.arrive_room && passed;
    stage = now.arrive && !bypass && !(known && !passed);
    returned = now.released || bypass;
    write_done = now.sent || (verdict && now.write && !verdict_pass);
    freed = now.busy && (now.write ? write_done
      : (now.arrived || now.arrive) && (now.returned || returned));
    ready = (stage && known && passed) || (verdict && !now.write && (!verdict_pass || now.staged));

    step_slot.busy = now.busy && !freed;
    step_slot.done = now.done || verdict;
    step_slot.pass = verdict ? verdict_pass : now.pass;
    step_slot.staged = now.staged || stage;
    step_slot.returned = now.returned || returned;
    step_slot.ready = (now.ready || ready) && !now.ready_take;
    step_slot.free = (now.free || freed) && !now.free_take;
  endfunction

  // Per-slot state, held in clock-gated groups of sixteen slots
  logic [SLOTS-1:0]                   slot_busy;
  logic [SLOTS-1:0]                   slot_write;
  logic [SLOTS-1:0]                   slot_done;
  logic [SLOTS-1:0]                   slot_pass;
  logic [SLOTS-1:0]                   slot_arrived;
  logic [SLOTS-1:0]                   slot_staged;
  logic [SLOTS-1:0]                   slot_returned;
  logic [SLOTS-1:0][L2_TAG_BITS-1:0]  slot_tag;

  // release and free pools, ungated
  logic [SLOTS-1:0]                   slot_ready;
  logic [SLOTS-1:0]                   slot_free;

  // registered allocation
  logic                               alloc_q_valid;
  logic [SLOT_BITS-1:0]               alloc_q_slot;
  logic                               alloc_q_write;
  logic [L2_TAG_BITS-1:0]             alloc_q_tag;

  // decoded events
  logic [SLOTS-1:0]                   event_alloc;
  logic [SLOTS-1:0]                   event_passed;
  logic [SLOTS-1:0]                   event_failed;
  logic [SLOTS-1:0]                   event_arrive;
  logic [SLOTS-1:0]                   event_arrive_room;
  logic [SLOTS-1:0]                   event_release;
  logic [SLOTS-1:0]                   event_sent;
  logic [GROUPS-1:0]                  group_enable;

  // slot inputs and next state
  slot_now_t  [SLOTS-1:0]             slot_now;
  slot_next_t [SLOTS-1:0]             slot_next;

  // credits after last cycle's decisions
  logic                               pick_copy;
  logic [1:0]                         credit_pending;
  logic                               credit_one;
  logic                               credit_two;
  logic [GROUPS-1:0]                  group_room;
  logic                               ready_any;

  // DRAM return decision in D1
  logic                               return_room;
  logic                               return_forward_lookup;
  logic                               return_forward_replay;
  logic                               return_forward_pass;
  logic                               return_forward_fail;
  logic                               return_bypass;
  logic                               return_stage;
  logic                               return_slot_done;
  logic                               return_slot_pass;
  return_step_t                       return_none;
  return_step_t                       return_pass;
  return_step_t                       return_fail;

  // release heads, one per low slot nibble
  logic [GROUPS-1:0]                  ready_head_valid;
  logic [3:0]                         ready_head_member [GROUPS];
  logic [GROUPS-1:0]                  ready_head_zero;
  logic [SLOTS-1:0]                   ready_take;
  logic [GROUPS-1:0]                  ready_head_load;
  logic [3:0]                         ready_head_index [GROUPS];
  logic [3:0]                         ready_head_last [GROUPS];
  logic [GROUPS-1:0]                  ready_head_above;
  logic [3:0]                         ready_head_after [GROUPS];
  logic [3:0]                         last_head;
  logic                               head_found;
  logic [3:0]                         head_chosen;
  logic [GROUPS-1:0]                  head_above;

  // free heads, one per low slot nibble
  logic [GROUPS-1:0]                  free_head_valid;
  logic [3:0]                         free_head_member [GROUPS];
  logic [GROUPS-1:0]                  free_head_load;
  logic [3:0]                         free_head_index [GROUPS];
  logic [SLOTS-1:0]                   free_take;
  logic                               next_odd;
  logic                               free_found;
  logic [3:0]                         free_chosen;
  logic                               free_push;

  // free slot queue, entry 0 at the head
  logic [SLOT_BITS-1:0]               free_entry [FREE_DEPTH];
  logic [2:0]                         free_count;
  logic [SLOT_BITS-1:0]               free_new;
  logic [SLOT_BITS-1:0]               free_stay [FREE_DEPTH];
  logic [SLOT_BITS-1:0]               free_shift [FREE_DEPTH];

  // checked writes in verdict order
  logic [SLOT_BITS-1:0]               write_order [WRITE_DEPTH];
  logic [WRITE_INDEX_BITS-1:0]        write_head;
  logic [WRITE_INDEX_BITS-1:0]        write_tail;
  logic [WRITE_INDEX_BITS:0]          write_count;
  logic                               lookup_write_pass;
  logic                               replay_write_pass;
  logic [SLOT_BITS-1:0]               write_new_slot;
  logic [SLOT_BITS-1:0]               write_head_slot;
  logic                               write_ready;

  // release pipeline
  logic                               grant_release;
  logic                               grant_write;
  logic                               last_grant_write;
  logic                               p1_valid;
  logic                               p1_write;
  logic                               p1_zero;
  logic [SLOT_BITS-1:0]               p1_slot;
  logic                               p2_valid;
  logic                               p2_write;

  // Register the allocation, applied one cycle after C1
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q_valid <= 1'b0;
    end else begin
      alloc_q_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_q_slot <= alloc_slot;
    alloc_q_write <= alloc_write;
    alloc_q_tag <= alloc_tag;
  end

  // Decide the DRAM return for each verdict case. A verdict for the same slot
  // in this cycle is forwarded, so that the data is neither lost nor returned
  // twice. The verdict valids only select, because they arrive late.
  assign return_slot_done = slot_done[return_slot];
  assign return_slot_pass = slot_pass[return_slot];
  assign return_forward_lookup = vd_lookup_valid && vd_lookup_slot == return_slot;
  assign return_forward_replay = vd_replay_valid && vd_replay_slot == return_slot;
  assign return_forward_pass = (return_forward_lookup && vd_lookup_pass) || (return_forward_replay && vd_replay_pass);
  assign return_forward_fail = (return_forward_lookup && !vd_lookup_pass) || (return_forward_replay && !vd_replay_pass);

  // Take last cycle's releases and bypasses off the credit levels. The
  // pick is a copy of the P1 release flag, so that the credit select starts
  // at a flop with few loads.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_copy <= 1'b0;
    end else begin
      pick_copy <= grant_release;
    end
  end

  assign credit_pending = 2'(pick_copy) + 2'(bypass_valid);

  always_comb begin
    case (credit_pending)
      2'd0: begin
        credit_one = credit_at_least[1];
        credit_two = credit_at_least[2];
      end
      2'd1: begin
        credit_one = credit_at_least[2];
        credit_two = credit_at_least[3];
      end
      default: begin
        credit_one = credit_at_least[3];
        credit_two = credit_at_least[4];
      end
    endcase
  end

  // Bypass only when no staged release loads the return register in the
  // same cycle, and leave the last credit to a waiting staged release.
  assign ready_any = |ready_head_valid;
  assign return_room = !pick_copy && (credit_two || (credit_one && !ready_any));

  assign return_none = step_return(return_slot_done, return_slot_pass, return_room, 1'b0, 1'b0);
  assign return_pass = step_return(return_slot_done, return_slot_pass, return_room, 1'b1, 1'b1);
  assign return_fail = step_return(return_slot_done, return_slot_pass, return_room, 1'b1, 1'b0);

  always_comb begin
    if (return_forward_pass) begin
      return_bypass = return_valid && return_pass.bypass;
      return_stage = return_valid && return_pass.stage;
    end else if (return_forward_fail) begin
      return_bypass = return_valid && return_fail.bypass;
      return_stage = return_valid && return_fail.stage;
    end else begin
      return_bypass = return_valid && return_none.bypass;
      return_stage = return_valid && return_none.stage;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      return_write_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      return_write_valid <= return_stage;
      bypass_valid <= return_bypass;
    end
  end

  // Drive the return data enables from a copy without reset, so that the
  // wide load stays off bypass_valid and the credit count
  always_ff @(posedge clk) begin
    bypass_load <= return_bypass;
  end

  always_ff @(posedge clk) begin
    return_write_slot <= return_slot;
    bypass_tag <= slot_tag[return_tag_slot];
  end

  // Decode this cycle's events
  assign event_alloc = decode_slot(alloc_q_valid, alloc_q_slot);
  assign event_passed = decode_slot(vd_lookup_valid && vd_lookup_pass, vd_lookup_slot)
    | decode_slot(vd_replay_valid && vd_replay_pass, vd_replay_slot);
  assign event_failed = decode_slot(vd_lookup_valid && !vd_lookup_pass, vd_lookup_slot)
    | decode_slot(vd_replay_valid && !vd_replay_pass, vd_replay_slot);
  assign event_arrive = decode_slot(return_valid, return_slot);
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      event_arrive_room[slot] = event_arrive[slot] && group_room[slot/MEMBERS];
    end
  end
  assign event_release = decode_slot(p1_valid && !p1_write, p1_slot);
  assign event_sent = decode_slot(write_sent, write_sent_slot);

  // Prepare each slot's next state without a verdict, with a passing one and
  // with a failing one. The verdict valids and pass bits arrive late, so they
  // are folded into the upper predecoders and only select. A slot never gets
  // both verdicts in one cycle.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_now[slot].busy = slot_busy[slot];
      slot_now[slot].write = slot_write[slot];
      slot_now[slot].done = slot_done[slot];
      slot_now[slot].pass = slot_pass[slot];
      slot_now[slot].arrived = slot_arrived[slot];
      slot_now[slot].staged = slot_staged[slot];
      slot_now[slot].returned = slot_returned[slot];
      slot_now[slot].ready = slot_ready[slot];
      slot_now[slot].free = slot_free[slot];
      slot_now[slot].arrive = event_arrive[slot];
      slot_now[slot].released = event_release[slot];
      slot_now[slot].sent = event_sent[slot];
      slot_now[slot].arrive_room = event_arrive_room[slot];
      slot_now[slot].ready_take = ready_take[slot];
      slot_now[slot].free_take = free_take[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (event_passed[slot]) begin
        slot_next[slot] = step_slot(slot_now[slot], 1'b1, 1'b1);
      end else if (event_failed[slot]) begin
        slot_next[slot] = step_slot(slot_now[slot], 1'b1, 1'b0);
      end else begin
        slot_next[slot] = step_slot(slot_now[slot], 1'b0, 1'b0);
      end
    end
  end

  // Enable a group's clock only when one of its slots can change. The verdict
  // slots open their group's clock without the valids, because the valids
  // arrive too late for the ICG enable setup. A slot with no event keeps its
  // state, so the extra clock edges are harmless.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_enable[group] = rst
        || (alloc_q_valid && alloc_q_slot[7:4] == 4'(group))
        || vd_lookup_slot[7:4] == 4'(group)
        || vd_replay_slot[7:4] == 4'(group)
        || (return_valid && return_slot[7:4] == 4'(group))
        || (p1_valid && !p1_write && p1_slot[7:4] == 4'(group))
        || (write_sent && write_sent_slot[7:4] == 4'(group));
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                               group_clk;
    logic [MEMBERS-1:0]                 busy;
    logic [MEMBERS-1:0]                 write;
    logic [MEMBERS-1:0]                 done;
    logic [MEMBERS-1:0]                 pass;
    logic [MEMBERS-1:0]                 arrived;
    logic [MEMBERS-1:0]                 staged;
    logic [MEMBERS-1:0]                 returned;
    logic [MEMBERS-1:0][L2_TAG_BITS-1:0] tag;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (group_enable[group]),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    // Update the slots of this group
    always_ff @(posedge group_clk) begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (rst) begin
          busy[member] <= 1'b0;
          write[member] <= 1'b0;
          done[member] <= 1'b0;
          pass[member] <= 1'b0;
          arrived[member] <= 1'b0;
          staged[member] <= 1'b0;
          returned[member] <= 1'b0;
          tag[member] <= '0;
        end else if (event_alloc[group*MEMBERS+member]) begin
          busy[member] <= 1'b1;
          write[member] <= alloc_q_write;
          done[member] <= 1'b0;
          pass[member] <= 1'b0;
          arrived[member] <= 1'b0;
          staged[member] <= 1'b0;
          returned[member] <= 1'b0;
          tag[member] <= alloc_q_tag;
        end else begin
          busy[member] <= slot_next[group*MEMBERS+member].busy;
          done[member] <= slot_next[group*MEMBERS+member].done;
          pass[member] <= slot_next[group*MEMBERS+member].pass;
          arrived[member] <= arrived[member] || event_arrive[group*MEMBERS+member];
          staged[member] <= slot_next[group*MEMBERS+member].staged;
          returned[member] <= slot_next[group*MEMBERS+member].returned;
        end
      end
    end

    // Decide the bypass room of this group from its own copies of the pick,
    // the bypass flag and the credit levels. Each copy carries keep, because
    // synthesis would otherwise merge the equal flops back into one that
    // drives all 256 slots.
    logic                               room_pick;
    logic                               room_bypass;
    logic [1:0]                         room_pending;
    logic                               room_one;
    logic                               room_two;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        room_pick <= 1'b0;
        room_bypass <= 1'b0;
      end else begin
        room_pick <= grant_release;
        room_bypass <= return_bypass;
      end
    end

    assign room_pending = 2'(room_pick) + 2'(room_bypass);

    always_comb begin
      case (room_pending)
        2'd0: begin
          room_one = group_credit_at_least[group][1];
          room_two = group_credit_at_least[group][2];
        end
        2'd1: begin
          room_one = group_credit_at_least[group][2];
          room_two = group_credit_at_least[group][3];
        end
        default: begin
          room_one = group_credit_at_least[group][3];
          room_two = group_credit_at_least[group][4];
        end
      endcase
    end

    assign group_room[group] = !room_pick && (room_two || (room_one && !ready_any));

    assign slot_busy[group*MEMBERS +: MEMBERS] = busy;
    assign slot_write[group*MEMBERS +: MEMBERS] = write;
    assign slot_done[group*MEMBERS +: MEMBERS] = done;
    assign slot_pass[group*MEMBERS +: MEMBERS] = pass;
    assign slot_arrived[group*MEMBERS +: MEMBERS] = arrived;
    assign slot_staged[group*MEMBERS +: MEMBERS] = staged;
    assign slot_returned[group*MEMBERS +: MEMBERS] = returned;
    assign slot_tag[group*MEMBERS +: MEMBERS] = tag;
  end

  // Refill empty release heads from the ready slots of their nibble, round
  // robin from the member after the last one taken. A fixed priority would let
  // a stream of low-numbered slots hold a ready high-numbered one back for good.
  always_comb begin
    ready_take = '0;
    for (int head = 0; head < GROUPS; head++) begin
      ready_head_load[head] = 1'b0;
      ready_head_index[head] = '0;
      ready_head_above[head] = 1'b0;
      ready_head_after[head] = '0;
      for (int member = MEMBERS - 1; member >= 0; member--) begin
        if (slot_ready[member*GROUPS+head]) begin
          ready_head_load[head] = !ready_head_valid[head];
          ready_head_index[head] = 4'(member);
        end
        if (slot_ready[member*GROUPS+head] && 4'(member) > ready_head_last[head]) begin
          ready_head_above[head] = 1'b1;
          ready_head_after[head] = 4'(member);
        end
      end
      if (ready_head_above[head])
        ready_head_index[head] = ready_head_after[head];
      ready_take[ready_head_index[head]*GROUPS+head] = ready_head_load[head];
    end
  end

  always_ff @(posedge clk) begin
    for (int head = 0; head < GROUPS; head++) begin
      if (rst)
        ready_head_last[head] <= '0;
      else if (ready_head_load[head])
        ready_head_last[head] <= ready_head_index[head];
    end
  end

  // Refill empty free heads from the free slots of their nibble
  always_comb begin
    free_take = '0;
    for (int head = 0; head < GROUPS; head++) begin
      free_head_load[head] = 1'b0;
      free_head_index[head] = '0;
      for (int member = MEMBERS - 1; member >= 0; member--) begin
        if (slot_free[member*GROUPS+head]) begin
          free_head_load[head] = !free_head_valid[head];
          free_head_index[head] = 4'(member);
        end
      end
      free_take[free_head_index[head]*GROUPS+head] = free_head_load[head];
    end
  end

  // Update the ready and free pools
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ready <= '0;
      slot_free <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_ready[slot] <= slot_next[slot].ready;
        slot_free[slot] <= slot_next[slot].free;
      end
    end
  end

  // Pick the next release head round robin
  always_comb begin
    for (int head = 0; head < GROUPS; head++) begin
      head_above[head] = ready_head_valid[head] && 4'(head) > last_head;
    end
    head_found = 1'b0;
    head_chosen = '0;
    for (int head = GROUPS - 1; head >= 0; head--) begin
      if (ready_head_valid[head]) begin
        head_found = 1'b1;
        head_chosen = 4'(head);
      end
    end
    for (int head = GROUPS - 1; head >= 0; head--) begin
      if (head_above[head]) begin
        head_chosen = 4'(head);
      end
    end
  end

  // Pick the next free head, alternating even and odd slots
  always_comb begin
    free_found = 1'b0;
    free_chosen = '0;
    for (int head = GROUPS - 1; head >= 0; head--) begin
      if (free_head_valid[head] && head[0] != next_odd) begin
        free_found = 1'b1;
        free_chosen = 4'(head);
      end
    end
    for (int head = GROUPS - 1; head >= 0; head--) begin
      if (free_head_valid[head] && head[0] == next_odd) begin
        free_found = 1'b1;
        free_chosen = 4'(head);
      end
    end
  end

  assign free_push = free_found && free_count < 3'(FREE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_head_valid <= '0;
      free_head_valid <= '0;
      last_head <= '0;
      next_odd <= 1'b0;
    end else begin
      for (int head = 0; head < GROUPS; head++) begin
        if (ready_head_load[head]) begin
          ready_head_valid[head] <= 1'b1;
        end else if (grant_release && head_chosen == 4'(head)) begin
          ready_head_valid[head] <= 1'b0;
        end
        if (free_head_load[head]) begin
          free_head_valid[head] <= 1'b1;
        end else if (free_push && free_chosen == 4'(head)) begin
          free_head_valid[head] <= 1'b0;
        end
      end
      if (grant_release) begin
        last_head <= head_chosen;
      end
      if (free_push) begin
        next_odd <= !free_chosen[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int head = 0; head < GROUPS; head++) begin
      if (ready_head_load[head]) begin
        ready_head_member[head] <= ready_head_index[head];
        ready_head_zero[head] <= !slot_pass[ready_head_index[head]*GROUPS+head];
      end
      if (free_head_load[head]) begin
        free_head_member[head] <= free_head_index[head];
      end
    end
  end

  // Queue free slots for the intake
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
    end else begin
      free_count <= free_count + 3'(free_push) - 3'(alloc_valid);
    end
  end

  // Prepare both outcomes so that the late allocation only selects
  assign free_new = {free_head_member[free_chosen], free_chosen};

  always_comb begin
    for (int entry = 0; entry < FREE_DEPTH; entry++) begin
      free_stay[entry] = (free_push && 3'(entry) == free_count) ? free_new : free_entry[entry];
      if (free_push && 3'(entry) == free_count - 3'd1) begin
        free_shift[entry] = free_new;
      end else if (entry < FREE_DEPTH - 1) begin
        free_shift[entry] = free_entry[entry+1];
      end else begin
        free_shift[entry] = free_entry[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FREE_DEPTH; entry++) begin
      free_entry[entry] <= alloc_valid ? free_shift[entry] : free_stay[entry];
    end
  end

  assign free_valid = free_count != '0;
  assign free_slot = free_entry[0];

  // Queue passing writes in verdict order, the lookup's first
  assign lookup_write_pass = vd_lookup_valid && vd_lookup_write && vd_lookup_pass;
  assign replay_write_pass = vd_replay_valid && vd_replay_write && vd_replay_pass;

  // Select the new slot once, so that the late pass steers 8 bits and not
  // every entry of the queue
  assign write_new_slot = lookup_write_pass ? vd_lookup_slot : vd_replay_slot;

  // Write the two free entries at the tail every cycle, so that the late
  // verdict valids steer only the data and never the load enables
  always_ff @(posedge clk) begin
    if (write_count < (WRITE_INDEX_BITS+1)'(WRITE_DEPTH)) begin
      write_order[write_tail] <= write_new_slot;
    end
    if (write_count < (WRITE_INDEX_BITS+1)'(WRITE_DEPTH - 1)) begin
      write_order[write_tail + 1'b1] <= vd_replay_slot;
    end
  end

  // Keep the head slot in a register, so that the write's release decision
  // starts from flops
  always_ff @(posedge clk) begin
    if (write_count == '0 || (write_count == 1 && grant_write)) begin
      write_head_slot <= write_new_slot;
    end else if (grant_write) begin
      write_head_slot <= write_order[write_head + 1'b1];
    end
  end

  // Release a write only after its data has left the staging buffer
  assign write_ready = write_count != '0 && queue_room
    && !(buffer_valid[0] && buffer_slot[0] == write_head_slot)
    && !(buffer_valid[1] && buffer_slot[1] == write_head_slot);

  // Share the staging read port between releases and writes
  always_comb begin
    grant_release = head_found && credit_one && !(write_ready && !last_grant_write);
    grant_write = write_ready && !grant_release;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
      last_grant_write <= 1'b0;
    end else begin
      write_tail <= write_tail + WRITE_INDEX_BITS'(lookup_write_pass) + WRITE_INDEX_BITS'(replay_write_pass);
      if (grant_write) begin
        write_head <= write_head + 1'b1;
      end
      write_count <= write_count + (WRITE_INDEX_BITS+1)'(lookup_write_pass) + (WRITE_INDEX_BITS+1)'(replay_write_pass)
        - (WRITE_INDEX_BITS+1)'(grant_write);
      if (grant_release || grant_write) begin
        last_grant_write <= grant_write;
      end
    end
  end

  assign write_reserve = grant_write;

  // Move the release through P1 (staging read) and P2 (return or push)
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_write <= 1'b0;
      p2_valid <= 1'b0;
      p2_write <= 1'b0;
    end else begin
      p1_valid <= grant_release || grant_write;
      p1_write <= grant_write;
      p2_valid <= p1_valid;
      p2_write <= p1_write;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_write) begin
      p1_slot <= write_head_slot;
      p1_zero <= 1'b0;
    end else begin
      p1_slot <= {ready_head_member[head_chosen], head_chosen};
      p1_zero <= ready_head_zero[head_chosen];
    end
    staged_zero <= p1_zero;
    staged_tag <= slot_tag[p1_slot];
    write_push_slot <= p1_slot;
    write_push_sector <= held_lookup_sector;
  end

  assign read_valid = p1_valid && !p1_zero;
  assign read_slot = p1_slot;
  assign held_lookup_slot = write_head_slot;
  assign pick_valid = p1_valid && !p1_write;
  assign staged_valid = p2_valid && !p2_write;
  assign write_push = p2_valid && p2_write;

endmodule
