// Connection cache cluster top

module borax_cluster
  import borax_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_fabric,
  input  logic                           rst_core_n,
  input  logic                           rst_fabric_n,

  // pipe 0 requests, west edge
  input  logic                           pipe0_req_valid,
  output logic                           pipe0_req_ready,
  input  logic [KEY_BITS-1:0]            pipe0_req_key,
  input  logic [DESC_BITS-1:0]           pipe0_req_desc,

  // pipe 1 requests, west edge
  input  logic                           pipe1_req_valid,
  output logic                           pipe1_req_ready,
  input  logic [KEY_BITS-1:0]            pipe1_req_key,
  input  logic [DESC_BITS-1:0]           pipe1_req_desc,

  // pipe 2 requests, west edge
  input  logic                           pipe2_req_valid,
  output logic                           pipe2_req_ready,
  input  logic [KEY_BITS-1:0]            pipe2_req_key,
  input  logic [DESC_BITS-1:0]           pipe2_req_desc,

  // pipe 3 requests, west edge
  input  logic                           pipe3_req_valid,
  output logic                           pipe3_req_ready,
  input  logic [KEY_BITS-1:0]            pipe3_req_key,
  input  logic [DESC_BITS-1:0]           pipe3_req_desc,

  // pipe 0 responses, east edge
  output logic                           pipe0_rsp_valid,
  input  logic                           pipe0_rsp_ready,
  output logic [DESC_BITS-1:0]           pipe0_rsp_desc,
  output logic [BACKEND_BITS-1:0]        pipe0_rsp_backend,

  // pipe 1 responses, east edge
  output logic                           pipe1_rsp_valid,
  input  logic                           pipe1_rsp_ready,
  output logic [DESC_BITS-1:0]           pipe1_rsp_desc,
  output logic [BACKEND_BITS-1:0]        pipe1_rsp_backend,

  // pipe 2 responses, east edge
  output logic                           pipe2_rsp_valid,
  input  logic                           pipe2_rsp_ready,
  output logic [DESC_BITS-1:0]           pipe2_rsp_desc,
  output logic [BACKEND_BITS-1:0]        pipe2_rsp_backend,

  // pipe 3 responses, east edge
  output logic                           pipe3_rsp_valid,
  input  logic                           pipe3_rsp_ready,
  output logic [DESC_BITS-1:0]           pipe3_rsp_desc,
  output logic [BACKEND_BITS-1:0]        pipe3_rsp_backend,

  // AHB-Lite, south edge
  input  logic                           ahb_hsel,
  input  logic [15:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [2:0]                     ahb_hburst,
  input  logic [3:0]                     ahb_hprot,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic                           ahb_hreadyout,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_hresp,

  // scan: the top's core chains, its fabric chains, then each shard's
  input  logic                           scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

endmodule
