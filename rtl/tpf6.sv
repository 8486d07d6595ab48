// Mineral-TPF six-lane derivative

module tpf6 #(
  parameter int LANES  = 6,
  parameter int CHAINS = 13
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

  // Lanes 0 and 1 on the notch's vertical edge, 2 to 5 on its horizontal
  // edge, in the six-lane clustering block's pin order. 0x111 is the
  // derivative's release 1.1, built on all layers (Mineral-TPF
  // specification, Revision code).
  tpf #(
    .LANES       (LANES),
    .CHAINS      (CHAINS),
    .UPPER_LANES (2),
    .REVISION    (12'h111)
  ) u_tpf (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_marker     (lane_marker),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_last        (out_last),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_capture (ring_in_capture),
    .ring_in_update  (ring_in_update),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
