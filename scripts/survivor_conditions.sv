// Conditions of the surviving mutants, counted on the RTL
//
// Each counter below counts the cycles in which one surviving mutant of the
// sign-off draw would first change the design's state: the condition that a
// bench run has to reach before the mutant can show at a port. A run that
// reaches a condition and still passes with the mutant on shows that the
// change does not reach the ports there; a condition that no run reaches
// rests on the argument in the mutant record. Bound into the RTL by module,
// so that it serves both levels. This is a measurement and judges nothing:
// make survivor-conditions prints the counts, and fails only when a run
// fails or a counter is not printed.

`timescale 1ns / 1ps

// A lane's bank write and pass start
module tpf_survivor_lane;

  // A valid cell of zero energy inside the clip window reaches the write
  // stage: without the nonzero test it would write back what it read.
  int zero_energy_write = 0;

  // A pass start at a replay finds a valid bit of the lane high: only then
  // does the pass start clear anything.
  int restart_live = 0;

  always @(posedge tpf_lane.clk) begin
    if (tpf_lane.stage2_valid && !tpf_lane.stage2_nonzero
        && (tpf_lane.inside_window || !tpf_lane.clip_enable)) begin
      zero_energy_write++;
    end
    if (tpf_lane.pass_start && !tpf_lane.reset
        && (tpf_lane.cell_valid || tpf_lane.stage1_valid || tpf_lane.stage2_valid
            || tpf_lane.forward1_written || tpf_lane.forward1_live
            || tpf_lane.forward2_written || tpf_lane.forward2_live)) begin
      restart_live++;
    end
  end

  final begin
    $display("condition zero_energy_write %m %0d", zero_energy_write);
    $display("condition restart_live %m %0d", restart_live);
  end

endmodule

bind tpf_lane tpf_survivor_lane u_survivor_lane ();

// The rounding divider's saturation and reset
module tpf_survivor_divider;

  // A positive quotient of 2047 with a remainder that rounds it up, which
  // only the saturate-up test holds at 2047
  int saturate_up = 0;

  // A reset while step 1 holds a valid, which the step's reset clears
  int step1_valid_at_reset = 0;

  always @(posedge tpf_divider.clk) begin
    if (tpf_divider.step_valid[11] && !tpf_divider.last_negative && !tpf_divider.step_empty[11]
        && !tpf_divider.step_overflow[11] && tpf_divider.last_quotient == 12'h7ff
        && tpf_divider.round_up) begin
      saturate_up++;
    end
    if (tpf_divider.reset && tpf_divider.step_valid[1]) begin
      step1_valid_at_reset++;
    end
  end

  final begin
    $display("condition saturate_up %m %0d", saturate_up);
    $display("condition step1_valid_at_reset %m %0d", step1_valid_at_reset);
  end

endmodule

bind tpf_divider tpf_survivor_divider u_survivor_divider ();

// The reduction pipeline's clock gate
module tpf_survivor_reduce;

  // Cycles with the reduction pipeline's gate closed outside a reset: the
  // pipeline would shift idle data there if the gate stayed open
  int reduce_idle = 0;

  always @(posedge tpf_reduce.clk) begin
    if (!tpf_reduce.busy && !tpf_reduce.reset) begin
      reduce_idle++;
    end
  end

  final begin
    $display("condition reduce_idle %m %0d", reduce_idle);
  end

endmodule

bind tpf_reduce tpf_survivor_reduce u_survivor_reduce ();

// The fit's best window and histogram bins
module tpf_survivor_fit;

  // Outside a group's valid cycle, the held group would replace the best
  // window with another bin or energy if the best window's gate were open
  int best_reload = 0;

  // A bin is written in a cycle in which the window search reads it from
  // its register, the only read that a half-cycle early write would change
  int bin_write_read = 0;

  always @(posedge tpf_fit.clk) begin
    if (!tpf_fit.group_valid && (tpf_fit.group_top || tpf_fit.group_value >= tpf_fit.best_energy)
        && (tpf_fit.best_bin != tpf_fit.group_bin || tpf_fit.best_energy != tpf_fit.group_value)) begin
      best_reload++;
    end
    if (tpf_fit.write_enable && tpf_fit.search_active && tpf_fit.search_group == tpf_fit.write_bin[5:2]) begin
      bin_write_read++;
    end
  end

  final begin
    $display("condition best_reload %m %0d", best_reload);
    $display("condition bin_write_read %m %0d", bin_write_read);
  end

endmodule

bind tpf_fit tpf_survivor_fit u_survivor_fit ();
