// Mineral-TPF pileup rejection filter

module tpf #(
  parameter int LANES  = 12,
  parameter int CHAINS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      lane_valid,
  input  logic [32*LANES-1:0]   lane_data,
  input  logic                  lane_marker,

  output logic                  out_valid,
  output logic [63:0]           out_data,
  output logic                  out_last,

  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_shift,
  input  logic                  ring_in_capture,
  input  logic                  ring_in_update,
  output logic [7:0]            ring_out_data,

  input  logic                  scan_en,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
