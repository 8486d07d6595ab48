// Lane front end and accumulator bank

module tpf_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lane_valid,
  input  logic [31:0] lane_data,

  input  logic        capture,
  input  logic        replay,
  input  logic        pass_start,
  input  logic        clip_enable,
  input  logic [11:0] clip_window,
  input  logic        accumulate_enable,

  output logic [31:0] buffer_write_data,
  input  logic [31:0] replay_data,

  input  logic        reduce_read,
  input  logic [5:0]  reduce_address,
  output logic [18:0] partial_weight,
  output logic [30:0] partial_time,
  output logic [11:0] partial_mean,

  input  logic        writeback_valid,
  input  logic [5:0]  writeback_address,
  input  logic [11:0] writeback_mean
);

  logic accumulate_clk;
  logic cell_clk;

  logic        port_valid;
  logic [31:0] port_data;

  logic        cell_valid;
  logic [31:0] cell_data;
  logic [5:0]  cell_cluster;
  logic [13:0] cell_energy;
  logic [11:0] cell_time;
  logic [25:0] time_extended;
  logic [25:0] product_rows [38];

  logic        stage1_valid;
  logic [5:0]  stage1_cluster;
  logic [13:0] stage1_energy;
  logic [11:0] stage1_time;
  logic [25:0] stage1_product_sum;
  logic [25:1] stage1_product_carry;

  logic        stage2_valid;
  logic [5:0]  stage2_cluster;
  logic [13:0] stage2_energy;
  logic [13:0] stage2_window_low;
  logic [13:0] stage2_window_high;
  logic        stage2_inside_forward;
  logic signed [25:0] stage2_product;
  logic        stage2_nonzero;
  logic        stage2_match1;
  logic        stage2_match2;

  logic [63:0] bank_read_data;
  logic [61:0] read_word;
  logic [1:0]  unused_read_spare;
  logic [11:0] read_mean;
  logic [30:0] read_time;
  logic [18:0] read_weight;

  logic        forward1_written;
  logic        forward1_live;
  logic [5:0]  forward1_cluster;
  logic [11:0] forward1_mean;
  logic [30:0] forward1_time;
  logic [18:0] forward1_weight;

  logic        forward2_written;
  logic        forward2_live;
  logic [11:0] forward2_mean;
  logic [30:0] forward2_time;
  logic [18:0] forward2_weight;

  logic        forward1_select;
  logic        forward2_select;
  logic        mean_from_forward;
  logic [18:0] base_weight;
  logic [30:0] base_time;
  logic [18:0] sum_weight;
  logic [30:0] sum_time;
  logic [11:0] cell_mean;
  logic [13:0] time_extended_window;
  logic [13:0] window_low;
  logic [13:0] window_high;
  logic [13:0] forward_mean_extended;
  logic        inside_forward;
  logic [13:0] read_mean_extended;
  logic        inside_read;
  logic        inside_window;
  logic        write_cell;

  logic        bank_read_enable;
  logic [5:0]  bank_read_address;
  logic        bank_write_enable;
  logic [5:0]  bank_write_address;
  logic [63:0] bank_write_data;

  // Gate the accumulate stages outside passes and reductions
  tpf_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // Register the lane port
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= lane_data;
  end

  // Load the front end from the port or from the cell buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= replay | (port_valid & capture);
    end
  end

  // Gate the cell word outside capture and replay slots
  // The word is read only after such a slot, by the cell buffer's write or
  // as a valid cell, so between them it holds instead of taking the port.
  tpf_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (capture | replay),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  // A slot without a cell carries a zero word, which the cell buffer stores
  always_ff @(posedge cell_clk) begin
    if (replay) begin
      cell_data <= replay_data;
    end else if (port_valid) begin
      cell_data <= port_data;
    end else begin
      cell_data <= '0;
    end
  end

  assign cell_cluster = cell_data[31:26];
  assign cell_energy  = cell_data[25:12];
  assign cell_time    = cell_data[11:0];

  assign buffer_write_data = cell_data;

  // Reduce the 14 product rows to a sum and a carry row
  // Each step adds the three oldest rows with full adders, which gives six
  // adder levels and leaves the carry-propagate add to the next cycle.
  assign time_extended = {{14{cell_time[11]}}, cell_time};

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      product_rows[i] = cell_energy[i] ? time_extended << i : 26'd0;
    end
    for (int k = 0; k < 12; k++) begin
      product_rows[14+2*k] = product_rows[3*k] ^ product_rows[3*k+1] ^ product_rows[3*k+2];
      product_rows[15+2*k] = ((product_rows[3*k] & product_rows[3*k+1])
                             | (product_rows[3*k] & product_rows[3*k+2])
                             | (product_rows[3*k+1] & product_rows[3*k+2])) << 1;
    end
  end

  // Register the first product stage
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= cell_valid;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    stage1_cluster       <= cell_cluster;
    stage1_energy        <= cell_energy;
    stage1_time          <= cell_time;
    stage1_product_sum   <= product_rows[36];
    stage1_product_carry <= product_rows[37][25:1];
  end

  // Form the clip window edges and test the mean of the cell two ahead
  assign time_extended_window  = {{2{stage1_time[11]}}, stage1_time};
  assign window_low            = time_extended_window - {2'b0, clip_window};
  assign window_high           = time_extended_window + {2'b0, clip_window};
  assign forward_mean_extended = {{2{forward1_mean[11]}}, forward1_mean};
  assign inside_forward        = ($signed(forward_mean_extended) >= $signed(window_low))
                               && ($signed(forward_mean_extended) <= $signed(window_high));

  // Add the sum and carry rows and compare clusters ahead
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    stage2_cluster        <= stage1_cluster;
    stage2_energy         <= stage1_energy;
    stage2_product        <= stage1_product_sum + {stage1_product_carry, 1'b0};
    stage2_nonzero        <= stage1_energy != 14'd0;
    stage2_match1         <= stage1_cluster == stage2_cluster;
    stage2_match2         <= stage1_cluster == forward1_cluster;
    stage2_window_low     <= window_low;
    stage2_window_high    <= window_high;
    stage2_inside_forward <= inside_forward;
  end

  // Drive the bank ports
  assign bank_read_enable  = cell_valid | reduce_read;
  assign bank_read_address = reduce_read ? reduce_address : cell_cluster;

  assign bank_write_enable  = write_cell | writeback_valid;
  assign bank_write_address = writeback_valid ? writeback_address : stage2_cluster;
  assign bank_write_data    = writeback_valid ? {2'b0, writeback_mean, 50'b0} : {2'b0, cell_mean, sum_time, sum_weight};

  tpf_sram_64x64 u_bank (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    ({64{1'b1}})
  );

  // Register the read data
  always_ff @(posedge accumulate_clk) begin
    read_word <= bank_read_data[61:0];
  end

  assign unused_read_spare = bank_read_data[63:62];

  assign read_mean   = read_word[61:50];
  assign read_time   = read_word[49:19];
  assign read_weight = read_word[18:0];

  assign partial_weight = read_weight;
  assign partial_time   = read_time;
  assign partial_mean   = read_mean;

  // Select the newer forward, or the read when neither matches
  assign forward1_select = forward1_written & stage2_match1;
  assign forward2_select = forward2_written & stage2_match2;

  always_comb begin
    if (forward1_select) begin
      base_weight = forward1_weight;
      base_time   = forward1_time;
    end else if (forward2_select) begin
      base_weight = forward2_weight;
      base_time   = forward2_time;
    end else begin
      base_weight = read_weight;
      base_time   = read_time;
    end
  end

  // Accumulate
  assign sum_weight = base_weight + {5'b0, stage2_energy};
  assign sum_time   = base_time + {{5{stage2_product[25]}}, stage2_product};

  // The read of a cell two behind a write of its cluster meets that write
  // at one edge and is undefined, so its mean comes from that cell instead.
  assign mean_from_forward = forward2_live & stage2_match2;
  assign cell_mean         = mean_from_forward ? forward2_mean : read_mean;

  // Test the clip window
  // The read mean is checked against window edges formed a cycle earlier,
  // and the mean of the cell two ahead was tested a cycle earlier, which
  // keeps the test short ahead of the bank write enable.
  assign read_mean_extended = {{2{read_mean[11]}}, read_mean};
  assign inside_read        = ($signed(read_mean_extended) >= $signed(stage2_window_low))
                            && ($signed(read_mean_extended) <= $signed(stage2_window_high));
  assign inside_window      = mean_from_forward ? stage2_inside_forward : inside_read;

  assign write_cell = stage2_valid & stage2_nonzero & (inside_window | ~clip_enable);

  // Shift the forward registers
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      forward1_written <= 1'b0;
      forward1_live    <= 1'b0;
      forward2_written <= 1'b0;
      forward2_live    <= 1'b0;
    end else begin
      forward1_written <= write_cell;
      forward1_live    <= stage2_valid;
      forward2_written <= forward1_written;
      forward2_live    <= forward1_live;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    forward1_cluster <= stage2_cluster;
    forward1_mean    <= cell_mean;
    forward1_time    <= sum_time;
    forward1_weight  <= sum_weight;
    forward2_mean    <= forward1_mean;
    forward2_time    <= forward1_time;
    forward2_weight  <= forward1_weight;
  end

endmodule
