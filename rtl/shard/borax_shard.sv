// Connection cache shard

`ifndef BORAX_TRACKER_ENTRIES
`define BORAX_TRACKER_ENTRIES 24
`endif

module borax_shard
  import borax_pkg::*;
#(
  parameter int TRACKER_ENTRIES = `BORAX_TRACKER_ENTRIES
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,

  // lookup requests from the request crossbar
  input  logic                         lkup_req_valid,
  output logic                         lkup_req_ready,
  input  logic [SET_BITS-1:0]          lkup_req_set,
  input  logic [SIG_BITS-1:0]          lkup_req_sig,
  input  logic [PIPE_BITS-1:0]         lkup_req_pipe,
  input  logic [DESC_BITS-1:0]         lkup_req_desc,

  // responses to the response crossbar, one ready per destination pipe
  output logic                         lkup_rsp_valid,
  input  logic [PIPES-1:0]             lkup_rsp_ready,
  output logic [PIPE_BITS-1:0]         lkup_rsp_pipe,
  output logic [DESC_BITS-1:0]         lkup_rsp_desc,
  output logic [BACKEND_BITS-1:0]      lkup_rsp_backend,

  // new flows to the insert engine
  output logic                         newflow_valid,
  input  logic                         newflow_ready,
  output logic [TAG_BITS-1:0]          newflow_tag,
  output logic [SLOT_BITS-1:0]         newflow_slot,

  // installs from the insert engine
  input  logic                         install_valid,
  output logic                         install_ready,
  input  logic [TAG_BITS-1:0]          install_tag,
  input  logic [BACKEND_BITS-1:0]      install_backend,

  // scan
  input  logic                         scan_en,
  input  logic [SHARD_SCAN_CHAINS-1:0] scan_in,
  output logic [SHARD_SCAN_CHAINS-1:0] scan_out
);

  // Sizes
  localparam int ENTRIES       = TRACKER_ENTRIES;
  localparam int INDEX_BITS    = $clog2(ENTRIES);
  localparam int ENTRY_COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int PARK_COUNT_BITS  = PARK_BITS + 1;
  localparam int WORD_BITS     = 2 * ENTRY_BITS;
  localparam int RSP_DEPTH     = 8;
  localparam int RSP_BITS      = DESC_BITS + PIPE_BITS + BACKEND_BITS;
  localparam int RSP_COUNT_BITS = $clog2(RSP_DEPTH) + 1;
  localparam int KEY_WIDTH     = SET_BITS + SIG_BITS;

  // Way entry: valid at bit 63, signature at 62:25, backend at 24:9 and age
  // at 8:6. Bits 5:0 are spare. An install writes them as zero in its new
  // entry and nothing reads them. Way 2k sits in bits 63:0 and way 2k+1 in
  // bits 127:64 of way SRAM k.
  localparam int ENTRY_VALID       = 63;
  localparam int ENTRY_SIG_LSB     = 25;
  localparam int ENTRY_BACKEND_LSB = 9;
  localparam int ENTRY_AGE_LSB     = 6;
  localparam int ENTRY_SPARE_BITS  = 6;

  typedef enum logic [1:0] {
    TRACKER_FREE     = 2'd0,
    TRACKER_WAITING  = 2'd1,
    TRACKER_DRAINING = 2'd2,
    TRACKER_RETIRING = 2'd3
  } tracker_state_t;

  typedef struct packed {
    logic [SET_BITS-1:0]  set;
    logic [SIG_BITS-1:0]  sig;
    logic [PIPE_BITS-1:0] pipe;
    logic [DESC_BITS-1:0] desc;
  } lookup_t;

  typedef struct packed {
    logic [INDEX_BITS-1:0]   tag;
    logic [BACKEND_BITS-1:0] backend;
    logic [SET_BITS-1:0]     set;
    logic [SIG_BITS-1:0]     sig;
  } install_t;

  // Lowest set bit, as a one-hot vector
  function automatic logic [ENTRIES-1:0] first_entry(input logic [ENTRIES-1:0] bits);
    first_entry = bits & (~bits + 1'b1);
  endfunction

  function automatic logic [INDEX_BITS-1:0] entry_index(input logic [ENTRIES-1:0] onehot);
    entry_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        entry_index = entry_index | INDEX_BITS'(i);
      end
    end
  endfunction

  function automatic logic [PARK_SLOTS-1:0] first_slot(input logic [PARK_SLOTS-1:0] bits);
    first_slot = bits & (~bits + 1'b1);
  endfunction

  function automatic logic [PARK_BITS-1:0] slot_index(input logic [PARK_SLOTS-1:0] onehot);
    slot_index = '0;
    for (int i = 0; i < PARK_SLOTS; i++) begin
      if (onehot[i]) begin
        slot_index = slot_index | PARK_BITS'(i);
      end
    end
  endfunction

  // Declarations

  logic                          rst_n;
  logic                          response_head_valid;
  logic                          lkup_req_ready_q;
  logic                          install_ready_q;
  logic                          newflow_valid_q;

  // reset sweep
  logic                          sweeping;
  logic [SET_BITS-1:0]           sweep_set;

  // lookup stages
  logic                          request_accept;
  lookup_t                       request;
  logic                          s0_valid;
  lookup_t                       s0;
  logic                          skid_valid;
  lookup_t                       skid;
  logic                          s0_valid_next;
  logic                          skid_valid_next;
  logic                          s0_load;
  logic                          skid_load;
  logic                          lookup_go;
  logic [2:0]                    s0_same;
  logic                          s1_valid;
  lookup_t                       s1;
  logic [2:0]                    s1_same;
  logic                          s2_valid;
  lookup_t                       s2;
  logic [1:0]                    s2_same;
  logic [ENTRIES-1:0]            s2_match;
  logic                          s3_valid;
  lookup_t                       s3;
  logic                          s3_same;
  logic [ENTRIES-1:0]            s3_match;
  logic                          s3_hit;
  logic [BACKEND_BITS-1:0]       s3_backend;
  logic                          s4_valid;
  lookup_t                       s4;
  logic [ENTRIES-1:0]            s4_match;
  logic                          s4_matched;
  logic                          s4_hit;
  logic [BACKEND_BITS-1:0]       s4_backend;
  logic [ENTRIES-1:0]            s1_match_next;
  logic [ENTRIES-1:0]            s2_match_next;
  logic [ENTRIES-1:0]            s3_match_next;
  logic [ENTRIES-1:0]            cam_match;
  logic [WAYS-1:0]               way_hit;
  logic                          s2_hit;
  logic [BACKEND_BITS-1:0]       s2_backend;

  // decision
  logic                          s4_join;
  logic                          s4_respond;
  logic                          s4_miss;
  logic                          s4_park;
  logic [ENTRIES-1:0]            join_vector;
  logic [ENTRIES-1:0]            alloc_vector;
  logic [ENTRIES-1:0]            free_vector;
  logic [PARK_BITS-1:0]          join_tail;

  // way SRAMs
  logic                          sram_enable;
  logic                          sram_write;
  logic [SET_BITS-1:0]           sram_address;
  logic [WORD_BITS-1:0]          sram_write_data [WAY_SRAMS];
  logic [WORD_BITS-1:0]          sram_read_data  [WAY_SRAMS];
  logic [WORD_BITS-1:0]          read_word       [WAY_SRAMS];
  logic [ENTRY_BITS-1:0]         way_entry       [WAYS];
  logic                          read_issued;

  // installs
  logic                          install_accept;
  logic                          install_a_valid;
  logic                          install_a_valid_next;
  logic [INDEX_BITS-1:0]         install_a_tag;
  logic [BACKEND_BITS-1:0]       install_a_backend;
  logic                          install_move;
  logic                          install_b_valid;
  install_t                      install_b;
  logic                          install_read;
  logic                          install_s1_valid;
  install_t                      install_s1;
  logic                          install_s2_valid;
  install_t                      install_s2;
  logic                          install_write;
  logic [WAYS-1:0]               victim;
  logic [ENTRY_BITS-1:0]         installed_entry [WAYS];

  // tracker
  tracker_state_t                tracker_state   [ENTRIES];
  logic [ENTRIES-1:0]            tracker_pending;
  logic [SET_BITS-1:0]           tracker_set     [ENTRIES];
  logic [SIG_BITS-1:0]           tracker_sig     [ENTRIES];
  logic [PARK_BITS-1:0]          tracker_head    [ENTRIES];
  logic [PARK_BITS-1:0]          tracker_tail    [ENTRIES];
  logic [BACKEND_BITS-1:0]       tracker_backend [ENTRIES];
  logic [ENTRIES-1:0]            tracker_free;
  logic [ENTRIES-1:0]            tracker_draining;
  logic [ENTRY_COUNT_BITS-1:0]   tracker_free_count;
  logic [ENTRIES-1:0]            alloc_entry;

  // park buffer
  logic [PARK_SLOTS-1:0]         park_free;
  logic [PARK_COUNT_BITS-1:0]    park_free_count;
  logic [PARK_BITS-1:0]          park_slot;
  logic [PARK_SLOTS-1:0]         park_slot_onehot;
  logic                          park_slot_valid;
  logic [PARK_SLOTS-1:0]         park_other;
  logic [PARK_SLOTS-1:0]         drain_head_onehot;
  logic [PARK_BITS-1:0]          park_next [PARK_SLOTS];
  logic [PIPE_BITS-1:0]          park_pipe [PARK_SLOTS];
  logic [DESC_BITS-1:0]          park_read_data;

  // drain
  logic [INDEX_BITS-1:0]         drain_entry;
  logic [ENTRIES-1:0]            drain_onehot;
  logic [ENTRIES-1:0]            drain_above;
  logic                          drain_entry_valid;
  logic                          drain_emptied;
  logic                          drain_want;
  logic                          drain_room;
  logic                          drain_issue;
  logic                          drain_blocked;
  logic [PARK_BITS-1:0]          drain_head;
  logic [PARK_BITS-1:0]          drain_head_next;
  logic [PARK_BITS-1:0]          picked_head;
  logic                          drain_last;
  logic [PARK_BITS-1:0]          drain_next_head;
  logic [ENTRIES-1:0]            drain_pick;
  logic                          drain_s1_valid;
  logic [ENTRIES-1:0]            drain_s1_entry;
  logic [PIPE_BITS-1:0]          drain_s1_pipe;
  logic [BACKEND_BITS-1:0]       drain_s1_backend;

  // response FIFO and admission
  logic                          response_pop;
  logic [RSP_BITS-1:0]           response_head;
  logic [RSP_COUNT_BITS-1:0]     response_used;
  logic [RSP_COUNT_BITS-1:0]     response_free;
  logic [RSP_COUNT_BITS-1:0]     response_free_base;
  logic [2:0]                    in_flight;
  logic [2:0]                    in_flight_next;
  logic [RSP_COUNT_BITS-1:0]     response_free_next;
  logic                          room_if_idle;
  logic                          room_if_ready;
  logic [3:0]                    reserved;
  logic                          response_credit;
  logic                          tracker_credit;
  logic                          park_credit;

  // newflow picker
  logic                          newflow_load;
  logic [ENTRIES-1:0]            newflow_pick;
  logic [ENTRIES-1:0]            newflow_above;

  // Reset and sweep

  reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Write every set invalid after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sweeping  <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweeping <= 1'b0;
      end
    end
  end

  // S0: request flop and skid

  // The skid entry takes a request that arrives while an install holds the
  // SRAM port. Ready is registered, so one request can still arrive then.
  assign request.set    = lkup_req_set;
  assign request.sig    = lkup_req_sig;
  assign request.pipe   = lkup_req_pipe;
  assign request.desc   = lkup_req_desc;
  assign request_accept = lkup_req_valid && lkup_req_ready;

  assign s0_valid_next   = s0_valid ? (!lookup_go || skid_valid || request_accept) : request_accept;
  assign skid_valid_next = lookup_go ? (skid_valid && request_accept) : (s0_valid && (skid_valid || request_accept));
  // The clock enables use ready in place of the late valid, so an empty
  // place may take an idle request, which its valid bit ignores
  assign s0_load         = (!s0_valid && lkup_req_ready) || (lookup_go && (skid_valid || lkup_req_ready));
  assign skid_load       = lkup_req_ready && (lookup_go ? skid_valid : s0_valid);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      s0_valid   <= s0_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  borax_shard_gated_register #(
    .WIDTH ($bits(lookup_t))
  ) u_s0 (
    .clk     (clk_core),
    .enable  (s0_load),
    .scan_en (scan_en),
    .d       ((lookup_go && skid_valid) ? skid : request),
    .q       (s0)
  );

  borax_shard_gated_register #(
    .WIDTH ($bits(lookup_t))
  ) u_skid (
    .clk     (clk_core),
    .enable  (skid_load),
    .scan_en (scan_en),
    .d       (request),
    .q       (skid)
  );

  // Compare the flow with the three lookups ahead. S1 to S4 never stall, so
  // the lookup now in S3 is the one in S4 when this lookup is in S1.
  assign s0_same[0] = s1_valid && {s0.set, s0.sig} == {s1.set, s1.sig};
  assign s0_same[1] = s2_valid && {s0.set, s0.sig} == {s2.set, s2.sig};
  assign s0_same[2] = s3_valid && {s0.set, s0.sig} == {s3.set, s3.sig};

  // SRAM port: sweep, install write, install read, then lookup

  assign install_write = install_s2_valid;
  assign install_read  = install_b_valid && !sweeping && !install_s2_valid &&
                         !(install_s1_valid && install_s1.set == install_b.set);
  assign lookup_go     = s0_valid && !sweeping && !install_write && !install_read;

  assign sram_enable  = sweeping || install_write || install_read || lookup_go;
  assign sram_write   = sweeping || install_write;
  assign sram_address = sweeping      ? sweep_set      :
                        install_write ? install_s2.set :
                        install_read  ? install_b.set  :
                                        s0.set;

  for (genvar k = 0; k < WAY_SRAMS; k++) begin : g_way_sram
    // The sweep clears only the valid bits. The other bits of an invalid
    // way are never used, and this keeps the sweep flag off 512 data pins.
    always_comb begin
      sram_write_data[k] = {installed_entry[2*k+1], installed_entry[2*k]};
      if (sweeping) begin
        sram_write_data[k][ENTRY_VALID]              = 1'b0;
        sram_write_data[k][ENTRY_BITS + ENTRY_VALID] = 1'b0;
      end
    end

    sram_256x128 u_way (
      .clk        (clk_core),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data[k]),
      .read_data  (sram_read_data[k])
    );

    // Register the read in the cycle after it
    borax_shard_gated_register #(
      .WIDTH (WORD_BITS)
    ) u_read_word (
      .clk     (clk_core),
      .enable  (read_issued),
      .scan_en (scan_en),
      .d       (sram_read_data[k]),
      .q       (read_word[k])
    );

    assign way_entry[2*k]   = read_word[k][ENTRY_BITS-1:0];
    assign way_entry[2*k+1] = read_word[k][WORD_BITS-1:ENTRY_BITS];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= install_read || lookup_go;
    end
  end

  // S1: SRAM read and tracker compare

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= lookup_go;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  borax_shard_gated_register #(
    .WIDTH ($bits(lookup_t) + 3)
  ) u_s1 (
    .clk     (clk_core),
    .enable  (lookup_go),
    .scan_en (scan_en),
    .d       ({s0, s0_same}),
    .q       ({s1, s1_same})
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_cam
    assign cam_match[i] = tracker_state[i] != TRACKER_FREE &&
                          {tracker_set[i], tracker_sig[i]} == {s1.set, s1.sig};
  end

  // Apply this cycle's free and allocation to the match of each lookup in
  // flight, so that they are seen by the very next lookup
  assign s1_match_next = (cam_match & ~free_vector) | (s1_same[2] ? alloc_vector : '0);
  assign s2_match_next = (s2_match  & ~free_vector) | (s2_same[1] ? alloc_vector : '0);
  assign s3_match_next = (s3_match  & ~free_vector) | (s3_same    ? alloc_vector : '0);

  // S2: read data registered, way compare

  borax_shard_gated_register #(
    .WIDTH ($bits(lookup_t) + 2 + ENTRIES)
  ) u_s2 (
    .clk     (clk_core),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .d       ({s1, s1_same[1:0], s1_match_next}),
    .q       ({s2, s2_same, s2_match})
  );

  always_comb begin
    s2_backend = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = way_entry[w][ENTRY_VALID] &&
                   way_entry[w][ENTRY_SIG_LSB +: SIG_BITS] == s2.sig;
      if (way_hit[w]) begin
        s2_backend = s2_backend | way_entry[w][ENTRY_BACKEND_LSB +: BACKEND_BITS];
      end
    end
  end

  assign s2_hit = |way_hit;

  // S3: hit registered, tracker updates forwarded

  borax_shard_gated_register #(
    .WIDTH ($bits(lookup_t) + 1 + ENTRIES + 1 + BACKEND_BITS)
  ) u_s3 (
    .clk     (clk_core),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .d       ({s2, s2_same[0], s2_match_next, s2_hit, s2_backend}),
    .q       ({s3, s3_same, s3_match, s3_hit, s3_backend})
  );

  // S4: decision

  borax_shard_gated_register #(
    .WIDTH ($bits(lookup_t) + ENTRIES + 2 + BACKEND_BITS)
  ) u_s4 (
    .clk     (clk_core),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .d       ({s3, s3_match_next, |s3_match_next, s3_hit, s3_backend}),
    .q       ({s4, s4_match, s4_matched, s4_hit, s4_backend})
  );

  // A tracker match overrides a hit, so a flow's later packets queue behind
  // its parked ones until the entry is freed
  assign s4_join      = s4_valid && s4_matched;
  assign s4_respond   = s4_valid && !s4_matched && s4_hit;
  assign s4_miss      = s4_valid && !s4_matched && !s4_hit;
  assign s4_park      = s4_join || s4_miss;
  assign join_vector  = s4_valid ? s4_match : '0;
  assign alloc_vector = s4_miss ? alloc_entry : '0;

  always_comb begin
    join_tail = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (join_vector[i]) begin
        join_tail = join_tail | tracker_tail[i];
      end
    end
  end

  // Tracker

  for (genvar i = 0; i < ENTRIES; i++) begin : g_tracker
    logic alloc;
    logic join_list;
    logic pop;
    logic written;
    logic restart;
    logic [PARK_BITS-1:0] head_next;

    assign alloc     = alloc_vector[i];
    assign join_list = join_vector[i];
    assign pop       = drain_issue && drain_onehot[i];
    assign written   = install_write && install_s2.tag == INDEX_BITS'(i);

    // Free a retiring entry once its last packet is in the response FIFO
    // and no join to it is in S4. An entry drains only after its install
    // write, and the drain pick, the pop and the FIFO write each take a
    // cycle, so the earliest free is four cycles after the write. A lookup
    // that read the set just before the write decides three cycles after it
    // and still sees the entry.
    assign free_vector[i]      = tracker_state[i] == TRACKER_RETIRING && !join_list &&
                                 !(drain_s1_valid && drain_s1_entry[i]);
    assign tracker_free[i]     = tracker_state[i] == TRACKER_FREE;
    assign tracker_draining[i] = tracker_state[i] == TRACKER_DRAINING;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        tracker_state[i] <= TRACKER_FREE;
      end else if (alloc) begin
        tracker_state[i] <= TRACKER_WAITING;
      end else if (free_vector[i]) begin
        tracker_state[i] <= TRACKER_FREE;
      end else if (written) begin
        tracker_state[i] <= TRACKER_DRAINING;
      end else if (tracker_state[i] == TRACKER_DRAINING && pop && drain_last && !join_list) begin
        tracker_state[i] <= TRACKER_RETIRING;
      end else if (tracker_state[i] == TRACKER_RETIRING && join_list) begin
        tracker_state[i] <= TRACKER_DRAINING;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        tracker_pending[i] <= 1'b0;
      end else if (alloc) begin
        tracker_pending[i] <= 1'b1;
      end else if (newflow_load && newflow_pick[i]) begin
        tracker_pending[i] <= 1'b0;
      end
    end

    borax_shard_gated_register #(
      .WIDTH (KEY_WIDTH)
    ) u_key (
      .clk     (clk_core),
      .enable  (alloc),
      .scan_en (scan_en),
      .d       ({s4.set, s4.sig}),
      .q       ({tracker_set[i], tracker_sig[i]})
    );

    borax_shard_gated_register #(
      .WIDTH (BACKEND_BITS)
    ) u_backend (
      .clk     (clk_core),
      .enable  (written),
      .scan_en (scan_en),
      .d       (install_s2.backend),
      .q       (tracker_backend[i])
    );

    // A join in the cycle that pops the last packet starts a new list
    assign restart   = alloc || (join_list && (tracker_state[i] == TRACKER_RETIRING || (pop && drain_last)));
    assign head_next = restart ? park_slot : pop ? drain_next_head : tracker_head[i];

    borax_shard_gated_register #(
      .WIDTH (2 * PARK_BITS)
    ) u_list (
      .clk     (clk_core),
      .enable  (alloc || join_list || pop),
      .scan_en (scan_en),
      .d       ({head_next, (alloc || join_list) ? park_slot : tracker_tail[i]}),
      .q       ({tracker_head[i], tracker_tail[i]})
    );
  end

  // Keep the next free entry ready in a register. Entries freed this cycle
  // are searched too, because admission counts them from the next cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      alloc_entry <= ENTRIES'(1);
    end else if (s4_miss) begin
      alloc_entry <= first_entry((tracker_free & ~alloc_entry) | free_vector);
    end else if (alloc_entry == '0) begin
      alloc_entry <= first_entry(free_vector);
    end
  end

  always_comb begin
    tracker_free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      tracker_free_count = tracker_free_count + {{(ENTRY_COUNT_BITS-1){1'b0}}, tracker_free[i]};
    end
  end

  // Park buffer

  rf_64x64 u_park (
    .write_clk     (clk_core),
    .write_enable  (s4_park),
    .write_address (park_slot),
    .write_data    (s4.desc),
    .read_clk      (clk_core),
    .read_enable   (drain_issue),
    .read_address  (drain_head),
    .read_data     (park_read_data)
  );

  for (genvar s = 0; s < PARK_SLOTS; s++) begin : g_park_slot
    borax_shard_gated_register #(
      .WIDTH (PARK_BITS)
    ) u_next (
      .clk     (clk_core),
      .enable  (s4_join && join_tail == PARK_BITS'(s)),
      .scan_en (scan_en),
      .d       (park_slot),
      .q       (park_next[s])
    );

    borax_shard_gated_register #(
      .WIDTH (PIPE_BITS)
    ) u_pipe (
      .clk     (clk_core),
      .enable  (s4_park && park_slot_onehot[s]),
      .scan_en (scan_en),
      .d       (s4.pipe),
      .q       (park_pipe[s])
    );
  end

  // Keep the next free slot ready in a register, also as a one-hot vector.
  // The search skips the slot handed out this cycle, so it does not wait
  // for the decision.
  assign park_other        = first_slot(park_free & ~park_slot_onehot);
  assign drain_head_onehot = PARK_SLOTS'(1) << drain_head;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      park_free        <= '1;
      park_free_count  <= PARK_COUNT_BITS'(PARK_SLOTS);
      park_slot        <= '0;
      park_slot_onehot <= PARK_SLOTS'(1);
      park_slot_valid  <= 1'b1;
    end else begin
      park_free <= (park_free & ~(s4_park ? park_slot_onehot : '0)) | (drain_issue ? drain_head_onehot : '0);
      park_free_count <= park_free_count + {{PARK_BITS{1'b0}}, drain_issue} - {{PARK_BITS{1'b0}}, s4_park};

      if (s4_park || !park_slot_valid) begin
        if (park_other != '0) begin
          park_slot        <= slot_index(park_other);
          park_slot_onehot <= park_other;
          park_slot_valid  <= 1'b1;
        end else begin
          park_slot        <= drain_head;
          park_slot_onehot <= drain_issue ? drain_head_onehot : '0;
          park_slot_valid  <= drain_issue;
        end
      end
    end
  end

  // Drain

  assign drain_last      = drain_head == tracker_tail[drain_entry];
  assign drain_next_head = park_next[drain_head];

  // The picked entry was draining when picked, and it stops only when its
  // own last packet leaves, so the valid bit alone says it still drains
  assign drain_want    = drain_entry_valid;
  assign drain_emptied = drain_issue && drain_last && !(|(join_vector & drain_onehot));

  // A drain takes a response slot only beyond those reserved by admitted
  // lookups, and admission stops while it waits
  assign reserved      = {1'b0, in_flight} + {3'b000, lkup_req_ready};
  assign drain_room    = lkup_req_ready ? room_if_ready : room_if_idle;
  assign drain_issue   = drain_want && drain_room;
  assign drain_blocked = drain_want && !drain_room;

  // Pick draining entries round robin, starting above the last one
  assign drain_pick = (|(tracker_draining & drain_above)) ? first_entry(tracker_draining & drain_above)
                                                          : first_entry(tracker_draining);

  // Keep the head slot of the picked entry in a register. Only the entry
  // being drained can change its head, so another pick reads a stable one.
  always_comb begin
    picked_head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain_pick[i]) begin
        picked_head = picked_head | tracker_head[i];
      end
    end
  end

  assign drain_head_next = !(|(drain_pick & drain_onehot)) ? picked_head :
                           (drain_issue && drain_last && |(join_vector & drain_onehot)) ? park_slot :
                           drain_issue ? drain_next_head :
                                         drain_head;

  always_ff @(posedge clk_core) begin
    if (!drain_blocked) begin
      drain_head <= drain_head_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drain_entry       <= '0;
      drain_onehot      <= '0;
      drain_above       <= '0;
      drain_entry_valid <= 1'b0;
      drain_s1_valid    <= 1'b0;
    end else begin
      if (!drain_blocked) begin
        drain_entry       <= entry_index(drain_pick);
        drain_onehot      <= drain_pick;
        drain_above       <= ~((drain_pick - 1'b1) | drain_pick);
        drain_entry_valid <= |tracker_draining && !(|(drain_pick & drain_onehot) && drain_emptied);
      end
      drain_s1_valid <= drain_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (drain_issue) begin
      drain_s1_entry   <= drain_onehot;
      drain_s1_pipe    <= park_pipe[drain_head];
      drain_s1_backend <= tracker_backend[drain_entry];
    end
  end

  // Response FIFO

  // The head is presented whatever its ready bit, and it blocks the entries
  // behind it until lkup_rsp_ready of its pipe is high
  borax_shard_response_fifo #(
    .DEPTH (RSP_DEPTH),
    .WIDTH (RSP_BITS)
  ) u_response_fifo (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .first_valid  (drain_s1_valid),
    .first_data   ({park_read_data, drain_s1_pipe, drain_s1_backend}),
    .second_valid (s4_respond),
    .second_data  ({s4.desc, s4.pipe, s4_backend}),
    .pop          (response_pop),
    .head_valid   (response_head_valid),
    .head_data    (response_head),
    .used         (response_used)
  );

  assign {lkup_rsp_desc, lkup_rsp_pipe, lkup_rsp_backend} = response_head;

  // Gate the handshake outputs with the reset level
  // The synchronized reset reaches the flops one edge after it falls, so
  // the ports are cleared a cycle early and no transfer is taken while the
  // logic behind them is in reset.
  assign lkup_rsp_valid = response_head_valid && rst_n;
  assign lkup_req_ready = lkup_req_ready_q && rst_n;
  assign install_ready  = install_ready_q && rst_n;
  assign newflow_valid  = newflow_valid_q && rst_n;
  assign response_pop = lkup_rsp_valid && lkup_rsp_ready[lkup_rsp_pipe];

  // Admission

  // Free response slots count a drain whose data is still being read. The
  // pop comes late from the port, so it selects last.
  assign response_free_base = response_free - {{(RSP_COUNT_BITS-1){1'b0}}, s4_respond}
                                            - {{(RSP_COUNT_BITS-1){1'b0}}, drain_issue};

  assign response_free_next = response_pop ? response_free_base + 1'b1 : response_free_base;
  assign in_flight_next     = in_flight + {2'b00, request_accept} - {2'b00, s4_valid};

  // Compare free response slots with the reserved ones a cycle early, for
  // either value of ready, so that a drain decides from two flops
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      response_free <= RSP_COUNT_BITS'(RSP_DEPTH);
      in_flight     <= '0;
      room_if_idle  <= 1'b1;
      room_if_ready <= 1'b1;
    end else begin
      response_free <= response_free_next;
      in_flight     <= in_flight_next;
      room_if_idle  <= {1'b0, response_free_next} > {2'b00, in_flight_next};
      room_if_ready <= {1'b0, response_free_next} > {2'b00, in_flight_next} + 5'd1;
    end
  end

  // Every lookup in S0 to S4 and one more being accepted hold a slot of
  // each kind, so ready needs one beyond those
  assign response_credit = {{(5-RSP_COUNT_BITS){1'b0}}, response_free} >=
                           {1'b0, reserved} + 5'd1 + {4'b0000, drain_issue};
  assign tracker_credit  = {{(8-ENTRY_COUNT_BITS){1'b0}}, tracker_free_count} >=
                           {4'b0000, reserved} + 8'd1;
  assign park_credit     = {{(8-PARK_COUNT_BITS){1'b0}}, park_free_count} >=
                           {4'b0000, reserved} + 8'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lkup_req_ready_q <= 1'b0;
    end else begin
      lkup_req_ready_q <= !sweeping && !skid_valid_next && !drain_blocked &&
                          response_credit && tracker_credit && park_credit;
    end
  end

  // Newflow picker

  assign newflow_load = !newflow_valid || newflow_ready;

  // Offer pending entries round robin, starting above the one offered last.
  // A lowest-first pick starves the high entries under a flood of misses,
  // because each install frees a low entry that the next miss takes again.
  assign newflow_pick = (|(tracker_pending & newflow_above)) ? first_entry(tracker_pending & newflow_above)
                                                             : first_entry(tracker_pending);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      newflow_valid_q <= 1'b0;
      newflow_above   <= '0;
    end else if (newflow_load) begin
      newflow_valid_q <= |tracker_pending;
      if (|tracker_pending) begin
        newflow_above <= ~((newflow_pick - 1'b1) | newflow_pick);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (newflow_load && |tracker_pending) begin
      newflow_tag  <= TAG_BITS'(entry_index(newflow_pick));
      newflow_slot <= tracker_sig[entry_index(newflow_pick)][SLOT_BITS-1:0];
    end
  end

  // Install

  assign install_accept       = install_valid && install_ready;
  assign install_move         = install_a_valid && (!install_b_valid || install_read);
  assign install_a_valid_next = (install_a_valid && !install_move) || install_accept;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      install_ready_q  <= 1'b0;
      install_a_valid  <= 1'b0;
      install_b_valid  <= 1'b0;
      install_s1_valid <= 1'b0;
      install_s2_valid <= 1'b0;
    end else begin
      install_ready_q  <= !sweeping && !install_a_valid_next;
      install_a_valid  <= install_a_valid_next;
      install_b_valid  <= (install_b_valid && !install_read) || install_move;
      install_s1_valid <= install_read;
      install_s2_valid <= install_s1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (install_accept) begin
      install_a_tag     <= install_tag[INDEX_BITS-1:0];
      install_a_backend <= install_backend;
    end
  end

  borax_shard_gated_register #(
    .WIDTH ($bits(install_t))
  ) u_install_b (
    .clk     (clk_core),
    .enable  (install_move),
    .scan_en (scan_en),
    .d       ({install_a_tag, install_a_backend, tracker_set[install_a_tag], tracker_sig[install_a_tag]}),
    .q       (install_b)
  );

  borax_shard_gated_register #(
    .WIDTH ($bits(install_t))
  ) u_install_s1 (
    .clk     (clk_core),
    .enable  (install_read),
    .scan_en (scan_en),
    .d       (install_b),
    .q       (install_s1)
  );

  borax_shard_gated_register #(
    .WIDTH ($bits(install_t))
  ) u_install_s2 (
    .clk     (clk_core),
    .enable  (install_s1_valid),
    .scan_en (scan_en),
    .d       (install_s1),
    .q       (install_s2)
  );

  // Pick the victim: an invalid way, else the way of rank 7
  always_comb begin
    logic [WAYS-1:0] invalid;
    logic [WAYS-1:0] oldest;
    logic [WAYS-1:0] chosen;
    logic            found;
    for (int w = 0; w < WAYS; w++) begin
      invalid[w] = !way_entry[w][ENTRY_VALID];
      oldest[w]  = way_entry[w][ENTRY_VALID] && way_entry[w][ENTRY_AGE_LSB +: AGE_BITS] == '1;
    end
    chosen = (|invalid) ? invalid : (|oldest) ? oldest : WAYS'(1);
    found  = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      victim[w] = chosen[w] && !found;
      found     = found || chosen[w];
    end
  end

  // Write the new entry at rank 0 and age the other valid ways
  for (genvar w = 0; w < WAYS; w++) begin : g_install_way
    logic [AGE_BITS-1:0] age;
    logic [AGE_BITS-1:0] older;

    assign age   = way_entry[w][ENTRY_AGE_LSB +: AGE_BITS];
    assign older = (age == '1) ? age : age + 1'b1;

    always_comb begin
      installed_entry[w] = way_entry[w];
      if (victim[w]) begin
        installed_entry[w] = {1'b1, install_s2.sig, install_s2.backend, {AGE_BITS{1'b0}}, {ENTRY_SPARE_BITS{1'b0}}};
      end else if (way_entry[w][ENTRY_VALID]) begin
        installed_entry[w][ENTRY_AGE_LSB +: AGE_BITS] = older;
      end
    end
  end

  // Assertions

  // Checks start once the port reset has reached the synchronizer output
  logic checks_on;
  assign checks_on = rst_n && rst_core_n;

  // The response FIFO never overflows
  response_no_overflow : assert property (@(posedge clk_core) disable iff (!checks_on)
    int'(response_used) - int'(response_pop) + int'(drain_s1_valid) + int'(s4_respond) <= RSP_DEPTH)
    else $error("response FIFO overflow");

  // Walk every list and check it against the free map: no slot twice, no
  // listed slot free, and all 64 slots accounted for
  function automatic logic park_lists_consistent();
    logic [PARK_SLOTS-1:0] listed;
    logic [PARK_BITS-1:0]  slot;
    logic                  done;
    int                    count;
    int                    free_slots;
    listed = '0;
    count  = 0;
    park_lists_consistent = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      if (tracker_state[i] == TRACKER_WAITING || tracker_state[i] == TRACKER_DRAINING) begin
        slot = tracker_head[i];
        done = 1'b0;
        for (int step = 0; step < PARK_SLOTS; step++) begin
          if (!done) begin
            if (listed[slot] || park_free[slot]) begin
              park_lists_consistent = 1'b0;
            end
            listed[slot] = 1'b1;
            count        = count + 1;
            done         = slot == tracker_tail[i];
            slot         = park_next[slot];
          end
        end
        if (!done) begin
          park_lists_consistent = 1'b0;
        end
      end
    end
    free_slots = 0;
    for (int s = 0; s < PARK_SLOTS; s++) begin
      free_slots = free_slots + int'(park_free[s]);
    end
    if (count + free_slots != PARK_SLOTS || free_slots != int'(park_free_count)) begin
      park_lists_consistent = 1'b0;
    end
  endfunction

  park_slots_conserved : assert property (@(posedge clk_core) disable iff (!checks_on)
    park_lists_consistent())
    else $error("park slots not conserved");

  park_slot_ready_is_free : assert property (@(posedge clk_core) disable iff (!checks_on)
    park_slot_valid == (park_free != '0) && (!park_slot_valid || park_free[park_slot]) &&
    park_slot_onehot == (park_slot_valid ? PARK_SLOTS'(1) << park_slot : '0))
    else $error("park free slot register out of step with the free map");

  // No install writes a signature already valid in its set
  install_not_duplicate : assert property (@(posedge clk_core) disable iff (!checks_on)
    install_write |-> !(way_hit_any(install_s2.sig)))
    else $error("install writes a signature that is already valid in set %0d", install_s2.set);

  function automatic logic way_hit_any(input logic [SIG_BITS-1:0] sig);
    way_hit_any = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_entry[w][ENTRY_VALID] && way_entry[w][ENTRY_SIG_LSB +: SIG_BITS] == sig) begin
        way_hit_any = 1'b1;
      end
    end
  endfunction

  // A freed entry has an empty list, no packet still to leave, and its
  // install write is at least four cycles old
  for (genvar i = 0; i < ENTRIES; i++) begin : g_tracker_check
    logic [PARK_COUNT_BITS-1:0] parked;
    logic [2:0]                 since_write;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        parked      <= '0;
        since_write <= '0;
      end else begin
        parked <= parked + {{PARK_BITS{1'b0}}, (alloc_vector[i] || join_vector[i])}
                         - {{PARK_BITS{1'b0}}, (drain_issue && drain_entry == INDEX_BITS'(i))};
        if (install_write && install_s2.tag == INDEX_BITS'(i)) begin
          since_write <= '0;
        end else if (since_write != '1) begin
          since_write <= since_write + 1'b1;
        end
      end
    end

    freed_after_settle : assert property (@(posedge clk_core) disable iff (!checks_on)
      free_vector[i] |-> since_write >= 3'd3)
      else $error("tracker entry %0d freed %0d cycles after its install write", i, since_write);

    freed_entry_empty : assert property (@(posedge clk_core) disable iff (!checks_on)
      free_vector[i] |-> parked == '0)
      else $error("tracker entry %0d freed with %0d parked packets", i, parked);

    list_matches_state : assert property (@(posedge clk_core) disable iff (!checks_on)
      (tracker_state[i] == TRACKER_WAITING || tracker_state[i] == TRACKER_DRAINING) == (parked != '0))
      else $error("tracker entry %0d state does not match its list", i);
  end

  // Every lookup that reaches S4 finds its reserved slot
  reserved_park_slot : assert property (@(posedge clk_core) disable iff (!checks_on)
    s4_park |-> park_slot_valid)
    else $error("lookup reached S4 without a park slot");

  reserved_tracker_entry : assert property (@(posedge clk_core) disable iff (!checks_on)
    (!s4_miss || alloc_entry != '0) && (alloc_entry & ~tracker_free) == '0 && (alloc_entry == '0) == (tracker_free == '0) &&
    $onehot0(alloc_entry) && (!s4_valid || s4_matched == |s4_match))
    else $error("lookup reached S4 without a tracker entry");

  reserved_response_slot : assert property (@(posedge clk_core) disable iff (!checks_on)
    int'(response_used) + int'(drain_s1_valid) + int'(response_free) == RSP_DEPTH)
    else $error("response credit out of step with the FIFO");

  single_tracker_match : assert property (@(posedge clk_core) disable iff (!checks_on)
    s4_valid |-> $onehot0(s4_match) && (s4_match & tracker_free) == '0)
    else $error("lookup matches several or free tracker entries");

  skid_no_overflow : assert property (@(posedge clk_core) disable iff (!checks_on)
    !(request_accept && skid_valid && !lookup_go))
    else $error("request arrived with the skid entry full");

  drain_room_matches : assert property (@(posedge clk_core) disable iff (!checks_on)
    drain_room == ({{(4-RSP_COUNT_BITS){1'b0}}, response_free} > reserved))
    else $error("drain room register out of step with the credit counters");

  drain_entry_draining : assert property (@(posedge clk_core) disable iff (!checks_on)
    drain_entry_valid |-> tracker_state[drain_entry] == TRACKER_DRAINING && drain_onehot == ENTRIES'(1) << drain_entry &&
                          drain_head == tracker_head[drain_entry])
    else $error("drain picked entry %0d that is not draining", drain_entry);

  install_tag_waiting : assert property (@(posedge clk_core) disable iff (!checks_on)
    install_accept |-> int'(install_tag) < ENTRIES &&
                       tracker_state[install_tag[INDEX_BITS-1:0]] == TRACKER_WAITING &&
                       !tracker_pending[install_tag[INDEX_BITS-1:0]])
    else $error("install for tracker entry %0d that is not waiting", install_tag);

endmodule
