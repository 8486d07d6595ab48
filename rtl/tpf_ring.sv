// Register ring and its crossings

module tpf_ring #(
  parameter logic [11:0] REVISION = 12'h041
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_shift,
  input  logic        ring_in_capture,
  input  logic        ring_in_update,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_reset_core,
  input  logic        scan_en,
  output logic [11:0] window2,
  output logic [11:0] window3,
  output logic [11:0] window_output,
  input  logic [15:0] event_count,
  input  logic [15:0] drop_count
);

  localparam logic [11:0] WINDOW2_RESET       = 12'd300;
  localparam logic [11:0] WINDOW3_RESET       = 12'd150;
  localparam logic [11:0] WINDOW_OUTPUT_RESET = 12'd200;

  // Revision code, from the top's parameter
  logic [11:0] revision;

  tpf_revision #(
    .CODE (REVISION)
  ) u_revision (
    .code (revision)
  );

  // Ring segment
  // The segment registers take the ring inputs directly, so that a strobe
  // acts at the edge that samples it, as the ring protocol requires.
  logic [9:0][7:0] segment;
  logic [11:0]     held_window2;
  logic [11:0]     held_window3;
  logic [11:0]     held_window_output;
  logic [31:0]     counter_copy;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      segment <= '0;
    end else if (ring_in_capture) begin
      segment <= {counter_copy, revision[11:8], held_window_output, revision[7:4], held_window3, revision[3:0], held_window2};
    end else if (ring_in_shift) begin
      segment <= {segment[8:0], ring_in_data};
    end
  end

  assign ring_out_data = segment[9];

  // Update the windows from the segment before the edge
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      held_window2       <= WINDOW2_RESET;
      held_window3       <= WINDOW3_RESET;
      held_window_output <= WINDOW_OUTPUT_RESET;
    end else if (ring_in_update) begin
      held_window2       <= {segment[1][3:0], segment[0]};
      held_window3       <= {segment[3][3:0], segment[2]};
      held_window_output <= {segment[5][3:0], segment[4]};
    end
  end

  // Window handshake, ring side
  // The windows are loaded one ring cycle before the request toggles and
  // stay unchanged until the acknowledge has caught up. They carry no
  // reset and are not loaded during a ring reset. Until the ring reset has
  // acted after power-up, the request can toggle from its power-up state
  // with data that was never written, and a reset can toggle it back with
  // the same data; the core side ignores both (below).
  logic        window_request;
  logic        window_loaded;
  logic        window_acknowledge;
  logic        window_acknowledge_synced;
  logic [35:0] window_data;

  tpf_sync u_window_acknowledge_sync (
    .clk (ring_clk),
    .d   (window_acknowledge),
    .q   (window_acknowledge_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      window_request <= 1'b0;
      window_loaded  <= 1'b0;
    end else if (window_loaded) begin
      window_request <= ~window_request;
      window_loaded  <= 1'b0;
    end else begin
      window_loaded  <= window_acknowledge_synced == window_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset && !window_loaded && window_acknowledge_synced == window_request) begin
      window_data <= {held_window_output, held_window3, held_window2};
    end
  end

  // Window handshake, core side
  // The acknowledge follows the synchronized request every cycle, also in
  // reset, so after a core reset only a new toggle loads the windows. The
  // core reset and the ring reset, synchronized to clk, both hold the
  // windows at their reset values. ring_rst_n is low from power-up, so the
  // core holds the reset windows from its third cycle until the ring reset
  // ends and takes no toggle from the ring side's power-up state; once the
  // ring reset ends, the request stands at 0 and the acknowledge has
  // followed it, so the first transfer after it carries the ring's reset
  // windows.
  logic window_request_synced;
  logic window_take;
  logic window_clock;

  tpf_sync u_window_request_sync (
    .clk (clk),
    .d   (window_request),
    .q   (window_request_synced)
  );

  always_ff @(posedge clk) begin
    window_acknowledge <= window_request_synced;
  end

  assign window_take = window_request_synced != window_acknowledge;

  tpf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_take | reset | ring_reset_core),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (reset || ring_reset_core) begin
      window2       <= WINDOW2_RESET;
      window3       <= WINDOW3_RESET;
      window_output <= WINDOW_OUTPUT_RESET;
    end else begin
      window2       <= window_data[11:0];
      window3       <= window_data[23:12];
      window_output <= window_data[35:24];
    end
  end

  // Counter handshake, core side
  // The snapshot has no reset and the first publication waits 64 cycles
  // after a core reset, so a request toggled by the reset is still taken
  // from stable data on the ring side.
  logic        counter_request;
  logic        counter_loaded;
  logic        counter_acknowledge;
  logic        counter_acknowledge_synced;
  logic [6:0]  counter_holdoff;
  logic        counter_publish;
  logic [31:0] counter_snapshot;
  logic        snapshot_clock;

  tpf_sync u_counter_acknowledge_sync (
    .clk (clk),
    .d   (counter_acknowledge),
    .q   (counter_acknowledge_synced)
  );

  assign counter_publish = counter_holdoff[6] & ~counter_loaded & (counter_acknowledge_synced == counter_request);

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_holdoff <= '0;
    end else if (!counter_holdoff[6]) begin
      counter_holdoff <= counter_holdoff + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_request <= 1'b0;
      counter_loaded  <= 1'b0;
    end else if (counter_loaded) begin
      counter_request <= ~counter_request;
      counter_loaded  <= 1'b0;
    end else begin
      counter_loaded  <= counter_publish;
    end
  end

  tpf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (counter_publish),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    counter_snapshot <= {drop_count, event_count};
  end

  // Counter handshake, ring side
  logic counter_request_synced;
  logic counter_take;

  tpf_sync u_counter_request_sync (
    .clk (ring_clk),
    .d   (counter_request),
    .q   (counter_request_synced)
  );

  always_ff @(posedge ring_clk) begin
    counter_acknowledge <= counter_request_synced;
  end

  assign counter_take = counter_request_synced != counter_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (counter_take) begin
      counter_copy <= counter_snapshot;
    end
  end

endmodule
