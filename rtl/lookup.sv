// Ownership cache lookup pipeline

module lookup
  import parakeet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   lk_valid,
  input  logic [SLOT_BITS-1:0]   lk_slot,
  input  logic                   lk_write,
  input  logic [SECTOR_BITS-1:0] lk_sector,
  input  logic [OWNER_BITS-1:0]  lk_owner,

  input  logic                   cfg_enable,
  input  logic                   cfg_flush,
  input  logic                   cfg_inval,
  input  logic [SET_BITS-1:0]    cfg_inval_set,

  input  logic                   fill_valid,
  input  logic [GROUP_BITS-1:0]  fill_group,
  input  logic [LINE_BITS-1:0]   fill_line,
  input  logic                   readback_valid,
  input  logic [GROUP_BITS-1:0]  readback_group,
  output logic                   readback_done,
  output logic                   readback_hit,
  output logic [LINE_BITS-1:0]   readback_line,

  output logic [GROUP_BITS-1:0]  lookup_c4_group,
  output logic [SLOT_BITS-1:0]   lookup_c5_slot,
  output logic                   lookup_c5_write,
  output logic [SECTOR_BITS-1:0] lookup_c5_sector,
  output logic [OWNER_BITS-1:0]  lookup_c5_owner,
  output logic                   lookup_c5_hit,
  output logic                   lookup_c5_pass,
  output logic [ENTRY_BITS-1:0]  lookup_c5_entry,
  input  logic                   lookup_c4_held,
  output logic                   lookup_c5_taken,

  output logic                   vd_lookup_valid,
  output logic [SLOT_BITS-1:0]   vd_lookup_slot,
  output logic                   vd_lookup_pass,
  output logic                   vd_lookup_write,
  output logic [SECTOR_BITS-1:0] vd_lookup_sector,
  output logic [OWNER_BITS-1:0]  vd_lookup_owner,
  output logic [ENTRY_BITS-1:0]  vd_lookup_entry
);

  localparam int LOW_SECTOR_BITS = SECTOR_BITS - GROUP_BITS;
  localparam int GRANULE_LSB = LOW_SECTOR_BITS - GRANULE_BITS;

  typedef struct packed {
    logic [SLOT_BITS-1:0]   slot;
    logic                   write;
    logic [SECTOR_BITS-1:0] sector;
    logic [OWNER_BITS-1:0]  owner;
  } request_t;

  // Tree pseudo-LRU: bit 0 picks the pair, bits 1 and 2 the way in each pair
  function automatic logic [1:0] lru_victim(input logic [2:0] lru);
    if (!lru[0])
      return {1'b0, lru[1]};
    return {1'b1, lru[2]};
  endfunction

  function automatic logic [2:0] lru_touch(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] result;
    result = lru;
    result[0] = !way[1];
    if (!way[1])
      result[1] = !way[0];
    else
      result[2] = !way[0];
    return result;
  endfunction

  // Line state in flops
  logic [WAYS-1:0]       way_valid [SETS];
  logic [2:0]            lru [SETS];

  logic [WAYS-1:0]       valid_next [SETS];
  logic [2:0]            lru_next [SETS];

  // Fill, one cycle after fill_valid
  logic                  fill_write;
  logic [GROUP_BITS-1:0] fill_tag;
  logic [1:0]            fill_victim;
  logic [WAYS-1:0]       fill_set_valid;
  logic [2:0]            fill_set_lru;
  logic [1:0]            victim_next;

  // C1
  logic [SET_BITS-1:0]   lookup_set;
  logic [SET_BITS-1:0]   engine_set;
  logic                  engine_access;
  logic [SET_BITS-1:0]   access_set;
  logic [WAYS-1:0]       lookup_set_valid;
  logic [WAYS-1:0]       readback_set_valid;
  logic [WAYS-1:0]       set_valid;
  request_t              c1_request;
  logic [WAYS-1:0]       macro_enable;

  // C2
  logic                  c2_lookup;
  logic                  c2_readback;
  request_t              c2_request;
  logic [WAYS-1:0]       c2_way_valid;
  logic [WAYS-1:0][GROUP_BITS-1:0] tag_read_data;
  logic [WAYS-1:0][LINE_BITS-1:0]  entry_read_data;
  logic [WAYS-1:0]       c2_hit_way;

  // C3
  logic                  c3_lookup;
  logic                  c3_readback;
  request_t              c3_request;
  logic [LINE_BITS-1:0]  entry_capture [WAYS];
  logic [WAYS-1:0]       c3_hit_way;
  logic [ENTRY_BITS-1:0] c3_way_entry [WAYS];
  logic [GRANULE_BITS-1:0] c3_granule;

  // C4
  logic                  c4_lookup;
  request_t              c4_request;
  logic [WAYS-1:0]       c4_hit_way;
  logic [ENTRY_BITS-1:0] c4_way_entry [WAYS];
  logic                  c4_hit;
  logic [1:0]            c4_way;
  logic [ENTRY_BITS-1:0] c4_entry;
  logic                  c4_pass;
  logic                  c4_taken;

  // C5
  request_t              c5_request;
  logic                  c5_hit;
  logic                  c5_pass;
  logic [ENTRY_BITS-1:0] c5_entry;
  logic                  c5_enable;
  logic                  c5_taken;
  logic                  c5_verdict;
  logic [SLOT_BITS-1:0]  c5_verdict_slot;

  // Next line state
  // An invalidation clears the whole set, because only the tag SRAM knows
  // which way holds the group. A clear in the cycle of a fill wins, since the
  // fill then belongs to a walk that has just gone stale.
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      valid_next[s] = way_valid[s];
      lru_next[s] = lru[s];
      if (c4_lookup && c4_hit && (c4_request.sector[LOW_SECTOR_BITS+SET_BITS-1:LOW_SECTOR_BITS] == SET_BITS'(s)))
        lru_next[s] = lru_touch(lru[s], c4_way);
      if (fill_write && (fill_tag[SET_BITS-1:0] == SET_BITS'(s))) begin
        valid_next[s][fill_victim] = 1'b1;
        lru_next[s] = lru_touch(lru[s], fill_victim);
      end
      if (cfg_flush || (cfg_inval && (cfg_inval_set == SET_BITS'(s))))
        valid_next[s] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SETS; s++) begin
        way_valid[s] <= '0;
        lru[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        way_valid[s] <= valid_next[s];
        lru[s] <= lru_next[s];
      end
    end
  end

  // Pick the fill victim a cycle ahead: an empty way first, else the pseudo-LRU way
  assign fill_set_valid = valid_next[fill_group[SET_BITS-1:0]];
  assign fill_set_lru = lru_next[fill_group[SET_BITS-1:0]];

  always_comb begin
    victim_next = lru_victim(fill_set_lru);
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!fill_set_valid[w])
        victim_next = 2'(w);
    end
  end

  // Register the fill and the macro enables
  // The macros read in every cycle without a fill, so that the late lk_valid
  // never reaches an enable. During a fill only the victim way is enabled.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_write <= 1'b0;
      fill_tag <= '0;
      fill_victim <= '0;
      macro_enable <= '0;
    end else begin
      fill_write <= fill_valid;
      fill_tag <= fill_group;
      fill_victim <= victim_next;
      for (int w = 0; w < WAYS; w++)
        macro_enable[w] <= !fill_valid || (victim_next == 2'(w));
    end
  end

  // Address the macros
  // The lookup's set index enters at the last mux, and every select is a flop.
  assign lookup_set = lk_sector[LOW_SECTOR_BITS+SET_BITS-1:LOW_SECTOR_BITS];
  assign engine_set = fill_write ? fill_tag[SET_BITS-1:0] : readback_group[SET_BITS-1:0];
  assign engine_access = fill_write || readback_valid;
  assign access_set = engine_access ? engine_set : lookup_set;

  // Sample the set's valid bits
  // A fill cycle carries no lookup or read-back, so its sample is never used
  // and the fill set is left out. The two candidate sets are read in parallel
  // and readback_valid picks one at the end.
  assign lookup_set_valid = way_valid[lookup_set];
  assign readback_set_valid = way_valid[readback_group[SET_BITS-1:0]];
  assign set_valid = readback_valid ? readback_set_valid : lookup_set_valid;

  // One tag and one entry macro per way
  sram_tag u_tag [WAYS-1:0] (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (fill_write),
    .addr      (access_set),
    .write_data(fill_tag),
    .read_data (tag_read_data)
  );

  sram_entry u_entry [WAYS-1:0] (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (fill_write),
    .addr      (access_set),
    .write_data(fill_line),
    .read_data (entry_read_data)
  );

  // C1 to C2
  assign c1_request.slot = lk_slot;
  assign c1_request.write = lk_write;
  assign c1_request.sector = readback_valid ? {readback_group, {LOW_SECTOR_BITS{1'b0}}} : lk_sector;
  assign c1_request.owner = lk_owner;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_lookup <= 1'b0;
      c2_readback <= 1'b0;
      c2_request <= '0;
      c2_way_valid <= '0;
    end else begin
      c2_lookup <= lk_valid;
      c2_readback <= readback_valid;
      c2_request <= c1_request;
      c2_way_valid <= set_valid;
    end
  end

  // Compare tags straight from the macros
  always_comb begin
    for (int w = 0; w < WAYS; w++)
      c2_hit_way[w] = c2_way_valid[w] && (tag_read_data[w] == c2_request.sector[SECTOR_BITS-1:LOW_SECTOR_BITS]);
  end

  // Capture the hit ways and every entry at the end of the SRAM cycle
  for (genvar w = 0; w < WAYS; w++) begin : g_capture
    logic capture_clock;

    clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (c2_lookup || c2_readback),
      .test_enable(scan_en),
      .gated_clk  (capture_clock)
    );

    logic                 hit_value;
    logic [LINE_BITS-1:0] entry_value;

    always_ff @(posedge capture_clock) begin
      hit_value <= c2_hit_way[w];
      entry_value <= entry_read_data[w];
    end

    assign c3_hit_way[w] = hit_value;
    assign entry_capture[w] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_lookup <= 1'b0;
      c3_readback <= 1'b0;
      c3_request <= '0;
    end else begin
      c3_lookup <= c2_lookup;
      c3_readback <= c2_readback;
      if (c2_lookup || c2_readback)
        c3_request <= c2_request;
    end
  end

  // Select the granule in each way
  assign c3_granule = c3_request.sector[LOW_SECTOR_BITS-1:GRANULE_LSB];

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      c3_way_entry[w] = entry_capture[w][ENTRY_BITS*c3_granule +: ENTRY_BITS];
  end

  // Hand the whole line of a read-back to the walker
  assign readback_done = c3_readback;
  assign readback_hit = c3_hit_way != '0;

  always_comb begin
    readback_line = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (c3_hit_way[w])
        readback_line = readback_line | entry_capture[w];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c4_lookup <= 1'b0;
      c4_request <= '0;
      c4_hit_way <= '0;
      for (int w = 0; w < WAYS; w++)
        c4_way_entry[w] <= '0;
    end else begin
      c4_lookup <= c3_lookup;
      if (c3_lookup) begin
        c4_request <= c3_request;
        c4_hit_way <= c3_hit_way;
        for (int w = 0; w < WAYS; w++)
          c4_way_entry[w] <= c3_way_entry[w];
      end
    end
  end

  // Select the way and compare the owner
  always_comb begin
    c4_entry = '0;
    c4_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (c4_hit_way[w]) begin
        c4_entry = c4_entry | c4_way_entry[w];
        c4_way = c4_way | 2'(w);
      end
    end
  end

  assign c4_hit = c4_hit_way != '0;
  assign c4_taken = c4_lookup && cfg_enable && (!c4_hit || (c4_request.write && lookup_c4_held));
  assign c4_pass = c4_hit && c4_entry[15] && (c4_entry[OWNER_BITS-1:0] == c4_request.owner);
  assign lookup_c4_group = c4_request.sector[SECTOR_BITS-1:LOW_SECTOR_BITS];

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      c5_enable <= 1'b0;
      c5_taken <= 1'b0;
      c5_verdict <= 1'b0;
      c5_request <= '0;
      c5_hit <= 1'b0;
      c5_pass <= 1'b0;
      c5_entry <= '0;
    end else begin
      c5_enable <= cfg_enable;
      c5_taken <= c4_taken;
      c5_verdict <= c4_lookup && !c4_taken;
      if (c4_lookup) begin
        c5_request <= c4_request;
        c5_hit <= c4_hit;
        c5_pass <= c4_pass;
        c5_entry <= (c4_hit && c4_entry[15]) ? c4_entry : '0;
      end
    end
  end

  // Copy the slot for the verdict decode in the tracker, so that the 256-slot
  // decode does not share a flop with the walker's loads. The copy carries
  // keep so that synthesis does not merge it with c5_request.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      c5_verdict_slot <= '0;
    end else if (c4_lookup) begin
      c5_verdict_slot <= c4_request.slot;
    end
  end

  // Hand the result to the walker
  assign lookup_c5_slot = c5_request.slot;
  assign lookup_c5_write = c5_request.write;
  assign lookup_c5_sector = c5_request.sector;
  assign lookup_c5_owner = c5_request.owner;
  assign lookup_c5_hit = c5_hit;
  assign lookup_c5_pass = c5_pass;
  assign lookup_c5_entry = c5_entry;

  // Give the verdict unless the walker takes the check
  // The take decision uses ENABLE and the walker's write hold as they stand
  // in C4, so that vd_lookup_valid and lookup_c5_taken are flops. A lookup
  // verdict passes when ENABLE is 0 in either C4 or C5, so a read in C5 in
  // the cycle that sets ENABLE is checked under the old value.
  assign lookup_c5_taken = c5_taken;
  assign vd_lookup_valid = c5_verdict;
  assign vd_lookup_slot = c5_verdict_slot;
  assign vd_lookup_pass = !(cfg_enable && c5_enable) || c5_pass;
  assign vd_lookup_write = c5_request.write;
  assign vd_lookup_sector = c5_request.sector;
  assign vd_lookup_owner = c5_request.owner;
  assign vd_lookup_entry = (cfg_enable && c5_enable) ? c5_entry : '0;

endmodule
