// Four-state reset check

`timescale 1ns / 1ps

module reset_check_tb;

  // The level's top, its lane and chain counts, and the tpf instance inside
  // it come from the file list: TPF_TOP, TPF_LANES, TPF_CHAINS and TPF_CORE
  // (dut, or dut.u_tpf in a wrapper).
  localparam int LANES = `TPF_LANES;
  localparam int CHAINS = `TPF_CHAINS;
  localparam realtime CORE_HALF = 0.3472;
  localparam realtime RING_HALF = 2.5;

  // Both resets are held from power-up, and each has acted three cycles of its
  // clock after it was asserted. Two release orders, chosen by +order=:
  // late, the core reset released in cycle 40, after the ring reset has
  // acted and ended; early, the core reset released in cycle 4, before the
  // ring reset has acted, and the ring held in reset past the event's
  // output burst.
  localparam int ACTED_CYCLES = 3;
  int core_reset_cycles = 40;
  int ring_reset_cycles = 8;
  string order = "late";

  // An event after the marker lockout shows the output burst as well.
  localparam int MARKER_CYCLE = 700;
  localparam int CELLS = 8;
  localparam int RUN_CYCLES = 1400;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [LANES-1:0]    lane_valid = '0;
  logic [32*LANES-1:0] lane_data = '0;
  logic                lane_marker = 1'b0;
  logic                out_valid;
  logic [63:0]         out_data;
  logic                out_last;
  logic                ring_clk = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic [7:0]          ring_out_data;
  logic [CHAINS-1:0]   scan_out;

  int core_cycle = 0;
  int ring_cycle = 0;
  int unknown = 0;
  int nonzero = 0;
  int checked = 0;
  int words = 0;
  int gates_open = 0;
  int gates_unknown = 0;

  `TPF_TOP dut (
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
    .ring_in_data    (8'd0),
    .ring_in_shift   (1'b0),
    .ring_in_capture (1'b0),
    .ring_in_update  (1'b0),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Collect the register files' port enables, which open their clock gates
  localparam int GATES = 2 * (LANES + LANES / 2 + 1);
  logic [GATES-1:0] gate_enables;

  for (genvar lane = 0; lane < LANES; lane++) begin : bank_gate
    assign gate_enables[2*lane]     = `TPF_CORE.gen_lane[lane].u_lane.u_bank.read_enable;
    assign gate_enables[2*lane + 1] = `TPF_CORE.gen_lane[lane].u_lane.u_bank.write_enable;
  end
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : buffer_gate
    assign gate_enables[2*(LANES + pair)]     = `TPF_CORE.gen_cell_buffer[pair].u_cell_buffer.u_sram.read_enable;
    assign gate_enables[2*(LANES + pair) + 1] = `TPF_CORE.gen_cell_buffer[pair].u_cell_buffer.u_sram.write_enable;
  end
  assign gate_enables[GATES-2] = `TPF_CORE.u_fit.u_result_table.read_enable;
  assign gate_enables[GATES-1] = `TPF_CORE.u_fit.u_result_table.write_enable;

  // clocks
  always #(CORE_HALF) clk = ~clk;
  initial begin
    #1.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // release the resets
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == core_reset_cycles) rst_n <= 1'b1;
  end
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle == ring_reset_cycles) ring_rst_n <= 1'b1;
  end

  // send one event with a few cells on every lane
  always @(posedge clk) begin
    lane_marker <= core_cycle == MARKER_CYCLE;
    lane_valid <= '0;
    lane_data <= '0;
    if (core_cycle >= MARKER_CYCLE && core_cycle < MARKER_CYCLE + CELLS) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= 1'b1;
        lane_data[32*lane +: 32] <= {6'(lane + core_cycle), 14'(100 + lane), 12'(core_cycle - MARKER_CYCLE)};
      end
    end
  end

  // check the core outputs once the core reset has acted
  always @(negedge clk) begin
    if (core_cycle > ACTED_CYCLES) begin
      checked++;
      if ($isunknown({out_valid, out_last})) begin
        if (unknown < 5) $display("reset check: cycle %0d out_valid %b out_last %b", core_cycle, out_valid, out_last);
        unknown++;
      end else if (!out_valid && out_data !== 64'd0) begin
        if (nonzero < 5) $display("reset check: cycle %0d out_data %h while not valid", core_cycle, out_data);
        nonzero++;
      end
      if (out_valid === 1'b1) words++;
    end
  end

  // Check the register-file clock gates: closed while the core reset
  // holds, once it has acted, and never opened by an unknown enable
  always @(negedge clk) begin
    if (core_cycle > ACTED_CYCLES) begin
      if ($isunknown(gate_enables)) begin
        if (gates_unknown < 5) $display("reset check: cycle %0d register-file gate enables %b", core_cycle, gate_enables);
        gates_unknown++;
      end else if (core_cycle <= core_reset_cycles && gate_enables != '0) begin
        if (gates_open < 5) $display("reset check: cycle %0d register-file gate open in reset, enables %b", core_cycle, gate_enables);
        gates_open++;
      end
    end
  end

  // check the ring output once the ring reset has acted
  always @(negedge ring_clk) begin
    if (ring_cycle > ACTED_CYCLES && $isunknown(ring_out_data)) begin
      if (unknown < 5) $display("reset check: ring cycle %0d ring_out_data %b", ring_cycle, ring_out_data);
      unknown++;
    end
  end

  initial begin
    if ($value$plusargs("order=%s", order)) begin
      if (order == "early") begin
        core_reset_cycles = 4;
        ring_reset_cycles = 300;
      end else if (order != "late") begin
        $display("FAIL reset_check: release order '%s' is neither early nor late", order);
        $error("reset check failed");
        $finish;
      end
    end
    $display("reset check: both resets from power-up, release order %s: core released at cycle %0d, ring at ring cycle %0d",
             order, core_reset_cycles, ring_reset_cycles);
    wait (core_cycle == RUN_CYCLES);
    $display("reset check: %0d core cycles checked, %0d output words seen", checked, words);
    $display("reset check: %0d register-file clock gates, %0d cycles with one open in reset, %0d with an unknown enable",
             GATES, gates_open, gates_unknown);
    if (unknown != 0 || nonzero != 0 || checked == 0 || gates_open != 0 || gates_unknown != 0) begin
      $display("FAIL reset_check: %0d unknown control outputs, %0d cycles of out_data not zero while not valid, %0d cycles with a register-file gate open in reset or on an unknown enable",
               unknown, nonzero, gates_open + gates_unknown);
      $error("reset check failed");
    end else begin
      $display("PASS reset_check: no unknown control output in %0d cycles after both resets acted, every register-file clock gate closed in reset", checked);
    end
    $finish;
  end

endmodule
