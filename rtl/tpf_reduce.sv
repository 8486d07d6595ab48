// Reduction of the lane sums and mean write-back

module tpf_reduce #(
  parameter int LANES       = 12,
  parameter int UPPER_LANES = 5
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    start,
  input  logic [1:0]              pass,
  input  logic                    sweep_valid,
  input  logic [5:0]              sweep_address,

  output logic                    read_enable,
  output logic [5:0]              read_address,
  input  logic [LANES-1:0][18:0]  partial_weight,
  input  logic [LANES-1:0][30:0]  partial_time,
  input  logic [11:0]             partial_mean,

  output logic [1:0]              writeback_valid,
  output logic [1:0][5:0]         writeback_address,
  output logic [1:0][11:0]        writeback_mean,

  output logic                    result_valid,
  output logic [1:0]              result_pass,
  output logic [5:0]              result_cluster,
  output logic [11:0]             result_mean,
  output logic [22:0]             result_energy
);

  localparam int LOWER_LANES = LANES - UPPER_LANES;
  localparam int UPPER_PARTS = (UPPER_LANES + 3) / 4;
  localparam int LOWER_PARTS = (LOWER_LANES + 3) / 4;
  localparam int PARTS       = UPPER_PARTS + LOWER_PARTS;
  localparam int TAG_WIDTH   = 6 + 12 + 23;

  logic reduce_clk;
  logic busy;

  logic       issue_active;
  logic [5:0] issue_address;

  logic       read_valid;
  logic       sums_valid;
  logic       part_valid;
  logic       group_valid;
  logic       transport_valid;
  logic       root_valid;

  logic [5:0] read_cluster;
  logic [5:0] sums_cluster;
  logic [5:0] part_cluster;
  logic [5:0] group_cluster;
  logic [5:0] transport_cluster;
  logic [5:0] root_cluster;

  logic [11:0] part_mean;
  logic [11:0] group_mean;
  logic [11:0] transport_mean;
  logic [11:0] root_mean;

  logic [PARTS-1:0][22:0] part_weight;
  logic [PARTS-1:0][34:0] part_time;
  logic [1:0][22:0]       transport_weight;
  logic [1:0][34:0]       transport_time;
  logic [22:0]            root_weight;
  logic [34:0]            root_time;

  logic                   divider_valid;
  logic signed [11:0]     divider_quotient;
  logic                   divider_empty;
  logic [TAG_WIDTH-1:0]   divider_tag;
  logic [5:0]             divided_cluster;
  logic [11:0]            divided_previous_mean;
  logic [22:0]            divided_weight;
  logic [11:0]            new_mean;

  logic        root_writeback_valid;
  logic [5:0]  root_writeback_address;
  logic [11:0] root_writeback_mean;
  logic [22:0] root_energy;
  logic [1:0]  pass_held;

  // Run the pipeline clock from a start or a sweep until the last write-back
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
    end else if (start) begin
      busy <= 1'b1;
    end else if (root_writeback_valid && root_writeback_address == 6'd63) begin
      busy <= 1'b0;
    end
  end

  tpf_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  // Issue one cluster per cycle to every bank
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active  <= 1'b0;
      issue_address <= 6'd0;
    end else if (start) begin
      issue_active  <= 1'b1;
      issue_address <= 6'd0;
    end else if (issue_active) begin
      issue_active  <= issue_address != 6'd63;
      issue_address <= issue_address + 6'd1;
    end
  end

  assign read_enable  = issue_active;
  assign read_address = issue_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_held <= 2'd0;
    end else if (start) begin
      pass_held <= pass;
    end
  end

  // Track the cluster along the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid      <= 1'b0;
      sums_valid      <= 1'b0;
      part_valid      <= 1'b0;
      group_valid     <= 1'b0;
      transport_valid <= 1'b0;
      root_valid      <= 1'b0;
    end else begin
      read_valid      <= issue_active;
      sums_valid      <= read_valid;
      part_valid      <= sums_valid;
      group_valid     <= part_valid;
      transport_valid <= group_valid;
      root_valid      <= transport_valid;
    end
  end

  always_ff @(posedge reduce_clk) begin
    read_cluster      <= issue_address;
    sums_cluster      <= read_cluster;
    part_cluster      <= sums_cluster;
    group_cluster     <= part_cluster;
    transport_cluster <= group_cluster;
    root_cluster      <= transport_cluster;
  end

  // Carry the mean of lane 0 for clusters without weight
  always_ff @(posedge reduce_clk) begin
    part_mean      <= partial_mean;
    group_mean     <= part_mean;
    transport_mean <= group_mean;
    root_mean      <= transport_mean;
  end

  // Add up to four lanes of one group beside their banks
  for (genvar p = 0; p < PARTS; p++) begin : gen_part
    localparam int GROUP_FIRST  = (p < UPPER_PARTS) ? 0 : UPPER_LANES;
    localparam int GROUP_END    = (p < UPPER_PARTS) ? UPPER_LANES : LANES;
    localparam int FIRST        = GROUP_FIRST + 4 * ((p < UPPER_PARTS) ? p : p - UPPER_PARTS);
    localparam int COUNT        = (GROUP_END - FIRST < 4) ? GROUP_END - FIRST : 4;
    localparam int WEIGHT_WIDTH = 19 + $clog2(COUNT);
    localparam int TIME_WIDTH   = 31 + $clog2(COUNT);

    logic [WEIGHT_WIDTH-1:0] weight_sum;
    logic [TIME_WIDTH-1:0]   time_sum;
    logic [WEIGHT_WIDTH-1:0] weight;
    logic [TIME_WIDTH-1:0]   weighted_time;

    always_comb begin
      weight_sum = '0;
      time_sum   = '0;
      for (int l = 0; l < COUNT; l++) begin
        weight_sum = weight_sum + WEIGHT_WIDTH'(partial_weight[FIRST+l]);
        time_sum   = time_sum + TIME_WIDTH'($signed(partial_time[FIRST+l]));
      end
    end

    always_ff @(posedge reduce_clk) begin
      weight        <= weight_sum;
      weighted_time <= time_sum;
    end

    assign part_weight[p] = 23'(weight);
    assign part_time[p]   = 35'($signed(weighted_time));
  end

  // Add the parts of each group, then carry both sums to the root
  for (genvar g = 0; g < 2; g++) begin : gen_group
    localparam int FIRST_PART   = (g == 0) ? 0 : UPPER_PARTS;
    localparam int END_PART     = (g == 0) ? UPPER_PARTS : PARTS;
    localparam int GROUP_LANES  = (g == 0) ? UPPER_LANES : LOWER_LANES;
    localparam int WEIGHT_WIDTH = 19 + $clog2(GROUP_LANES);
    localparam int TIME_WIDTH   = 31 + $clog2(GROUP_LANES);

    logic [WEIGHT_WIDTH-1:0] weight_sum;
    logic [TIME_WIDTH-1:0]   time_sum;
    logic [WEIGHT_WIDTH-1:0] weight;
    logic [TIME_WIDTH-1:0]   weighted_time;
    logic [WEIGHT_WIDTH-1:0] transported_weight;
    logic [TIME_WIDTH-1:0]   transported_time;

    always_comb begin
      weight_sum = '0;
      time_sum   = '0;
      for (int p = FIRST_PART; p < END_PART; p++) begin
        weight_sum = weight_sum + WEIGHT_WIDTH'(part_weight[p]);
        time_sum   = time_sum + TIME_WIDTH'(part_time[p]);
      end
    end

    always_ff @(posedge reduce_clk) begin
      weight             <= weight_sum;
      weighted_time      <= time_sum;
      transported_weight <= weight;
      transported_time   <= weighted_time;
    end

    assign transport_weight[g] = 23'(transported_weight);
    assign transport_time[g]   = 35'($signed(transported_time));
  end

  // Add the two group sums
  always_ff @(posedge reduce_clk) begin
    root_weight <= transport_weight[0] + transport_weight[1];
    root_time   <= transport_time[0] + transport_time[1];
  end

  // Divide the weighted time by the weight
  tpf_divider #(
    .NUMERATOR_WIDTH   (35),
    .DENOMINATOR_WIDTH (23),
    .TAG_WIDTH         (TAG_WIDTH)
  ) u_divider (
    .clk         (reduce_clk),
    .reset       (reset),
    .in_valid    (root_valid),
    .numerator   (root_time),
    .denominator (root_weight),
    .in_tag      ({root_cluster, root_mean, root_weight}),
    .out_valid   (divider_valid),
    .quotient    (divider_quotient),
    .out_empty   (divider_empty),
    .out_tag     (divider_tag)
  );

  assign divided_cluster       = divider_tag[40:35];
  assign divided_previous_mean = divider_tag[34:23];
  assign divided_weight        = divider_tag[22:0];

  // A cluster without weight keeps its mean
  assign new_mean = divider_empty ? divided_previous_mean : divider_quotient;

  // Register the result and the write-back, or the sweep after a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      root_writeback_valid <= 1'b0;
      result_valid         <= 1'b0;
    end else begin
      root_writeback_valid <= divider_valid | sweep_valid;
      result_valid         <= divider_valid;
    end
  end

  always_ff @(posedge reduce_clk) begin
    if (sweep_valid) begin
      root_writeback_address <= sweep_address;
      root_writeback_mean    <= 12'd0;
    end else begin
      root_writeback_address <= divided_cluster;
      root_writeback_mean    <= new_mean;
    end
    root_energy <= divided_weight;
  end

  assign result_pass    = pass_held;
  assign result_cluster = root_writeback_address;
  assign result_mean    = root_writeback_mean;
  assign result_energy  = root_energy;

  // Fan the write-back out through one register per group
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 2'b00;
    end else begin
      writeback_valid <= {2{root_writeback_valid}};
    end
  end

  always_ff @(posedge reduce_clk) begin
    writeback_address <= {2{root_writeback_address}};
    writeback_mean    <= {2{root_writeback_mean}};
  end

endmodule
