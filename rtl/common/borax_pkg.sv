// Borax-FC shared sizes

package borax_pkg;

  // flow key and hash
  localparam int KEY_BITS       = 104;
  localparam int DESC_BITS      = 64;
  localparam int HASH_BITS      = 48;
  localparam int SHARD_BITS     = 2;
  localparam int SET_BITS       = 8;
  localparam int SIG_BITS       = 38;
  localparam int BACKEND_BITS   = 16;
  localparam int PIPE_BITS      = 2;
  localparam int PIPES          = 4;
  localparam int SHARDS         = 4;

  // selection table slot taken from the signature
  localparam int SLOT_BITS      = 11;

  // tracker tag, wide enough for 24 entries
  localparam int TAG_BITS       = 5;

  // way store
  localparam int WAYS           = 8;
  localparam int WAY_SRAMS      = 4;
  localparam int ENTRY_BITS     = 64;
  localparam int AGE_BITS       = 3;

  // park buffer
  localparam int PARK_SLOTS     = 64;
  localparam int PARK_BITS      = 6;

  // scan chains, set from the first synthesis (at most 300 flops a chain)
  localparam int SHARD_SCAN_CHAINS   = 18;
  localparam int CORE_SCAN_CHAINS    = 40;
  localparam int FABRIC_SCAN_CHAINS  = 1;
  localparam int CLUSTER_SCAN_CHAINS = CORE_SCAN_CHAINS + FABRIC_SCAN_CHAINS + SHARDS * SHARD_SCAN_CHAINS;

endpackage
