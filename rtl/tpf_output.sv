// Output burst

module tpf_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [9:0]  event_cycle,
  input  logic        burst_ready,
  input  logic [63:0] burst_mask,
  input  logic [6:0]  burst_count,
  input  logic [63:0] event_word,
  output logic        table_read_enable,
  output logic [5:0]  table_read_address,
  input  logic [63:0] table_read_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last
);

  // The event-time word loads at the end of cycle 599. The n cluster words
  // before it are read from cycle 598 - n on, one address per cycle, and
  // the first address is chosen in cycle 597 - n.
  localparam logic [9:0] WORD_CYCLE = 10'd599;
  localparam logic [9:0] LAST_PICK  = 10'd597;

  // Hold the burst
  logic        burst_pending;
  logic        word_pending;
  logic        reading;
  logic [9:0]  start_cycle;
  logic [63:0] remaining;
  logic [63:0] held_word;
  logic        picking;
  logic        send_word;
  logic        word_clock;
  logic        remaining_clock;

  assign picking   = reading | (burst_pending & (event_cycle == start_cycle));
  assign send_word = word_pending & (event_cycle == WORD_CYCLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_pending <= 1'b0;
      word_pending  <= 1'b0;
      reading       <= 1'b0;
    end else if (burst_ready) begin
      burst_pending <= 1'b1;
      word_pending  <= 1'b1;
      reading       <= 1'b0;
    end else begin
      burst_pending <= burst_pending & ~picking;
      word_pending  <= word_pending & ~send_word;
      reading       <= picking & ~send_word;
    end
  end

  tpf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (burst_ready),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    start_cycle <= LAST_PICK - 10'(burst_count);
    held_word   <= event_word;
  end

  // Pick the lowest passing cluster
  logic [63:0] lowest;
  logic [5:0]  lowest_index;

  assign lowest = remaining & (~remaining + 64'd1);

  always_comb begin
    lowest_index = '0;
    for (int c = 0; c < 64; c++) begin
      lowest_index = lowest_index | ({6{lowest[c]}} & 6'(c));
    end
  end

  // Open the gate from the burst until its last pick
  // The gate takes the pending and reading flags, not the pick itself, which
  // keeps the event-cycle compare off the gate's enable.
  tpf_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (burst_ready | burst_pending | reading),
    .test_enable (scan_en),
    .gated_clk   (remaining_clock)
  );

  always_ff @(posedge remaining_clock) begin
    if (burst_ready) begin
      remaining <= burst_mask;
    end else if (picking) begin
      remaining <= remaining & ~lowest;
    end
  end

  // Read the table
  always_ff @(posedge clk) begin
    if (reset) begin
      table_read_enable <= 1'b0;
    end else begin
      table_read_enable <= picking & (remaining != '0);
    end
  end

  always_ff @(posedge clk) begin
    table_read_address <= lowest_index;
  end

  // Register the port
  logic data_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= table_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= data_valid | send_word;
      out_last  <= send_word;
      out_data  <= data_valid ? table_read_data : (send_word ? held_word : '0);
    end
  end

endmodule
