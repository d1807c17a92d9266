// Ownership table walker

module walker
  import parakeet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   cfg_enable,
  input  logic                   cfg_enable_queue,
  input  logic [ADDR_BITS-1:5]   cfg_table_base,
  input  logic                   cfg_flush,
  input  logic                   cfg_inval,
  input  logic [GROUP_BITS-1:0]  cfg_inval_group,

  input  logic [GROUP_BITS-1:0]  lookup_c4_group,
  input  logic [SLOT_BITS-1:0]   lookup_c5_slot,
  input  logic                   lookup_c5_write,
  input  logic [SECTOR_BITS-1:0] lookup_c5_sector,
  input  logic [OWNER_BITS-1:0]  lookup_c5_owner,
  input  logic                   lookup_c5_hit,
  input  logic                   lookup_c5_pass,
  input  logic [ENTRY_BITS-1:0]  lookup_c5_entry,
  output logic                   lookup_c4_held,
  input  logic                   lookup_c5_taken,

  output logic                   fill_valid,
  output logic [GROUP_BITS-1:0]  fill_group,
  output logic [LINE_BITS-1:0]   fill_line,
  output logic                   readback_valid,
  output logic [GROUP_BITS-1:0]  readback_group,
  input  logic                   readback_done,
  input  logic                   readback_hit,
  input  logic [LINE_BITS-1:0]   readback_line,

  output logic                   engine_accept_ok,
  output logic                   engine_idle,

  output logic                   walk_req_valid,
  input  logic                   walk_req_ready,
  output logic [WALK_BITS-1:0]   walk_req_walk,
  output logic [ADDR_BITS-1:0]   walk_req_addr,
  input  logic                   walk_rsp_valid,
  input  logic [WALK_BITS-1:0]   walk_rsp_walk,
  input  logic [LINE_BITS-1:0]   walk_rsp_data,

  output logic                   vd_replay_valid,
  output logic [SLOT_BITS-1:0]   vd_replay_slot,
  output logic                   vd_replay_pass,
  output logic                   vd_replay_write,
  output logic [SECTOR_BITS-1:0] vd_replay_sector,
  output logic [OWNER_BITS-1:0]  vd_replay_owner,
  output logic [ENTRY_BITS-1:0]  vd_replay_entry
);

  // The queue holds every lookup that can reach C5 after it first fills:
  // the entering one, C4 to C1, the C0 of that cycle and one more accepted
  // before engine_accept_ok falls.
  localparam int QUEUE_DEPTH = 7;
  localparam int QUEUE_COUNT_BITS = 3;
  localparam int BUFFERS = 2;
  localparam int PARK_MACROS = 2;
  localparam int PARK_ROW_BITS = SLOT_BITS - 1;
  localparam int PARK_BUFFER_DEPTH = 2;
  localparam int RECORD_BITS = 28;
  localparam int LOW_SECTOR_BITS = SECTOR_BITS - GROUP_BITS;
  localparam int NEXT_GROUPS = TRACKED_READS / 16;

  // A returned line is installed two cycles after it arrives, and lookups
  // addressed up to the cycle before the install still reach C5 three cycles
  // later. The walk is kept that long so that they merge into it.
  localparam logic [2:0] LINGER_START = 3'd5;

  typedef enum logic [2:0] {
    WALK_FREE,
    WALK_ISSUE,
    WALK_SENT,
    WALK_REPLAY,
    WALK_UNBUFFERED,
    WALK_READBACK,
    WALK_REISSUE
  } walk_state_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]   slot;
    logic                   write;
    logic [SECTOR_BITS-1:0] sector;
    logic [OWNER_BITS-1:0]  owner;
    logic                   hit;
    logic                   pass;
    logic [ENTRY_BITS-1:0]  entry;
  } check_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]   slot;
    logic                   pass;
    logic                   write;
    logic [SECTOR_BITS-1:0] sector;
    logic [OWNER_BITS-1:0]  owner;
    logic [ENTRY_BITS-1:0]  entry;
  } verdict_t;

  // Park record layout
  typedef struct packed {
    logic                       write;
    logic [OWNER_BITS-1:0]      owner;
    logic [LOW_SECTOR_BITS-1:0] low_sector;
  } record_t;

  // Walk table
  walk_state_t           walk_state [WALKS];
  logic [WALKS-1:0]      walk_stale;
  logic [WALKS-1:0]      walk_listed;
  logic [GROUP_BITS-1:0] walk_group [WALKS];
  logic [SLOT_BITS-1:0]  walk_head [WALKS];
  logic [SLOT_BITS-1:0]  walk_tail [WALKS];
  logic [WALKS-1:0]      walk_wait [WALKS];
  logic [WALKS-1:0]      walk_buffer;
  logic [WALKS-1:0]      walk_reserved;
  logic [WALKS-1:0]      walk_enable;
  logic [WALKS-1:0]      walk_live;

  walk_state_t           state_next [WALKS];
  logic [WALKS-1:0]      stale_next;
  logic [WALKS-1:0]      listed_next;
  logic [SLOT_BITS-1:0]  head_next [WALKS];
  logic [SLOT_BITS-1:0]  tail_next [WALKS];
  logic [WALKS-1:0]      wait_next [WALKS];
  logic [WALKS-1:0]      buffer_next;
  logic [WALKS-1:0]      reserved_next;

  // Queue of lookups waiting for the walk table
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic [QUEUE_COUNT_BITS-1:0] queue_count_next;
  check_t                      queue_check [QUEUE_DEPTH];
  logic [WALKS-1:0]            queue_same [QUEUE_DEPTH];
  logic                        queue_busy;
  logic                        queue_busy_link;
  logic                        queue_pop;
  logic                        queue_push;
  logic [QUEUE_DEPTH-1:0]      queue_forward;
  check_t                      queue_check_next [QUEUE_DEPTH];
  logic [WALKS-1:0]            queue_same_next [QUEUE_DEPTH];

  // Search vectors
  logic [WALKS-1:0]      presearch_same;
  logic                  presearch_forward;
  logic                  alloc_last_valid;
  logic [WALK_BITS-1:0]  alloc_last_index;
  logic [WALKS-1:0]      presearch_match;
  logic                  presearch_subject;

  check_t                c5_check;
  logic [WALKS-1:0]      c5_same;
  logic [WALKS-1:0]      c5_match;
  logic                  c5_any;
  logic                  c5_forward;
  logic [WALKS-1:0]      live_next;
  logic [WALKS-1:0]      c5_same_next;
  logic                  held_next;

  check_t                subject;
  logic [GROUP_BITS-1:0] subject_group;
  logic                  subject_valid;
  logic [WALKS-1:0]      subject_same;
  logic [WALKS-1:0]      subject_match;
  logic [WALKS-1:0]      subject_waits;
  logic                  subject_any;
  logic                  subject_enable;
  logic                  subject_park;
  logic                  subject_alloc;
  logic                  subject_direct;
  logic                  direct_take;

  logic [WALKS-1:0]      free_vector;
  logic                  free_any;
  logic [WALK_BITS-1:0]  free_index;
  logic [WALKS-1:0]      alloc_onehot;
  logic [WALKS-1:0]      merge_hit;

  // Park list linking
  logic                  park_valid;
  logic [SLOT_BITS-1:0]  park_slot;
  record_t               park_record;
  logic                  link_valid;
  logic [SLOT_BITS-1:0]  link_tail;
  logic [SLOT_BITS-1:0]  next_pointer [TRACKED_READS];

  // Walk ends
  logic [WALKS-1:0]      walk_held;
  logic [WALKS-1:0]      walk_quiet;
  logic [WALKS-1:0]      walk_release;
  logic [BUFFERS-1:0]    replay_tail_busy;
  logic [WALKS-1:0]      walk_end;
  logic [WALKS-1:0]      stale_mark;

  // Line buffers and their replay contexts
  logic [BUFFERS-1:0]    ctx_busy;
  logic [BUFFERS-1:0]    ctx_loaded;
  logic [BUFFERS-1:0]    ctx_enable;
  logic [WALK_BITS-1:0]  ctx_walk [BUFFERS];
  logic [GROUP_BITS-1:0] ctx_group [BUFFERS];
  logic [SLOT_BITS-1:0]  ctx_pointer [BUFFERS];
  logic [BUFFERS-1:0]    ctx_at_tail;
  logic [SLOT_BITS-1:0]  ctx_next [BUFFERS];
  logic [BUFFERS-1:0]    ctx_last;
  logic [2:0]            ctx_linger [BUFFERS];
  logic [LINE_BITS-1:0]  line_buffer [BUFFERS];
  logic [BUFFERS-1:0]    ctx_release;
  logic [BUFFERS-1:0]    buffer_free;
  logic                  buffer_free_any;
  logic                  buffer_pick;
  logic [BUFFERS-1:0]    line_load;
  logic [LINE_BITS-1:0]  line_source [BUFFERS];
  logic [BUFFERS-1:0]    line_from_readback;

  // Returns and fills
  logic                  return_reserved;
  logic                  return_buffered;
  logic                  return_buffer;
  logic                  s1_valid;
  logic [WALK_BITS-1:0]  s1_walk;
  logic [GROUP_BITS-1:0] s1_group;
  logic [LINE_BITS-1:0]  s1_line;
  logic [LINE_BITS-1:0]  s2_line;
  logic                  s1_stale;

  // Line read-back
  logic [WALKS-1:0]      readback_candidates;
  logic                  readback_want;
  logic                  readback_start;
  logic [WALK_BITS-1:0]  readback_pick;
  logic                  readback_busy;
  logic [1:0]            readback_phase;
  logic [WALK_BITS-1:0]  readback_walk;
  logic                  readback_buffer;

  // Buffer reservation for a stale walk's second table read
  logic [WALKS-1:0]      reserve_candidates;
  logic                  reserve_want;
  logic                  reserve_start;
  logic [WALK_BITS-1:0]  reserve_pick;

  // Walk requests
  logic [WALKS-1:0]      issue_candidates;
  logic                  issue_load;
  logic                  issue_move;
  logic                  issue_valid;
  logic [WALK_BITS-1:0]  issue_walk;
  logic [GROUP_BITS-1:0] issue_group;
  logic [WALK_BITS-1:0]  issue_pick;

  // Replay
  logic                  replay_turn;
  logic [BUFFERS-1:0]    ctx_active;
  logic                  replay_any;
  logic                  replay_ctx;
  logic [WALK_BITS-1:0]  replay_walk;
  logic [SLOT_BITS-1:0]  replay_pointer;
  logic                  replay_last;
  logic                  replay_issue;
  logic                  replay_macro;
  logic [PARK_ROW_BITS-1:0] replay_row;
  logic [PARK_MACROS-1:0] replay_read;
  logic                  forward_hit;
  record_t               forward_record;
  logic                  r1_valid;
  logic                  r1_ctx;
  logic [SLOT_BITS-1:0]  r1_slot;
  logic                  r1_forward;
  logic                  r1_macro;
  record_t               r1_record;
  record_t               replay_record;
  logic [LINE_BITS-1:0]  replay_line;
  logic [ENTRY_BITS-1:0] line_entry [16];
  logic [15:0]           owner_match;
  logic [15:0]           granule_select;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic [GRANULE_BITS-1:0] replay_granule;
  logic                  replay_checked;
  logic                  replay_pass;
  logic                  direct_valid;
  verdict_t              direct_verdict;

  // Park macros and their write buffers
  logic [1:0]              park_count [PARK_MACROS];
  logic [PARK_ROW_BITS-1:0] park_row [PARK_MACROS][PARK_BUFFER_DEPTH];
  record_t                 park_data [PARK_MACROS][PARK_BUFFER_DEPTH];
  logic [PARK_MACROS-1:0]  park_drain;
  logic [PARK_MACROS-1:0]  park_full;
  logic [PARK_MACROS-1:0]  park_push;
  logic [PARK_MACROS-1:0]  park_place;
  logic [PARK_MACROS-1:0]                    park_enable;
  logic [PARK_MACROS-1:0][PARK_ROW_BITS-1:0] park_address;
  logic [PARK_MACROS-1:0][63:0]              park_write_data;
  logic [PARK_MACROS-1:0][63:0]              park_read_data;

  // Decode the walk table
  always_comb begin
    for (int k = 0; k < WALKS; k++) begin
      walk_live[k] = walk_state[k] != WALK_FREE;
      free_vector[k] = walk_state[k] == WALK_FREE;
      issue_candidates[k] = (walk_state[k] == WALK_ISSUE) && (walk_wait[k] == '0);
      readback_candidates[k] = (walk_state[k] == WALK_UNBUFFERED) && walk_listed[k] && !walk_stale[k];
      reserve_candidates[k] = walk_state[k] == WALK_REISSUE;
      stale_mark[k] = cfg_flush || (cfg_inval && (walk_group[k] == cfg_inval_group));
    end
  end

  // Pick free, issuing and read-back walks
  always_comb begin
    free_index = '0;
    issue_pick = '0;
    readback_pick = '0;
    reserve_pick = '0;
    for (int k = WALKS - 1; k >= 0; k--) begin
      if (free_vector[k])
        free_index = WALK_BITS'(k);
      if (issue_candidates[k])
        issue_pick = WALK_BITS'(k);
      if (readback_candidates[k])
        readback_pick = WALK_BITS'(k);
      if (reserve_candidates[k])
        reserve_pick = WALK_BITS'(k);
    end
  end

  assign free_any = |free_vector;

  // Search the table for the lookup in C4
  always_comb begin
    for (int k = 0; k < WALKS; k++)
      presearch_match[k] = walk_live[k] && (walk_group[k] == lookup_c4_group);
  end

  assign presearch_subject = subject_valid && (subject_group == lookup_c4_group);

  always_ff @(posedge clk) begin
    if (rst) begin
      presearch_same <= '0;
      presearch_forward <= 1'b0;
      alloc_last_valid <= 1'b0;
      alloc_last_index <= '0;
    end else begin
      presearch_same <= presearch_match;
      presearch_forward <= presearch_subject;
      alloc_last_valid <= subject_alloc;
      alloc_last_index <= free_index;
    end
  end

  // Complete the C5 vector with last cycle's allocation
  always_comb begin
    c5_same = presearch_same;
    if (alloc_last_valid && presearch_forward)
      c5_same[alloc_last_index] = 1'b1;
  end

  assign c5_check.slot = lookup_c5_slot;
  assign c5_check.write = lookup_c5_write;
  assign c5_check.sector = lookup_c5_sector;
  assign c5_check.owner = lookup_c5_owner;
  assign c5_check.hit = lookup_c5_hit;
  assign c5_check.pass = lookup_c5_pass;
  assign c5_check.entry = lookup_c5_entry;

  assign c5_match = c5_same & walk_live & ~walk_stale;
  assign c5_any = |c5_match;

  // Writes that hit while their group has a live walk park behind it, so that
  // writes to one group get verdicts in acceptance order. A queued verdict on
  // its way to the replay port holds them back for the same reason.
  // The hold is computed a cycle ahead from the next walk table and queue
  // state, and the lookup registers the take decision with it in C4.
  always_comb begin
    for (int k = 0; k < WALKS; k++)
      live_next[k] = (walk_live[k] && !walk_end[k]) || alloc_onehot[k];
    c5_same_next = presearch_match;
    if (subject_alloc && presearch_subject)
      c5_same_next[free_index] = 1'b1;
  end

  assign held_next = (queue_count_next != '0) || direct_take || direct_valid || ((c5_same_next & live_next & ~stale_next) != '0);

  assign lookup_c4_held = held_next;

  // Keep copies of the busy flag for the walk match and for each group of
  // next pointers, so that the park links start from flops with few loads.
  // Every copy carries keep, because synthesis would merge equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_busy <= 1'b0;
    end else begin
      queue_busy <= queue_count_next != '0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_busy_link <= 1'b0;
    end else begin
      queue_busy_link <= queue_count_next != '0;
    end
  end

  // Choose the subject of this cycle's merge or allocation
  assign subject = queue_busy ? queue_check[0] : c5_check;
  assign subject_group = subject.sector[SECTOR_BITS-1:LOW_SECTOR_BITS];
  assign subject_same = queue_busy_link ? queue_same[0] : c5_same;
  assign subject_valid = queue_busy || lookup_c5_taken;
  assign subject_match = subject_same & walk_live & ~walk_stale;
  assign subject_waits = subject_same & walk_live & walk_stale;
  assign subject_any = |subject_match;

  // A check taken in C5 was taken under the ENABLE of its C4, so only a
  // queued check looks at the current ENABLE
  assign subject_enable = !queue_busy || cfg_enable_queue;
  assign subject_park = subject_valid && subject_enable && subject_any;
  assign subject_alloc = subject_valid && subject_enable && !subject_any && !subject.hit && free_any;
  assign subject_direct = queue_busy && (!cfg_enable_queue || (!subject_any && subject.hit));
  assign direct_take = subject_direct && !direct_valid;

  assign alloc_onehot = subject_alloc ? (WALKS'(1) << free_index) : '0;
  assign merge_hit = subject_park ? subject_match : '0;

  // Queue moves
  assign queue_pop = queue_busy && (subject_park || subject_alloc || direct_take);
  assign queue_push = lookup_c5_taken && (queue_busy || (!c5_any && (lookup_c5_hit || !free_any)));
  assign c5_forward = lookup_c5_sector[SECTOR_BITS-1:LOW_SECTOR_BITS] == subject_group;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++)
      queue_forward[e] = queue_check[e].sector[SECTOR_BITS-1:LOW_SECTOR_BITS] == subject_group;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  assign queue_count_next = queue_count + QUEUE_COUNT_BITS'(queue_push) - QUEUE_COUNT_BITS'(queue_pop);

  // Shift the queue and keep each entry's walk vector current
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_check_next[e] = queue_check[e];
      queue_same_next[e] = queue_same[e];
      if (subject_alloc)
        queue_same_next[e][free_index] = queue_forward[e];
    end
    if (queue_pop) begin
      for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
        queue_check_next[e] = queue_check_next[e+1];
        queue_same_next[e] = queue_same_next[e+1];
      end
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_push && (QUEUE_COUNT_BITS'(e) == queue_count - QUEUE_COUNT_BITS'(queue_pop))) begin
        queue_check_next[e] = c5_check;
        queue_same_next[e] = c5_same;
        if (subject_alloc)
          queue_same_next[e][free_index] = c5_forward;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_check[e] <= queue_check_next[e];
      queue_same[e] <= queue_same_next[e];
    end
  end

  // Keep walks that queued lookups will merge into
  always_comb begin
    walk_held = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (QUEUE_COUNT_BITS'(e) < queue_count)
        walk_held = walk_held | queue_same[e];
    end
    walk_held = walk_held & ~walk_stale;
  end

  // Link the parked check to its walk
  assign park_valid = subject_park || subject_alloc;
  assign park_slot = subject.slot;
  assign park_record.write = subject.write;
  assign park_record.owner = subject.owner;
  assign park_record.low_sector = subject.sector[LOW_SECTOR_BITS-1:0];
  assign link_valid = subject_park && ((subject_match & walk_listed) != '0);

  always_comb begin
    link_tail = '0;
    for (int k = 0; k < WALKS; k++) begin
      if (subject_match[k])
        link_tail = link_tail | walk_tail[k];
    end
  end

  // Keep a walk until its last replay verdict is out, so that a later write
  // hit to the group can never get its verdict in the same cycle.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++)
      replay_tail_busy[b] = r1_valid && (r1_ctx == 1'(b));
  end

  // Decide which walks finish or give up their line buffer
  always_comb begin
    for (int k = 0; k < WALKS; k++) begin
      walk_quiet[k] = !walk_listed[k] && !merge_hit[k];
      walk_release[k] = (walk_state[k] == WALK_REPLAY) && walk_quiet[k] && (ctx_linger[walk_buffer[k]] == '0) && !replay_tail_busy[walk_buffer[k]];
      walk_end[k] = (walk_release[k] && !walk_held[k]) || ((walk_state[k] == WALK_UNBUFFERED) && walk_quiet[k] && !walk_held[k]);
    end
  end

  always_comb begin
    ctx_release = '0;
    for (int k = 0; k < WALKS; k++) begin
      if (walk_release[k])
        ctx_release[walk_buffer[k]] = 1'b1;
    end
  end

  // Find a free line buffer
  assign buffer_free = ~ctx_busy;
  assign buffer_free_any = |buffer_free;
  assign buffer_pick = !buffer_free[0];

  // Load a return into its reserved buffer, or else into a free one
  assign return_reserved = walk_reserved[walk_rsp_walk];
  assign return_buffered = walk_rsp_valid && (return_reserved || buffer_free_any);
  assign return_buffer = return_reserved ? walk_buffer[walk_rsp_walk] : buffer_pick;

  // Reserve a free buffer for a stale walk before it reads the table again,
  // so that its second return always finds one and it never reads a third time.
  // Reservations go ahead of read-backs and, like them, wait for a cycle with no return.
  assign reserve_want = buffer_free_any && (reserve_candidates != '0);
  assign reserve_start = reserve_want && !walk_rsp_valid;

  // Start a read-back only in a cycle with no return, so that its SRAM cycle
  // and the fill of that return never fall together.
  assign readback_want = !readback_busy && buffer_free_any && (readback_candidates != '0) && !reserve_want;
  assign readback_start = readback_want && !walk_rsp_valid;

  // Give up intake cycles for fills, read-backs and a busy queue
  assign engine_accept_ok = !(walk_rsp_valid || readback_want || queue_busy);
  assign engine_idle = (walk_live == '0) && !queue_busy && !direct_valid;

  // Choose the replay context
  assign ctx_active = ctx_busy & ctx_loaded;
  assign replay_any = ctx_active != '0;
  assign replay_ctx = (ctx_active == 2'b11) ? replay_turn : ctx_active[1];
  assign replay_walk = ctx_walk[replay_ctx];
  assign replay_pointer = ctx_pointer[replay_ctx];
  assign replay_last = ctx_last[replay_ctx];

  // Follow each context's list on its own pointer, so that the 256:1 next
  // pointer read never waits for the context choice
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      ctx_next[b] = next_pointer[ctx_pointer[b]];
      ctx_last[b] = ctx_pointer[b] == walk_tail[ctx_walk[b]];
    end
  end

  assign replay_macro = replay_pointer[0];
  assign replay_row = replay_pointer[SLOT_BITS-1:1];

  // Forward a record that is still in the write buffer
  always_comb begin
    forward_hit = 1'b0;
    forward_record = park_data[replay_macro][0];
    for (int i = 0; i < PARK_BUFFER_DEPTH; i++) begin
      if ((2'(i) < park_count[replay_macro]) && (park_row[replay_macro][i] == replay_row)) begin
        forward_hit = 1'b1;
        forward_record = park_data[replay_macro][i];
      end
    end
  end

  assign replay_issue = replay_any && walk_listed[replay_walk] && !direct_valid && (forward_hit || !park_full[replay_macro]);

  always_comb begin
    for (int m = 0; m < PARK_MACROS; m++)
      replay_read[m] = replay_issue && !forward_hit && (replay_macro == 1'(m));
  end

  // Update the walk table
  always_comb begin
    for (int k = 0; k < WALKS; k++) begin
      state_next[k] = walk_state[k];
      stale_next[k] = walk_stale[k] || (walk_live[k] && stale_mark[k]);
      listed_next[k] = walk_listed[k];
      head_next[k] = walk_head[k];
      tail_next[k] = walk_tail[k];
      wait_next[k] = walk_wait[k] & ~walk_end;
      buffer_next[k] = walk_buffer[k];
      reserved_next[k] = walk_reserved[k];

      // Send, return and read back
      if (issue_load && (issue_pick == WALK_BITS'(k)))
        state_next[k] = WALK_SENT;
      if (walk_rsp_valid && (walk_rsp_walk == WALK_BITS'(k))) begin
        reserved_next[k] = 1'b0;
        if (return_buffered) begin
          state_next[k] = WALK_REPLAY;
          buffer_next[k] = return_buffer;
        end else if (walk_stale[k]) begin
          state_next[k] = WALK_REISSUE;
        end else begin
          state_next[k] = WALK_UNBUFFERED;
        end
      end
      if (readback_start && (readback_pick == WALK_BITS'(k))) begin
        state_next[k] = WALK_READBACK;
        buffer_next[k] = buffer_pick;
      end
      if (readback_done && (readback_walk == WALK_BITS'(k))) begin
        if (readback_hit)
          state_next[k] = WALK_REPLAY;
        else if (walk_stale[k] || stale_mark[k])
          state_next[k] = WALK_REISSUE;
        else
          state_next[k] = WALK_ISSUE;
      end

      // A stale walk that lost its line reads the table again, once, into a
      // buffer that it reserves first
      if ((walk_state[k] == WALK_UNBUFFERED) && walk_stale[k] && walk_listed[k])
        state_next[k] = WALK_REISSUE;
      if (reserve_start && (reserve_pick == WALK_BITS'(k))) begin
        state_next[k] = WALK_ISSUE;
        buffer_next[k] = buffer_pick;
        reserved_next[k] = 1'b1;
      end

      // Finish or drop the line buffer
      if (walk_release[k])
        state_next[k] = WALK_UNBUFFERED;
      if (walk_end[k])
        state_next[k] = WALK_FREE;

      // Take the head of the list for replay. A merge in the same cycle sets
      // the flag again below.
      if (replay_issue && (replay_walk == WALK_BITS'(k)) && replay_last)
        listed_next[k] = 1'b0;

      // Merge into the walk
      if (merge_hit[k]) begin
        tail_next[k] = park_slot;
        listed_next[k] = 1'b1;
        if (!walk_listed[k])
          head_next[k] = park_slot;
      end

      // Allocate the walk
      if (alloc_onehot[k]) begin
        state_next[k] = WALK_ISSUE;
        stale_next[k] = cfg_flush || (cfg_inval && (subject_group == cfg_inval_group));
        listed_next[k] = 1'b1;
        head_next[k] = park_slot;
        tail_next[k] = park_slot;
        wait_next[k] = subject_waits & ~walk_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < WALKS; k++) begin
        walk_state[k] <= WALK_FREE;
        walk_head[k] <= '0;
        walk_tail[k] <= '0;
        walk_wait[k] <= '0;
      end
      walk_stale <= '0;
      walk_listed <= '0;
      walk_buffer <= '0;
      walk_reserved <= '0;
    end else begin
      for (int k = 0; k < WALKS; k++) begin
        walk_state[k] <= state_next[k];
        walk_head[k] <= head_next[k];
        walk_tail[k] <= tail_next[k];
        walk_wait[k] <= wait_next[k];
      end
      walk_stale <= stale_next;
      walk_listed <= listed_next;
      walk_buffer <= buffer_next;
      walk_reserved <= reserved_next;
    end
  end

  // Write the group of a new walk
  for (genvar k = 0; k < WALKS; k++) begin : g_walk_group
    logic group_clock;

    clock_gate u_group_gate (
      .clk        (clk),
      .enable     (alloc_onehot[k]),
      .test_enable(scan_en),
      .gated_clk  (group_clock)
    );

    logic [GROUP_BITS-1:0] group_value;

    always_ff @(posedge group_clock) begin
      group_value <= subject_group;
    end

    assign walk_group[k] = group_value;
  end

  // Write the next pointer behind the old tail
  for (genvar g = 0; g < NEXT_GROUPS; g++) begin : g_next
    logic next_clock;
    logic next_enable;

    assign next_enable = link_valid && (link_tail[SLOT_BITS-1:4] == 4'(g));

    clock_gate u_next_gate (
      .clk        (clk),
      .enable     (next_enable),
      .test_enable(scan_en),
      .gated_clk  (next_clock)
    );

    logic                 next_busy;
    logic [SLOT_BITS-1:0] next_slot;
    logic [SLOT_BITS-1:0] next_value [16];

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        next_busy <= 1'b0;
      end else begin
        next_busy <= queue_count_next != '0;
      end
    end

    assign next_slot = next_busy ? queue_check[0].slot : lookup_c5_slot;

    always_ff @(posedge next_clock) begin
      for (int i = 0; i < 16; i++) begin
        if (link_tail[3:0] == 4'(i))
          next_value[i] <= next_slot;
      end
    end

    for (genvar i = 0; i < 16; i++) begin : g_slot
      assign next_pointer[16*g+i] = next_value[i];
    end
  end

  // Pick a walk, then add the table base in the next stage
  assign issue_move = issue_valid && (!walk_req_valid || walk_req_ready);
  assign issue_load = (!issue_valid || issue_move) && (issue_candidates != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_walk <= '0;
      issue_group <= '0;
    end else if (issue_load) begin
      issue_valid <= 1'b1;
      issue_walk <= issue_pick;
      issue_group <= walk_group[issue_pick];
    end else if (issue_move) begin
      issue_valid <= 1'b0;
    end
  end

  // Keep the ENABLE that goes with the table base of each table read, so that
  // a replay's verdict rests on one configuration even when the walk went
  // stale and the configuration changed again before its return
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_enable <= '0;
    end else if (issue_move) begin
      walk_enable[issue_walk] <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_req_valid <= 1'b0;
      walk_req_walk <= '0;
      walk_req_addr <= '0;
    end else if (issue_move) begin
      walk_req_valid <= 1'b1;
      walk_req_walk <= issue_walk;
      walk_req_addr <= {cfg_table_base + SECTOR_BITS'(issue_group), 5'b0};
    end else if (walk_req_ready) begin
      walk_req_valid <= 1'b0;
    end
  end

  // Register returns for the fill two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_walk <= '0;
      s1_group <= '0;
    end else begin
      s1_valid <= walk_rsp_valid;
      if (walk_rsp_valid) begin
        s1_walk <= walk_rsp_walk;
        s1_group <= walk_group[walk_rsp_walk];
      end
    end
  end

  for (genvar stage = 0; stage < 2; stage++) begin : g_fill_stage
    logic stage_clock;

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage == 0 ? walk_rsp_valid : s1_valid),
      .test_enable(scan_en),
      .gated_clk  (stage_clock)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clock) begin
        s1_line <= walk_rsp_data;
      end
    end else begin : g_second
      always_ff @(posedge stage_clock) begin
        s2_line <= s1_line;
      end
    end
  end

  // Announce the fill a cycle ahead, unless the walk is stale or goes stale now
  assign s1_stale = walk_stale[s1_walk] || cfg_flush || (cfg_inval && (s1_group == cfg_inval_group));
  assign fill_valid = s1_valid && !s1_stale;
  assign fill_group = s1_group;
  assign fill_line = s2_line;

  // Step the read-back through the lookup pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      readback_busy <= 1'b0;
      readback_phase <= '0;
      readback_walk <= '0;
      readback_buffer <= 1'b0;
    end else begin
      if (readback_start) begin
        readback_busy <= 1'b1;
        readback_phase <= 2'd1;
        readback_walk <= readback_pick;
        readback_buffer <= buffer_pick;
      end else if (readback_phase == 2'd1) begin
        readback_phase <= 2'd2;
      end else if (readback_phase == 2'd2) begin
        readback_phase <= 2'd3;
      end
      if (readback_done) begin
        readback_busy <= 1'b0;
        readback_phase <= '0;
      end
    end
  end

  // Drive the read-back set from flops in its C1
  always_ff @(posedge clk) begin
    if (rst) begin
      readback_valid <= 1'b0;
      readback_group <= '0;
    end else begin
      readback_valid <= readback_phase == 2'd1;
      if (readback_start)
        readback_group <= walk_group[readback_pick];
    end
  end

  // Claim, load and free the line buffers
  // Steer the data from flops only and leave the read-back hit to the clock gate
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      line_from_readback[b] = readback_done && (readback_buffer == 1'(b));
      line_load[b] = (return_buffered && (return_buffer == 1'(b))) || (line_from_readback[b] && readback_hit);
      line_source[b] = line_from_readback[b] ? readback_line : walk_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_busy <= '0;
      ctx_loaded <= '0;
      ctx_enable <= '0;
      ctx_at_tail <= '0;
      replay_turn <= 1'b0;
      for (int b = 0; b < BUFFERS; b++) begin
        ctx_walk[b] <= '0;
        ctx_group[b] <= '0;
        ctx_pointer[b] <= '0;
        ctx_linger[b] <= '0;
      end
    end else begin
      if (ctx_active == 2'b11)
        replay_turn <= !replay_turn;
      for (int b = 0; b < BUFFERS; b++) begin
        if (ctx_linger[b] != '0)
          ctx_linger[b] <= ctx_linger[b] - 3'd1;
        if (ctx_release[b]) begin
          ctx_busy[b] <= 1'b0;
          ctx_loaded[b] <= 1'b0;
        end

        // Step the replay pointer. After the last record it follows the
        // tail, which any later merge moves to its own slot, until the walk
        // is listed again.
        if (replay_issue && (replay_ctx == 1'(b))) begin
          ctx_pointer[b] <= ctx_last[b] ? tail_next[ctx_walk[b]] : ctx_next[b];
          ctx_at_tail[b] <= ctx_last[b];
        end else if (ctx_at_tail[b]) begin
          ctx_pointer[b] <= walk_listed[ctx_walk[b]] ? walk_tail[ctx_walk[b]] : tail_next[ctx_walk[b]];
          ctx_at_tail[b] <= !walk_listed[ctx_walk[b]];
        end

        // Load a returned line
        if (return_buffered && (return_buffer == 1'(b))) begin
          ctx_busy[b] <= 1'b1;
          ctx_loaded[b] <= 1'b1;
          ctx_enable[b] <= walk_enable[walk_rsp_walk];
          ctx_walk[b] <= walk_rsp_walk;
          ctx_group[b] <= walk_group[walk_rsp_walk];
          ctx_pointer[b] <= walk_head[walk_rsp_walk];
          ctx_at_tail[b] <= 1'b0;
          ctx_linger[b] <= LINGER_START;
        end

        // Reserve a buffer for a read-back
        if (readback_start && (buffer_pick == 1'(b))) begin
          ctx_busy[b] <= 1'b1;
          ctx_loaded[b] <= 1'b0;
          ctx_walk[b] <= readback_pick;
          ctx_group[b] <= walk_group[readback_pick];
          ctx_linger[b] <= '0;
        end

        // Reserve a buffer for a second table read
        if (reserve_start && (buffer_pick == 1'(b))) begin
          ctx_busy[b] <= 1'b1;
          ctx_loaded[b] <= 1'b0;
          ctx_walk[b] <= reserve_pick;
          ctx_group[b] <= walk_group[reserve_pick];
          ctx_linger[b] <= '0;
        end

        // Finish the read-back, or free the buffer when the line was evicted
        if (readback_done && (readback_buffer == 1'(b))) begin
          if (readback_hit) begin
            ctx_loaded[b] <= 1'b1;
            ctx_enable[b] <= walk_enable[ctx_walk[b]];
            ctx_pointer[b] <= walk_head[ctx_walk[b]];
            ctx_at_tail[b] <= 1'b0;
          end else begin
            ctx_busy[b] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_line_buffer
    logic line_clock;

    clock_gate u_line_gate (
      .clk        (clk),
      .enable     (line_load[b]),
      .test_enable(scan_en),
      .gated_clk  (line_clock)
    );

    logic [LINE_BITS-1:0] line_value;

    always_ff @(posedge line_clock) begin
      line_value <= line_source[b];
    end

    assign line_buffer[b] = line_value;
  end

  // Buffer park writes per macro
  always_comb begin
    for (int m = 0; m < PARK_MACROS; m++) begin
      park_full[m] = park_count[m] == 2'(PARK_BUFFER_DEPTH);
      park_drain[m] = (park_count[m] != '0) && !replay_read[m];
      park_push[m] = park_valid && (park_slot[0] == 1'(m));
      park_place[m] = (park_count[m] != '0) && !(park_drain[m] && (park_count[m] == 2'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < PARK_MACROS; m++)
        park_count[m] <= '0;
    end else begin
      for (int m = 0; m < PARK_MACROS; m++)
        park_count[m] <= park_count[m] + 2'(park_push[m]) - 2'(park_drain[m]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < PARK_MACROS; m++) begin
      if (park_drain[m]) begin
        park_row[m][0] <= park_row[m][1];
        park_data[m][0] <= park_data[m][1];
      end
      if (park_push[m]) begin
        park_row[m][park_place[m]] <= park_slot[SLOT_BITS-1:1];
        park_data[m][park_place[m]] <= park_record;
      end
    end
  end

  // Record r sits in macro r[0] at row r[7:1]
  always_comb begin
    for (int m = 0; m < PARK_MACROS; m++) begin
      park_enable[m] = replay_read[m] || park_drain[m];
      park_address[m] = replay_read[m] ? replay_row : park_row[m][0];
      park_write_data[m] = {{(64 - RECORD_BITS){1'b0}}, park_data[m][0]};
    end
  end

  sram_park u_park [PARK_MACROS-1:0] (
    .clk       (clk),
    .enable    (park_enable),
    .write     (park_drain),
    .addr      (park_address),
    .write_data(park_write_data),
    .read_data (park_read_data)
  );

  // Replay stage one
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_ctx <= 1'b0;
      r1_slot <= '0;
      r1_forward <= 1'b0;
      r1_macro <= 1'b0;
      r1_record <= '0;
    end else begin
      r1_valid <= replay_issue;
      if (replay_issue) begin
        r1_ctx <= replay_ctx;
        r1_slot <= replay_pointer;
        r1_forward <= forward_hit;
        r1_macro <= replay_macro;
        r1_record <= forward_record;
      end
    end
  end

  // Check the replayed record against the line
  assign replay_record = r1_forward ? r1_record : record_t'(park_read_data[r1_macro][RECORD_BITS-1:0]);
  assign replay_line = line_buffer[r1_ctx];
  assign replay_granule = replay_record.low_sector[LOW_SECTOR_BITS-1:LOW_SECTOR_BITS-GRANULE_BITS];

  // Compare the owner with all 16 entries, then select by granule
  // The record arrives late from the park macro, so its owner and granule
  // bits go to the compares and the decoder in parallel, and a decoded
  // AND-OR picks the result. Invalid entries are zeroed before the select.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      line_entry[g] = replay_line[ENTRY_BITS*g +: ENTRY_BITS] & {ENTRY_BITS{replay_line[ENTRY_BITS*g+15]}};
      owner_match[g] = replay_line[ENTRY_BITS*g+15] && (replay_line[ENTRY_BITS*g +: OWNER_BITS] == replay_record.owner);
      granule_select[g] = replay_granule == GRANULE_BITS'(g);
    end
  end

  always_comb begin
    replay_entry = '0;
    for (int g = 0; g < 16; g++) begin
      if (granule_select[g])
        replay_entry = replay_entry | line_entry[g];
    end
  end

  // Pass a replay while ENABLE is 0, and also when ENABLE was 0 as its table
  // read was issued, so that each verdict rests on one configuration that
  // existed while the request was in flight
  assign replay_checked = cfg_enable && ctx_enable[r1_ctx];
  assign replay_pass = !replay_checked || ((granule_select & owner_match) != '0);

  // Hold a verdict that needs no walk until the replay port is free
  always_ff @(posedge clk) begin
    if (rst) begin
      direct_valid <= 1'b0;
      direct_verdict <= '0;
    end else if (direct_take) begin
      direct_valid <= 1'b1;
      direct_verdict.slot <= subject.slot;
      direct_verdict.pass <= !cfg_enable || subject.pass;
      direct_verdict.write <= subject.write;
      direct_verdict.sector <= subject.sector;
      direct_verdict.owner <= subject.owner;
      direct_verdict.entry <= cfg_enable ? subject.entry : '0;
    end else if (!r1_valid) begin
      direct_valid <= 1'b0;
    end
  end

  // Drive the replay verdict
  always_ff @(posedge clk) begin
    if (rst) begin
      vd_replay_valid <= 1'b0;
      vd_replay_slot <= '0;
      vd_replay_pass <= 1'b0;
      vd_replay_write <= 1'b0;
      vd_replay_sector <= '0;
      vd_replay_owner <= '0;
      vd_replay_entry <= '0;
    end else begin
      vd_replay_valid <= r1_valid || direct_valid;
      if (r1_valid) begin
        vd_replay_slot <= r1_slot;
        vd_replay_pass <= replay_pass;
        vd_replay_write <= replay_record.write;
        vd_replay_sector <= {ctx_group[r1_ctx], replay_record.low_sector};
        vd_replay_owner <= replay_record.owner;
        vd_replay_entry <= replay_checked ? replay_entry : '0;
      end else if (direct_valid) begin
        vd_replay_slot <= direct_verdict.slot;
        vd_replay_pass <= direct_verdict.pass;
        vd_replay_write <= direct_verdict.write;
        vd_replay_sector <= direct_verdict.sector;
        vd_replay_owner <= direct_verdict.owner;
        vd_replay_entry <= direct_verdict.entry;
      end
    end
  end

endmodule
