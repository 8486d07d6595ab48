// Mineral-TPF pileup rejection filter

module tpf #(
  parameter int          LANES       = 12,
  parameter int          CHAINS      = 16,
  // Lanes on the vertical edge of the notch, in the clustering block's pin
  // order; the floorplan and pin scripts read this value too.
  parameter int          UPPER_LANES = 5,
  // 0x041 is release 1.4, built on all layers (Mineral-TPF
  // specification, Revision code).
  parameter logic [11:0] REVISION    = 12'h041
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

  logic core_rst_n_synced;
  logic ring_rst_n_synced;
  logic ring_rst_n_core_synced;
  logic reset;
  logic ring_reset;
  logic ring_reset_core;

  logic        event_start;
  logic [9:0]  event_cycle;
  logic [15:0] event_number;
  logic [15:0] event_count;
  logic [15:0] drop_count;
  logic [11:0] window2;
  logic [11:0] window3;
  logic [11:0] ring_window_output;
  logic [11:0] window_output;

  logic        capture;
  logic        replay;
  logic        pass_start;
  logic        clip_enable;
  logic [11:0] clip_window;
  logic        lane_clock_enable;

  logic        buffer_write_enable;
  logic [5:0]  buffer_write_address;
  logic        buffer_read_enable;
  logic [5:0]  buffer_read_address;
  logic [LANES-1:0][31:0] buffer_write_data;
  logic [LANES-1:0][31:0] replay_data;

  logic        reduce_start;
  logic [1:0]  reduce_pass;
  logic        sweep_valid;
  logic [5:0]  sweep_address;
  logic        reduce_read;
  logic [5:0]  reduce_address;
  logic [LANES-1:0][18:0] partial_weight;
  logic [LANES-1:0][30:0] partial_time;
  logic [LANES-1:0][11:0] lane_mean;
  logic [LANES-1:1][11:0] unused_lane_mean;
  logic [CHAINS-1:0] unused_scan_in;
  logic [1:0]       writeback_valid;
  logic [1:0][5:0]  writeback_address;
  logic [1:0][11:0] writeback_mean;

  logic        result_valid;
  logic [1:0]  result_pass;
  logic [5:0]  result_cluster;
  logic [11:0] result_mean;
  logic [22:0] result_energy;

  logic        table_read_enable;
  logic [5:0]  table_read_address;
  logic [63:0] table_read_data;
  logic        burst_ready;
  logic [63:0] burst_mask;
  logic [6:0]  burst_count;
  logic [63:0] event_word;

  // Synchronize the resets
  tpf_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_synced)
  );

  tpf_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_synced)
  );

  // The ring reset, synchronized to clk as well: the core holds the reset
  // windows while it is low, whatever state the ring side powered up in.
  tpf_sync u_ring_reset_core_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_core_synced)
  );

  assign reset           = ~core_rst_n_synced;
  assign ring_reset      = ~ring_rst_n_synced;
  assign ring_reset_core = ~ring_rst_n_core_synced;

  // Place one front end per lane
  for (genvar L = 0; L < LANES; L++) begin : gen_lane
    localparam int GROUP = (L < UPPER_LANES) ? 0 : 1;

    tpf_lane u_lane (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .lane_valid        (lane_valid[L]),
      .lane_data         (lane_data[32*L +: 32]),
      .capture           (capture),
      .replay            (replay),
      .pass_start        (pass_start),
      .clip_enable       (clip_enable),
      .clip_window       (clip_window),
      .accumulate_enable (lane_clock_enable),
      .buffer_write_data (buffer_write_data[L]),
      .replay_data       (replay_data[L]),
      .reduce_read       (reduce_read),
      .reduce_address    (reduce_address),
      .partial_weight    (partial_weight[L]),
      .partial_time      (partial_time[L]),
      .partial_mean      (lane_mean[L]),
      .writeback_valid   (writeback_valid[GROUP]),
      .writeback_address (writeback_address[GROUP]),
      .writeback_mean    (writeback_mean[GROUP])
    );
  end

  assign unused_lane_mean = lane_mean[LANES-1:1];

  // Pair the lanes on the cell buffers
  for (genvar K = 0; K < LANES / 2; K++) begin : gen_cell_buffer
    tpf_cell_buffer u_cell_buffer (
      .clk             (clk),
      .scan_en         (scan_en),
      .write_enable    (buffer_write_enable),
      .write_address   (buffer_write_address),
      .write_data_low  (buffer_write_data[2*K]),
      .write_data_high (buffer_write_data[2*K+1]),
      .read_enable     (buffer_read_enable),
      .read_address    (buffer_read_address),
      .read_data_low   (replay_data[2*K]),
      .read_data_high  (replay_data[2*K+1])
    );
  end

  // Reduce and divide
  tpf_reduce #(
    .LANES       (LANES),
    .UPPER_LANES (UPPER_LANES)
  ) u_reduce (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (reduce_start),
    .pass              (reduce_pass),
    .sweep_valid       (sweep_valid),
    .sweep_address     (sweep_address),
    .read_enable       (reduce_read),
    .read_address      (reduce_address),
    .partial_weight    (partial_weight),
    .partial_time      (partial_time),
    .partial_mean      (lane_mean[0]),
    .writeback_valid   (writeback_valid),
    .writeback_address (writeback_address),
    .writeback_mean    (writeback_mean),
    .result_valid      (result_valid),
    .result_pass       (result_pass),
    .result_cluster    (result_cluster),
    .result_mean       (result_mean),
    .result_energy     (result_energy)
  );

  // Sequence the events
  tpf_sequencer u_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lane_marker          (lane_marker),
    .window2              (window2),
    .window3              (window3),
    .ring_window_output   (ring_window_output),
    .event_start          (event_start),
    .event_cycle          (event_cycle),
    .event_number         (event_number),
    .event_count          (event_count),
    .drop_count           (drop_count),
    .window_output        (window_output),
    .capture              (capture),
    .replay               (replay),
    .pass_start           (pass_start),
    .clip_enable          (clip_enable),
    .clip_window          (clip_window),
    .lane_clock_enable    (lane_clock_enable),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .reduce_start         (reduce_start),
    .reduce_pass          (reduce_pass),
    .sweep_valid          (sweep_valid),
    .sweep_address        (sweep_address)
  );

  // Fit the event time
  tpf_fit u_fit (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .event_start        (event_start),
    .event_cycle        (event_cycle),
    .window_output      (window_output),
    .event_number       (event_number),
    .result_valid       (result_valid),
    .result_pass        (result_pass),
    .result_cluster     (result_cluster),
    .result_mean        (result_mean),
    .result_energy      (result_energy),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .burst_ready        (burst_ready),
    .burst_mask         (burst_mask),
    .burst_count        (burst_count),
    .event_word         (event_word)
  );

  // Send the output stream
  tpf_output u_output (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .event_cycle        (event_cycle),
    .burst_ready        (burst_ready),
    .burst_mask         (burst_mask),
    .burst_count        (burst_count),
    .event_word         (event_word),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_last           (out_last)
  );

  // Run the register ring
  tpf_ring #(
    .REVISION (REVISION)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_capture (ring_in_capture),
    .ring_in_update  (ring_in_update),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .reset           (reset),
    .ring_reset_core (ring_reset_core),
    .scan_en         (scan_en),
    .window2         (window2),
    .window3         (window3),
    .window_output   (ring_window_output),
    .event_count     (event_count),
    .drop_count      (drop_count)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out       = '0;
  assign unused_scan_in = scan_in;

endmodule
