// Event sequencer

module tpf_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lane_marker,
  input  logic [11:0] window2,
  input  logic [11:0] window3,
  input  logic [11:0] ring_window_output,

  output logic        event_start,
  output logic [9:0]  event_cycle,
  output logic [15:0] event_number,
  output logic [15:0] event_count,
  output logic [15:0] drop_count,
  output logic [11:0] window_output,

  output logic        capture,
  output logic        replay,
  output logic        pass_start,
  output logic        clip_enable,
  output logic [11:0] clip_window,
  output logic        lane_clock_enable,

  output logic        buffer_write_enable,
  output logic [5:0]  buffer_write_address,
  output logic        buffer_read_enable,
  output logic [5:0]  buffer_read_address,

  output logic        reduce_start,
  output logic [1:0]  reduce_pass,
  output logic        sweep_valid,
  output logic [5:0]  sweep_address
);

  // A marker seen in cycle n+1 was at the port in cycle n. These hold-off
  // values make the first accepted marker after a reset fall in cycle R + 650
  // and the next one 648 cycles after an accepted marker.
  localparam logic [9:0] RESET_HOLDOFF  = 10'd649;
  localparam logic [9:0] EVENT_HOLDOFF  = 10'd647;
  localparam logic [9:0] LAST_CYCLE     = 10'd647;

  logic        marker;
  logic        accept;
  logic        ready;
  logic [9:0]  holdoff;
  logic [9:0]  cycle_count;
  logic        parity;
  logic [4:0]  slot;
  logic        capture_window;
  logic        pass_restart;
  logic [11:0] event_window2;
  logic [11:0] event_window3;
  logic        clip_load;
  logic        count_clock;
  logic        window_clock;

  // Register the marker port
  always_ff @(posedge clk) begin
    if (reset) begin
      marker <= 1'b0;
    end else begin
      marker <= lane_marker;
    end
  end

  assign accept      = marker & ready;
  assign event_start = accept;

  // Count the hold-off after a reset or an accepted marker
  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= RESET_HOLDOFF;
      ready   <= 1'b0;
    end else begin
      if (accept) begin
        holdoff <= EVENT_HOLDOFF;
      end else if (holdoff != 10'd0) begin
        holdoff <= holdoff - 10'd1;
      end
      ready <= (holdoff == 10'd1) | (ready & ~accept);
    end
  end

  // Count accepted and dropped markers: the event counter wraps, the drop
  // counter saturates
  tpf_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (marker | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      event_count <= 16'd0;
      drop_count  <= 16'd0;
    end else if (accept) begin
      event_count <= event_count + 16'd1;
    end else if (marker && drop_count != 16'hFFFF) begin
      // The drop counter holds at 0xFFFF until a core reset
      drop_count <= drop_count + 16'd1;
    end
  end

  assign event_number = accept ? event_count + 16'd1 : event_count;

  // Count the event's cycles from 2, so that cycle 1 is the accept itself
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= 10'd0;
    end else if (accept) begin
      cycle_count <= 10'd2;
    end else if (cycle_count == LAST_CYCLE) begin
      cycle_count <= 10'd0;
    end else if (cycle_count != 10'd0) begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  assign event_cycle = accept ? 10'd1 : cycle_count;

  // Latch the windows of the event, and the clip window of each pass
  // One gate serves both loads, so each register keeps its own load enable.
  assign clip_load = cycle_count == 10'd119 || cycle_count == 10'd239;

  tpf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (accept | clip_load),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (accept) begin
      event_window2 <= window2;
      event_window3 <= window3;
      window_output <= ring_window_output;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= 1'b0;
    end else if (accept) begin
      parity <= ~parity;
    end
  end

  // Take slots 0 to 31 from the ports and write them to the cell buffers
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_window      <= 1'b0;
      buffer_write_enable <= 1'b0;
    end else begin
      if (accept) begin
        capture_window <= 1'b1;
      end else if (cycle_count == 10'd32) begin
        capture_window <= 1'b0;
      end
      if (accept) begin
        buffer_write_enable <= 1'b1;
      end else if (cycle_count == 10'd33) begin
        buffer_write_enable <= 1'b0;
      end
    end
  end

  assign capture = accept | capture_window;

  // Replay the cell buffers for passes 2 and 3
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_read_enable <= 1'b0;
      replay             <= 1'b0;
      pass_restart       <= 1'b0;
    end else begin
      if (cycle_count == 10'd119 || cycle_count == 10'd239) begin
        buffer_read_enable <= 1'b1;
      end else if (cycle_count == 10'd151 || cycle_count == 10'd271) begin
        buffer_read_enable <= 1'b0;
      end
      replay       <= buffer_read_enable;
      pass_restart <= buffer_read_enable & ~replay;
    end
  end

  assign pass_start = accept | pass_restart;

  always_ff @(posedge clk) begin
    if (accept || cycle_count == 10'd119 || cycle_count == 10'd239) begin
      slot <= 5'd0;
    end else if (buffer_write_enable || buffer_read_enable) begin
      slot <= slot + 5'd1;
    end
  end

  assign buffer_write_address = {parity, slot};
  assign buffer_read_address  = {parity, slot};

  // Set the clip window of each pass
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      clip_enable <= 1'b0;
    end else if (cycle_count == 10'd119) begin
      clip_enable <= 1'b1;
    end
  end

  always_ff @(posedge window_clock) begin
    if (cycle_count == 10'd119) begin
      clip_window <= event_window2;
    end else if (cycle_count == 10'd239) begin
      clip_window <= event_window3;
    end
  end

  // Open the lane accumulate stages for each pass and its reduction
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_clock_enable <= 1'b0;
    end else if (accept || cycle_count == 10'd121 || cycle_count == 10'd241) begin
      lane_clock_enable <= 1'b1;
    end else if (cycle_count == 10'd100 || cycle_count == 10'd220 || cycle_count == 10'd340) begin
      lane_clock_enable <= 1'b0;
    end
  end

  // Start each reduction after the pass's last bank write
  always_ff @(posedge clk) begin
    if (reset) begin
      reduce_start <= 1'b0;
      reduce_pass  <= 2'd0;
    end else begin
      reduce_start <= cycle_count == 10'd34 || cycle_count == 10'd154 || cycle_count == 10'd274;
      if (cycle_count == 10'd34) begin
        reduce_pass <= 2'd1;
      end else if (cycle_count == 10'd154) begin
        reduce_pass <= 2'd2;
      end else if (cycle_count == 10'd274) begin
        reduce_pass <= 2'd3;
      end
    end
  end

  // Sweep the banks to zero after a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_valid   <= 1'b1;
      sweep_address <= 6'd0;
    end else if (sweep_valid) begin
      sweep_valid   <= sweep_address != 6'd63;
      sweep_address <= sweep_address + 6'd1;
    end
  end

endmodule
