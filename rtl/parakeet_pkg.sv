// Parakeet shared sizes

package parakeet_pkg;

  // tracked requests and their slot numbers
  localparam int TRACKED_READS = 256;
  localparam int SLOT_BITS = $clog2(TRACKED_READS);
  localparam int SLOT_GROUPS = 16;

  // cache geometry
  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int SET_BITS = 6;
  localparam int GROUP_BITS = 28;
  localparam int GRANULE_BITS = 4;
  localparam int ENTRY_BITS = 16;
  localparam int LINE_BITS = 256;

  // walker
  localparam int WALKS = 16;
  localparam int WALK_BITS = 4;
  localparam int MAX_HELD_WRITES = 32;

  // request fields
  localparam int ADDR_BITS = 48;
  localparam int SECTOR_BITS = 43;
  localparam int OWNER_BITS = 12;
  localparam int L2_TAG_BITS = 8;
  localparam int DRAM_TAG_BITS = 9;
  localparam int DATA_BITS = 256;

  // fault queue
  localparam int FAULT_RECORDS = 16;

  // pass-through bus
  localparam int XBAR_BITS = 288;

endpackage
