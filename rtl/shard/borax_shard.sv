// Connection cache shard

module borax_shard
  import borax_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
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

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
