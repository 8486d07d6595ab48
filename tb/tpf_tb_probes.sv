// Mineral-TPF testbench probes

`timescale 1ns / 1ps

// Event counter preload
// Bound into the sequencer, it deposits the bench's value into the event
// counter, so that a short run reaches the counter's wrap. The counter is
// named by its path from the bench, through the tpf instance that TPF_CORE
// gives (dut, or dut.u_tpf inside the six-lane wrapper).
module tpf_tb_preload;

  // Announce after the bench has cleared its flags at time 0
  initial begin
    #0.1;
    tpf_tb.preload_present = 1'b1;
  end

  always @(tpf_tb.preload_request) begin
    if (tpf_tb.preload_request > 0) begin
      tpf_tb.`TPF_CORE.u_sequencer.event_count = tpf_tb.preload_value;
      tpf_tb.preload_done = tpf_tb.preload_request;
    end
  end

endmodule

bind tpf_sequencer tpf_tb_preload u_tb_preload ();

// Power-up state of the ring side
// Bound into the top, it starts every run from a power-up state in which
// the ring reset has not yet acted at the first two ring_clk edges, the
// ring side's window handshake loads windows that were never written
// (3615, 2295 and 3799) at the first edge and toggles its request at the
// second, and the ring reset then toggles it back with the same data. The
// core reset of the ring_reset run ends in cycle 5, before the ring reset
// acts, and its ring reset lasts 760 ring cycles, so the core must ignore
// both toggles for that run's events to match the model.
module tpf_tb_power_up;

  // Forced at time 0 and released before the first edge of either clock,
  // so that each register keeps the value until its own next edge
  initial begin
    force tpf_tb.`TPF_CORE.u_ring_reset_sync.stage1 = 1'b1;
    force tpf_tb.`TPF_CORE.u_ring_reset_sync.stage2 = 1'b1;
    force tpf_tb.`TPF_CORE.u_ring.held_window2 = 12'd3615;
    force tpf_tb.`TPF_CORE.u_ring.held_window3 = 12'd2295;
    force tpf_tb.`TPF_CORE.u_ring.held_window_output = 12'd3799;
    force tpf_tb.`TPF_CORE.u_ring.window_data = {12'd3799, 12'd2295, 12'd3615};
    force tpf_tb.`TPF_CORE.u_ring.window_request = 1'b0;
    force tpf_tb.`TPF_CORE.u_ring.window_loaded = 1'b0;
    force tpf_tb.`TPF_CORE.u_ring.u_window_acknowledge_sync.stage1 = 1'b0;
    force tpf_tb.`TPF_CORE.u_ring.u_window_acknowledge_sync.stage2 = 1'b0;
    force tpf_tb.`TPF_CORE.u_ring.window_acknowledge = 1'b0;
    force tpf_tb.`TPF_CORE.u_ring.u_window_request_sync.stage1 = 1'b0;
    force tpf_tb.`TPF_CORE.u_ring.u_window_request_sync.stage2 = 1'b0;
    #0.2;
    release tpf_tb.`TPF_CORE.u_ring_reset_sync.stage1;
    release tpf_tb.`TPF_CORE.u_ring_reset_sync.stage2;
    release tpf_tb.`TPF_CORE.u_ring.held_window2;
    release tpf_tb.`TPF_CORE.u_ring.held_window3;
    release tpf_tb.`TPF_CORE.u_ring.held_window_output;
    release tpf_tb.`TPF_CORE.u_ring.window_data;
    release tpf_tb.`TPF_CORE.u_ring.window_request;
    release tpf_tb.`TPF_CORE.u_ring.window_loaded;
    release tpf_tb.`TPF_CORE.u_ring.u_window_acknowledge_sync.stage1;
    release tpf_tb.`TPF_CORE.u_ring.u_window_acknowledge_sync.stage2;
    release tpf_tb.`TPF_CORE.u_ring.window_acknowledge;
    release tpf_tb.`TPF_CORE.u_ring.u_window_request_sync.stage1;
    release tpf_tb.`TPF_CORE.u_ring.u_window_request_sync.stage2;
    $display("power-up state: ring reset not acted at the first two ring edges, unwritten windows 3615, 2295 and 3799 loaded for transfer");
  end

endmodule

bind tpf tpf_tb_power_up u_tb_power_up ();

// Qualified data of the ring crossings
// A handshake is settled when its request, both synchronizer stages on the
// far side, the acknowledge and both stages back all hold one value. The
// held data may change only at an edge before which its handshake was
// settled, and never at the edge that toggles its request. A reset can
// force a request back while its old value is still in the far side's
// synchronizer, so the stages are checked and not only the request and the
// returned acknowledge.
module tpf_tb_crossing_checks (
  input logic        ring_clk,
  input logic        clk,
  input logic [5:0]  window_loop,
  input logic [35:0] window_data,
  input logic [5:0]  counter_loop,
  input logic [31:0] counter_snapshot
);

  bit          window_sampled = 1'b0;
  logic        window_request_before;
  logic        window_pending_before;
  logic [35:0] window_data_before;

  bit          counter_sampled = 1'b0;
  logic        counter_request_before;
  logic        counter_pending_before;
  logic [31:0] counter_data_before;

  // Announce after the bench has cleared its flags at time 0
  initial begin
    #0.1;
    tpf_tb.crossing_checks_present = 1'b1;
  end

  // check the window data, ring side
  always @(posedge ring_clk) begin
    if (window_sampled && window_data !== window_data_before) begin
      if (window_pending_before !== 1'b0 || window_loop[5] !== window_request_before) begin
        tpf_tb.crossing_failures++;
        $error("cycle %0d: window data changed from %09h to %09h while its request was in flight",
               tpf_tb.cycle, window_data_before, window_data);
      end
    end
    if (window_sampled && window_loop[5] !== window_request_before) begin
      tpf_tb.window_transfers++;
    end
    window_sampled        = 1'b1;
    window_request_before = window_loop[5];
    window_pending_before = !(window_loop === 6'b000000 || window_loop === 6'b111111);
    window_data_before    = window_data;
  end

  // check the counter snapshot, core side
  always @(posedge clk) begin
    if (counter_sampled && counter_snapshot !== counter_data_before) begin
      if (counter_pending_before !== 1'b0 || counter_loop[5] !== counter_request_before) begin
        tpf_tb.crossing_failures++;
        $error("cycle %0d: counter snapshot changed from %08h to %08h while its request was in flight",
               tpf_tb.cycle, counter_data_before, counter_snapshot);
      end
    end
    if (counter_sampled && counter_loop[5] !== counter_request_before) begin
      tpf_tb.counter_transfers++;
    end
    counter_sampled        = 1'b1;
    counter_request_before = counter_loop[5];
    counter_pending_before = !(counter_loop === 6'b000000 || counter_loop === 6'b111111);
    counter_data_before    = counter_snapshot;
  end

endmodule

bind tpf_ring tpf_tb_crossing_checks u_tb_crossing_checks (
  .ring_clk         (ring_clk),
  .clk              (clk),
  .window_loop      ({window_request, u_window_request_sync.stage1, u_window_request_sync.stage2,
                      window_acknowledge, u_window_acknowledge_sync.stage1,
                      u_window_acknowledge_sync.stage2}),
  .window_data      (window_data),
  .counter_loop     ({counter_request, u_counter_request_sync.stage1, u_counter_request_sync.stage2,
                      counter_acknowledge, u_counter_acknowledge_sync.stage1,
                      u_counter_acknowledge_sync.stage2}),
  .counter_snapshot (counter_snapshot)
);

// Schedule invariants
// These hold the facts that make some mutants of the mutant check change
// no output: outside a core reset the accumulate stages carry no cell while
// their clock gate is closed, no cell is in flight at a pass start, a
// cell-buffer read only meets data written in its own event, and the fit's
// divisor holds still during its division. A core reset drops the event,
// so work cut off by it is not counted.
module tpf_tb_lane_checks (
  input logic clk,
  input logic reset,
  input logic accumulate_enable,
  input logic pass_start,
  input logic cell_valid,
  input logic stage1_valid,
  input logic stage2_valid,
  input logic reduce_read
);

  logic reduce_read_before = 1'b0;

  always @(posedge clk) begin
    if (!reset && !accumulate_enable && (cell_valid || stage1_valid || stage2_valid || reduce_read_before)) begin
      tpf_tb.invariant_failures++;
      $error("cycle %0d: lane work at a closed accumulate gate", tpf_tb.cycle);
    end
    if (pass_start && stage1_valid) begin
      tpf_tb.invariant_failures++;
      $error("cycle %0d: a cell in flight at a pass start", tpf_tb.cycle);
    end
    reduce_read_before = reduce_read;
  end

endmodule

bind tpf_lane tpf_tb_lane_checks u_tb_lane_checks (
  .clk               (clk),
  .reset             (reset),
  .accumulate_enable (accumulate_enable),
  .pass_start        (pass_start),
  .cell_valid        (cell_valid),
  .stage1_valid      (stage1_valid),
  .stage2_valid      (stage2_valid),
  .reduce_read       (reduce_read)
);

module tpf_tb_sequencer_checks (
  input logic       clk,
  input logic       reset,
  input logic       accept,
  input logic       buffer_write_enable,
  input logic [5:0] buffer_write_address,
  input logic       buffer_read_enable,
  input logic [5:0] buffer_read_address
);

  logic [63:0] written = '0;

  always @(posedge clk) begin
    if (reset || accept) begin
      written = '0;
    end else begin
      if (buffer_read_enable && !written[buffer_read_address]) begin
        tpf_tb.invariant_failures++;
        $error("cycle %0d: cell-buffer read of address %0d before its event wrote it", tpf_tb.cycle,
               buffer_read_address);
      end
      if (buffer_write_enable && buffer_read_enable) begin
        tpf_tb.invariant_failures++;
        $error("cycle %0d: cell-buffer read and write in one cycle", tpf_tb.cycle);
      end
    end
    if (!reset && buffer_write_enable) begin
      written[buffer_write_address] = 1'b1;
    end
  end

endmodule

bind tpf_sequencer tpf_tb_sequencer_checks u_tb_sequencer_checks (
  .clk                  (clk),
  .reset                (reset),
  .accept               (accept),
  .buffer_write_enable  (buffer_write_enable),
  .buffer_write_address (buffer_write_address),
  .buffer_read_enable   (buffer_read_enable),
  .buffer_read_address  (buffer_read_address)
);

module tpf_tb_fit_checks (
  input logic        clk,
  input logic        reset,
  input logic        total_ready,
  input logic        time_valid,
  input logic [22:0] best_energy
);

  bit          dividing = 1'b0;
  logic [22:0] divisor;

  always @(posedge clk) begin
    if (reset) begin
      dividing = 1'b0;
    end else begin
      if (dividing && best_energy !== divisor) begin
        tpf_tb.invariant_failures++;
        $error("cycle %0d: the fit's divisor changed during its division", tpf_tb.cycle);
      end
      if (time_valid) begin
        dividing = 1'b0;
      end
      if (total_ready) begin
        dividing = 1'b1;
        divisor  = best_energy;
      end
    end
  end

endmodule

bind tpf_fit tpf_tb_fit_checks u_tb_fit_checks (
  .clk         (clk),
  .reset       (reset),
  .total_ready (total_ready),
  .time_valid  (time_valid),
  .best_energy (best_energy)
);
