// Event fit and result table

module tpf_fit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        event_start,
  input  logic [9:0]  event_cycle,
  input  logic [11:0] window_output,
  input  logic [15:0] event_number,
  input  logic        result_valid,
  input  logic [1:0]  result_pass,
  input  logic [5:0]  result_cluster,
  input  logic [11:0] result_mean,
  input  logic [22:0] result_energy,
  input  logic        table_read_enable,
  input  logic [5:0]  table_read_address,
  output logic [63:0] table_read_data,
  output logic        burst_ready,
  output logic [63:0] burst_mask,
  output logic [6:0]  burst_count,
  output logic [63:0] event_word
);

  // Register the result stream
  // The data of each stage below loads only through a clock gate opened by
  // the valid that its stage takes, and is read only with that valid.
  logic        stream_clock;
  logic        stream_valid;
  logic [1:0]  stream_pass;
  logic [5:0]  stream_cluster;
  logic [11:0] stream_mean;
  logic [22:0] stream_energy;
  logic        stream_first;
  logic        stream_third;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= result_valid;
    end
  end

  tpf_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    stream_pass    <= result_pass;
    stream_cluster <= result_cluster;
    stream_mean    <= result_mean;
    stream_energy  <= result_energy;
  end

  assign stream_first = stream_valid & (stream_pass == 2'd1);
  assign stream_third = stream_valid & (stream_pass == 2'd3);

  // Follow each pass-3 result while its pass-1 energy is read
  logic        lookup_clock;
  logic        lookup_valid;
  logic [5:0]  lookup_cluster;
  logic [11:0] lookup_mean;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= stream_third;
    end
  end

  tpf_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (stream_third),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_cluster <= stream_cluster;
    lookup_mean    <= stream_mean;
  end

  // Result table
  // Pass 1 writes the cluster index and energy, pass 3 the mean. The mean
  // is written one cycle after its energy is read, so the read of a
  // cluster never meets the write of the same address.
  logic        sweep_read;
  logic [5:0]  sweep_address;
  logic        memory_read_enable;
  logic [5:0]  memory_read_address;
  logic        memory_write_enable;
  logic [5:0]  memory_write_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;
  logic [63:0] memory_read_data;

  localparam logic [63:0] MEAN_FIELD = 64'h0000_0000_0003_ffc0;

  assign memory_read_enable   = stream_third | sweep_read | table_read_enable;
  assign memory_read_address  = stream_third ? stream_cluster : (sweep_read ? sweep_address : table_read_address);
  assign memory_write_enable  = stream_first | lookup_valid;
  assign memory_write_address = stream_first ? stream_cluster : lookup_cluster;
  assign memory_write_data    = {23'd0, stream_energy, lookup_mean, stream_cluster};
  assign memory_write_mask    = stream_first ? ~MEAN_FIELD : MEAN_FIELD;

  tpf_sram_64x64 u_result_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (memory_read_enable),
    .read_address  (memory_read_address),
    .read_data     (memory_read_data),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    (memory_write_mask)
  );

  assign table_read_data = memory_read_data;

  // Take the pass-1 energy of each pass-3 result
  logic [22:0] lookup_energy;
  logic        lookup_nonzero;
  logic        lookup_last;

  assign lookup_energy  = memory_read_data[40:18];
  assign lookup_nonzero = lookup_energy != '0;
  assign lookup_last    = lookup_valid & (lookup_cluster == 6'd63);

  // Shift the final means into the array
  // Pass 3 sends every cluster once and in order, so after its last result
  // entry c holds cluster c.
  logic              mean_clock;
  logic [63:0][12:0] final_entry;

  tpf_clock_gate u_mean_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (mean_clock)
  );

  always_ff @(posedge mean_clock) begin
    final_entry <= {lookup_nonzero, lookup_mean, final_entry[63:1]};
  end

  // Histogram read stage
  logic        add_clock;
  logic        add_valid;
  logic        add_write;
  logic        add_last;
  logic [5:0]  add_bin;
  logic [22:0] add_energy;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= lookup_valid;
    end
  end

  tpf_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clock)
  );

  always_ff @(posedge add_clock) begin
    add_write  <= lookup_nonzero;
    add_last   <= lookup_last;
    add_bin    <= {~lookup_mean[11], lookup_mean[10:6]};
    add_energy <= lookup_energy;
  end

  // Histogram write stage
  logic        write_clock;
  logic        write_enable;
  logic        write_last;
  logic [5:0]  write_bin;
  logic [22:0] write_energy;
  logic [22:0] write_old;
  logic [22:0] write_sum;

  logic [22:0] histogram [64];
  logic        used_clock;
  logic [63:0] bin_used;
  logic        add_forward;
  logic [22:0] add_stored;

  assign add_forward = write_enable & (write_bin == add_bin);
  assign add_stored  = bin_used[add_bin] ? histogram[add_bin] : '0;
  assign write_sum   = write_old + write_energy;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      write_last   <= 1'b0;
    end else begin
      write_enable <= add_valid & add_write;
      write_last   <= add_valid & add_last;
    end
  end

  tpf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid & add_write),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // Take the sum being written when consecutive clusters hit one bin
  always_ff @(posedge write_clock) begin
    write_bin    <= add_bin;
    write_energy <= add_energy;
    write_old    <= add_forward ? write_sum : add_stored;
  end

  // Mark bins in use, cleared for every event
  tpf_clock_gate u_used_gate (
    .clk         (clk),
    .enable      (reset | event_start | write_enable),
    .test_enable (scan_en),
    .gated_clk   (used_clock)
  );

  always_ff @(posedge used_clock) begin
    if (reset || event_start) begin
      bin_used <= '0;
    end else begin
      bin_used[write_bin] <= 1'b1;
    end
  end

  // Histogram bins
  // Each bin has a clock gate of its own that opens only for a pass-3 write
  // to it, in place of a load multiplexer on each of its bits.
  for (genvar b = 0; b < 64; b++) begin : gen_bin
    logic        bin_clock;
    logic [22:0] bin_energy;

    tpf_clock_gate u_bin_gate (
      .clk         (clk),
      .enable      (write_enable & (write_bin == 6'(b))),
      .test_enable (scan_en),
      .gated_clk   (bin_clock)
    );

    always_ff @(posedge bin_clock) begin
      bin_energy <= write_sum;
    end

    assign histogram[b] = bin_energy;
  end

  // Window search
  // Groups of four windows are taken from the top down, so a group wins
  // over the best so far also on a tie, which keeps the lowest bin.
  logic       search_active;
  logic [3:0] search_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_active <= 1'b0;
      search_group  <= 4'd15;
    end else if (write_last) begin
      search_active <= 1'b1;
      search_group  <= 4'd15;
    end else if (search_active) begin
      search_active <= search_group != 4'd0;
      search_group  <= search_group - 4'd1;
    end
  end

  // Read four bins of the group
  logic [22:0] group_read [4];

  for (genvar j = 0; j < 4; j++) begin : gen_group_read
    assign group_read[j] = bin_used[{search_group, 2'(j)}] ? histogram[{search_group, 2'(j)}] : '0;
  end

  logic        bins_clock;
  logic        bins_valid;
  logic        bins_top;
  logic        bins_bottom;
  logic [3:0]  bins_group;
  logic [22:0] bins_value [6];

  always_ff @(posedge clk) begin
    if (reset) begin
      bins_valid <= 1'b0;
    end else begin
      bins_valid <= search_active;
    end
  end

  tpf_clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (search_active),
    .test_enable (scan_en),
    .gated_clk   (bins_clock)
  );

  // The two bins above the group are the lowest two of the group before it
  always_ff @(posedge bins_clock) begin
    bins_top      <= search_group == 4'd15;
    bins_bottom   <= search_group == 4'd0;
    bins_group    <= search_group;
    bins_value[0] <= group_read[0];
    bins_value[1] <= group_read[1];
    bins_value[2] <= group_read[2];
    bins_value[3] <= group_read[3];
    bins_value[4] <= bins_value[0];
    bins_value[5] <= bins_value[1];
  end

  // Sum the four windows
  // The top group has no windows at 62 and 63, which are set to zero so
  // that they never win.
  logic        sums_clock;
  logic        sums_valid;
  logic        sums_top;
  logic        sums_bottom;
  logic [3:0]  sums_group;
  logic [22:0] sums_value [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= bins_valid;
    end
  end

  tpf_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (bins_valid),
    .test_enable (scan_en),
    .gated_clk   (sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    sums_top      <= bins_top;
    sums_bottom   <= bins_bottom;
    sums_group    <= bins_group;
    sums_value[0] <= bins_value[0] + bins_value[1] + bins_value[2];
    sums_value[1] <= bins_value[1] + bins_value[2] + bins_value[3];
    sums_value[2] <= bins_top ? '0 : bins_value[2] + bins_value[3] + bins_value[4];
    sums_value[3] <= bins_top ? '0 : bins_value[3] + bins_value[4] + bins_value[5];
  end

  // Pick the better of each pair, the lower on a tie
  logic        pairs_clock;
  logic        pairs_valid;
  logic        pairs_top;
  logic        pairs_bottom;
  logic [3:0]  pairs_group;
  logic [22:0] pairs_value [2];
  logic        pairs_upper [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      pairs_valid <= 1'b0;
    end else begin
      pairs_valid <= sums_valid;
    end
  end

  tpf_clock_gate u_pairs_gate (
    .clk         (clk),
    .enable      (sums_valid),
    .test_enable (scan_en),
    .gated_clk   (pairs_clock)
  );

  always_ff @(posedge pairs_clock) begin
    pairs_top      <= sums_top;
    pairs_bottom   <= sums_bottom;
    pairs_group    <= sums_group;
    pairs_upper[0] <= sums_value[1] > sums_value[0];
    pairs_upper[1] <= sums_value[3] > sums_value[2];
    pairs_value[0] <= (sums_value[1] > sums_value[0]) ? sums_value[1] : sums_value[0];
    pairs_value[1] <= (sums_value[3] > sums_value[2]) ? sums_value[3] : sums_value[2];
  end

  // Pick the best window of the group
  logic        group_clock;
  logic        group_valid;
  logic        group_top;
  logic [5:0]  group_bin;
  logic [22:0] group_value;
  logic        group_upper;

  assign group_upper = pairs_value[1] > pairs_value[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= pairs_valid;
    end
  end

  tpf_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (pairs_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_top   <= pairs_top;
    group_bin   <= {pairs_group, group_upper, group_upper ? pairs_upper[1] : pairs_upper[0]};
    group_value <= group_upper ? pairs_value[1] : pairs_value[0];
  end

  // Keep the best window so far
  // The gate opens on the group's valid alone and the comparison stays a
  // load multiplexer, which keeps the 23-bit compare off the gate's enable.
  logic        best_clock;
  logic [5:0]  best_bin;
  logic [22:0] best_energy;

  tpf_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (group_top || group_value >= best_energy) begin
      best_bin    <= group_bin;
      best_energy <= group_value;
    end
  end

  // Read every cluster for the event-time sum
  // The scan starts while the last groups are still compared, timed so
  // that cluster 0 reaches the bin test after the best window is final.
  logic sweep_start;
  logic sweep_done;

  assign sweep_start = pairs_valid & pairs_bottom;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_read    <= 1'b0;
      sweep_address <= '0;
    end else if (sweep_start) begin
      sweep_read    <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_read) begin
      sweep_read    <= sweep_address != 6'd63;
      sweep_address <= sweep_address + 6'd1;
    end
  end

  assign sweep_done = sweep_read & (sweep_address == 6'd63);

  logic        fetch_valid;
  logic        fetch_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
    end else begin
      fetch_valid <= sweep_read;
      fetch_last  <= sweep_done;
    end
  end

  // Register the cluster word
  logic        cluster_clock;
  logic        cluster_valid;
  logic        cluster_last;
  logic [22:0] cluster_energy;
  logic [11:0] cluster_mean;
  logic [5:0]  cluster_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      cluster_valid <= 1'b0;
      cluster_last  <= 1'b0;
    end else begin
      cluster_valid <= fetch_valid;
      cluster_last  <= fetch_last;
    end
  end

  tpf_clock_gate u_cluster_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (cluster_clock)
  );

  always_ff @(posedge cluster_clock) begin
    cluster_energy <= memory_read_data[40:18];
    cluster_mean   <= memory_read_data[17:6];
  end

  // Multiply by the two halves of the mean and test the bin
  assign cluster_offset = {~cluster_mean[11], cluster_mean[10:6]} - best_bin;

  logic               partial_clock;
  logic               partial_valid;
  logic               partial_last;
  logic               partial_selected;
  logic signed [29:0] partial_high;
  logic        [28:0] partial_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_valid <= cluster_valid;
      partial_last  <= cluster_last;
    end
  end

  tpf_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (cluster_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_selected <= cluster_offset < 6'd3;
    partial_high     <= $signed({1'b0, cluster_energy}) * $signed(cluster_mean[11:6]);
    partial_low      <= cluster_energy * cluster_mean[5:0];
  end

  // Join the halves of the selected product
  logic               product_clock;
  logic               product_valid;
  logic               product_last;
  logic signed [34:0] product;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_last  <= partial_last;
    end
  end

  tpf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    if (partial_selected) begin
      product <= (35'(partial_high) <<< 6) + 35'(partial_low);
    end else begin
      product <= '0;
    end
  end

  // Accumulate the weighted time
  logic               total_ready;
  logic               total_clock;
  logic signed [34:0] total;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_ready <= 1'b0;
    end else begin
      total_ready <= product_valid & product_last;
    end
  end

  tpf_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (sweep_start | product_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    if (sweep_start) begin
      total <= '0;
    end else begin
      total <= total + product;
    end
  end

  // Divide by the selected energy
  logic               time_valid;
  logic signed [11:0] time_quotient;
  logic               divide_busy;
  logic               divide_clock;

  // Run the divider's clock from the weighted time to its quotient
  // The gate stays open through the edge after the quotient, which clears
  // the divider's output valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      divide_busy <= 1'b0;
    end else if (total_ready) begin
      divide_busy <= 1'b1;
    end else if (time_valid) begin
      divide_busy <= 1'b0;
    end
  end

  tpf_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (total_ready | divide_busy | reset),
    .test_enable (scan_en),
    .gated_clk   (divide_clock)
  );

  tpf_divider #(
    .NUMERATOR_WIDTH   (35),
    .DENOMINATOR_WIDTH (23),
    .TAG_WIDTH         (1)
  ) u_divider (
    .clk         (divide_clock),
    .reset       (reset),
    .in_valid    (total_ready),
    .numerator   (total),
    .denominator (best_energy),
    .in_tag      (1'b0),
    .out_valid   (time_valid),
    .quotient    (time_quotient),
    .out_empty   (),
    .out_tag     ()
  );

  // Form the window limits
  logic               limits_clock;
  logic               limits_valid;
  logic signed [11:0] event_time;
  logic signed [13:0] window_low;
  logic signed [13:0] window_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      limits_valid <= 1'b0;
    end else begin
      limits_valid <= time_valid;
    end
  end

  tpf_clock_gate u_limits_gate (
    .clk         (clk),
    .enable      (time_valid),
    .test_enable (scan_en),
    .gated_clk   (limits_clock)
  );

  always_ff @(posedge limits_clock) begin
    event_time  <= time_quotient;
    window_low  <= 14'(time_quotient) - $signed({2'b00, window_output});
    window_high <= 14'(time_quotient) + $signed({2'b00, window_output});
  end

  // Test every cluster against the window
  logic        tests_clock;
  logic        tests_valid;
  logic [63:0] tests_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      tests_valid <= 1'b0;
    end else begin
      tests_valid <= limits_valid;
    end
  end

  tpf_clock_gate u_tests_gate (
    .clk         (clk),
    .enable      (limits_valid),
    .test_enable (scan_en),
    .gated_clk   (tests_clock)
  );

  for (genvar c = 0; c < 64; c++) begin : gen_test
    logic signed [13:0] mean;

    assign mean = 14'($signed(final_entry[c][11:0]));

    always_ff @(posedge tests_clock) begin
      tests_pass[c] <= final_entry[c][12] & (mean >= window_low) & (mean <= window_high);
    end
  end

  // Count the passing clusters
  logic [6:0] pass_count;

  always_comb begin
    pass_count = '0;
    for (int c = 0; c < 64; c++) begin
      pass_count = pass_count + 7'(tests_pass[c]);
    end
  end

  // Hand the burst to the output stage
  logic burst_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_ready <= 1'b0;
    end else begin
      burst_ready <= tests_valid;
    end
  end

  tpf_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (tests_valid),
    .test_enable (scan_en),
    .gated_clk   (burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    burst_mask  <= tests_pass;
    burst_count <= pass_count;
    event_word  <= {event_number, pass_count, best_bin, best_energy, event_time};
  end

endmodule
