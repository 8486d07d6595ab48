// Mineral-TPF testbench

`timescale 1ns / 1ps

module tpf_tb;

  localparam int LANES = `TPF_LANES;
  localparam int CHAINS = `TPF_CHAINS;
  localparam int CORE_LINES = 16384;
  localparam int RING_LINES = 4096;
  localparam int OUTPUT_LINES = 8192;
  localparam int MAX_MISMATCHES = 20;
  localparam int MAX_MARKERS = 1024;

  // The power-up reset is judged from this cycle, once it has acted.
  localparam int JUDGE_FROM = 4;

  // The expected revision code (Mineral-TPF specification, Revision code)
  // is the model's: make cases writes it into this file beside the cases.
  localparam string REVISION_FILE = {`TPF_CASES, "/revision.hex"};

  // ring_clk rises at 1.3 ns and every 5 ns after, apart from clk
  localparam realtime RING_PHASE = 1.3;
  localparam realtime RING_HALF = 2.5;

  // ports
  logic                  clk;
  logic                  rst_n;
  logic [LANES-1:0]      lane_valid;
  logic [32*LANES-1:0]   lane_data;
  logic                  lane_marker;
  logic                  out_valid;
  logic [63:0]           out_data;
  logic                  out_last;
  logic                  ring_clk;
  logic                  ring_rst_n;
  logic [7:0]            ring_in_data;
  logic                  ring_in_shift;
  logic                  ring_in_capture;
  logic                  ring_in_update;
  logic [7:0]            ring_out_data;
  logic                  scan_en;
  logic [CHAINS-1:0]     scan_in;
  logic [CHAINS-1:0]     scan_out;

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
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_capture (ring_in_capture),
    .ring_in_update  (ring_in_update),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // cases
  logic [439:0] core_script [0:CORE_LINES-1];
  logic [63:0]  ring_script [0:RING_LINES-1];
  logic [127:0] expected    [0:OUTPUT_LINES-1];
  logic [63:0]  plain_ring  [0:RING_LINES-1];
  logic [127:0] plain_out   [0:OUTPUT_LINES-1];

  string   test_name;
  string   case_name;
  int      seed;
  real     period_ns;
  realtime half_period;
  int      end_cycle;
  int      output_count;
  bit      loaded;

  // run state
  int      cycle;
  int      core_index;
  int      ring_index;
  int      output_index;
  bit      ring_done;
  bit      ring_started;
  bit      holding;
  logic [439:0] held_line;
  int      mismatches;
  int      events_checked;
  int      events_expected;
  bit      match_expected;
  bit      match_alternative;
  bit      group_either;
  bit      finished;

  // Revision code at a capture
  // The bench checks bits 7:4 of captured bytes 1, 3 and 5 against the
  // model's code from REVISION_FILE, not against the script. It therefore follows, for both outcomes
  // that the script allows, which code nibble each segment byte holds, or
  // -1 where it holds none.
  logic [11:0] revision;
  bit      setup_ok;
  int      code_nibble [0:1][0:9];
  int      ring_edge;
  int      reset_line_edge;
  int      reset_age;
  int      release_age;
  int      captures;
  int      code_checks;
  bit [2:0] code_nibbles_read;

  // figures
  int      marker_cycles [0:MAX_MARKERS-1];
  int      marker_count;
  int      marker_taken;
  int      last_event_word;
  int      slot_cycles;
  int      latency_cycles;

  // Event counter preload and crossing checks, filled in by the probes
  // that tpf_tb_probes.sv binds into the RTL's modules. The sign-off bench
  // leaves that file out, and a flattened netlist has no module to bind to.
  bit          preload_present;
  bit          crossing_checks_present;
  bit          has_preload;
  bit          expectations_chosen;
  int          preload_request;
  int          preload_done;
  logic [15:0] preload_value;
  int          window_transfers;
  int          counter_transfers;
  int          crossing_failures;
  int          invariant_failures;

  // Set every input and bench variable before the case loads, in one
  // process, because gate-level runs start them from random values.
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_valid = '0;
    lane_data = '0;
    lane_marker = 1'b0;
    ring_in_data = '0;
    ring_in_shift = 1'b0;
    ring_in_capture = 1'b0;
    ring_in_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    core_index = 0;
    ring_index = 0;
    output_index = 0;
    ring_done = 1'b0;
    ring_started = 1'b0;
    holding = 1'b0;
    held_line = '0;
    mismatches = 0;
    events_checked = 0;
    events_expected = 0;
    match_expected = 1'b1;
    match_alternative = 1'b1;
    group_either = 1'b0;
    finished = 1'b0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 10; i++) begin
        code_nibble[c][i] = -1;
      end
    end
    ring_edge = 0;
    reset_line_edge = -2;
    reset_age = 0;
    release_age = 1000;
    captures = 0;
    code_checks = 0;
    code_nibbles_read = '0;
    marker_count = 0;
    marker_taken = 0;
    last_event_word = -1;
    slot_cycles = 0;
    latency_cycles = 0;
    end_cycle = 0;
    output_count = 0;
    loaded = 1'b0;
    preload_present = 1'b0;
    crossing_checks_present = 1'b0;
    has_preload = 1'b0;
    expectations_chosen = 1'b0;
    preload_request = 0;
    preload_done = 0;
    preload_value = '0;
    window_transfers = 0;
    counter_transfers = 0;
    crossing_failures = 0;
    invariant_failures = 0;

    // load the case
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) begin
      case_name = $sformatf("%s_%0d", test_name, seed);
    end
    setup_ok = 1'b1;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL no clock period: give +period_ns=NS");
      setup_ok = 1'b0;
    end else begin
      half_period = period_ns / 2.0;
      load_revision();
    end

    // nothing runs after a failed setup
    if (!setup_ok) begin
      $finish;
    end else begin
      $readmemh({`TPF_CASES, "/", case_name, ".core.hex"}, core_script);
      $readmemh({`TPF_CASES, "/", case_name, ".ring.hex"}, ring_script);
      $readmemh({`TPF_CASES, "/", case_name, ".out.hex"}, expected);

      // find the last cycle and any preload
      for (int i = 0; i < CORE_LINES; i++) begin
        if (core_script[i][407]) begin
          end_cycle = int'(core_script[i][439:408]);
          break;
        end
        if (core_script[i][405]) begin
          has_preload = 1'b1;
        end
      end
      if (has_preload) begin
        $readmemh({`TPF_CASES, "/", case_name, "_plain.ring.hex"}, plain_ring);
        $readmemh({`TPF_CASES, "/", case_name, "_plain.out.hex"}, plain_out);
      end

      // count the expected words
      for (int i = 0; i < OUTPUT_LINES; i++) begin
        if (expected[i][127:96] === 32'hffffffff) begin
          output_count = i;
          break;
        end
        if (expected[i][64] && !expected[i][65]) begin
          events_expected++;
        end
      end
      if (end_cycle == 0 || output_count == 0) begin
        $display("BENCH FAIL case %s is missing or has no end", case_name);
        $finish;
      end
      $display("case %s: %0d cycles at %0.4f ns, %0d output words, %0d events", case_name,
               end_cycle, period_ns, output_count, events_expected);
      loaded = 1'b1;

      // clocks and the watchdog
      fork
        forever begin
          #(half_period) clk = ~clk;
        end
        begin
          #(RING_PHASE);
          forever begin
            ring_clk = 1'b1;
            #(RING_HALF);
            ring_clk = 1'b0;
            #(RING_HALF);
          end
        end
        begin
          #((end_cycle + 5000) * period_ns);
          $display("BENCH FAIL watchdog: cycle %0d of %0d, ring line %0d", cycle, end_cycle,
                   ring_index);
          $finish;
        end
      join_none
    end
  end

  always @(posedge clk) begin
    if (loaded) begin
      cycle = cycle + 1;
    end
  end

  // Read the model's revision code: one line of three hex digits, with
  // comment lines starting with "//". A missing file, an unreadable line
  // or a count of codes other than one fails the run before it starts.
  task automatic load_revision();
    int    file;
    int    codes;
    int    number;
    string line;
    int    last;
    int    digit;
    byte   c;

    revision = 'x;
    file = $fopen(REVISION_FILE, "r");
    if (file == 0) begin
      $display("BENCH FAIL revision code: cannot read %s (make cases writes it)", REVISION_FILE);
      setup_ok = 1'b0;
      return;
    end
    codes = 0;
    number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      number++;
      last = line.len();
      while (last > 0 && (line.getc(last - 1) == "\n" || line.getc(last - 1) == "\r" ||
                          line.getc(last - 1) == " " || line.getc(last - 1) == "\t")) begin
        last--;
      end
      line = line.substr(0, last - 1);
      if (last == 0 || (last >= 2 && line.substr(0, 1) == "//")) begin
        continue;
      end
      if (last != 3) begin
        $display("BENCH FAIL revision code: %s line %0d is not three hex digits: '%s'",
                 REVISION_FILE, number, line);
        $fclose(file);
        setup_ok = 1'b0;
        return;
      end
      for (int i = 0; i < 3; i++) begin
        c = line.getc(i);
        if (c >= "0" && c <= "9") begin
          digit = c - "0";
        end else if (c >= "a" && c <= "f") begin
          digit = c - "a" + 10;
        end else if (c >= "A" && c <= "F") begin
          digit = c - "A" + 10;
        end else begin
          $display("BENCH FAIL revision code: %s line %0d is not three hex digits: '%s'",
                   REVISION_FILE, number, line);
          $fclose(file);
          setup_ok = 1'b0;
          return;
        end
        revision[11 - 4 * i -: 4] = 4'(digit);
      end
      codes++;
    end
    $fclose(file);
    if (codes != 1) begin
      $display("BENCH FAIL revision code: %s holds %0d codes, expected one", REVISION_FILE, codes);
      revision = 'x;
      setup_ok = 1'b0;
      return;
    end
    $display("revision code %03h expected, from %s", revision, REVISION_FILE);
  endtask

  task automatic report_mismatch(input string what);
    mismatches++;
    $display("MISMATCH %s", what);
    if (mismatches >= MAX_MISMATCHES) begin
      $display("BENCH FAIL %0d mismatches, stopping at cycle %0d", mismatches, cycle);
      $finish;
    end
  endtask

  // Expected ring byte, with bits 7:4 from the code in captured bytes 1, 3
  // and 5
  function automatic logic [7:0] ring_expected(input logic [7:0] want, input int nibble);
    if (nibble < 0) begin
      return want;
    end
    return {revision[4*nibble +: 4], want[3:0]};
  endfunction

  task automatic check_ring_byte(input logic [7:0] want, input int nibble);
    logic [7:0] full;

    full = ring_expected(want, nibble);
    if (nibble >= 0) begin
      code_checks++;
      code_nibbles_read[nibble] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (ring_out_data[4 + b] !== full[4 + b]) begin
          report_mismatch($sformatf("ring line %0d, cycle %0d: revision bit %0d in byte %0d bit %0d, expected %b, seen %b",
                                    ring_index, cycle, 4 * nibble + b, 2 * nibble + 1, 4 + b, full[4 + b],
                                    ring_out_data[4 + b]));
        end
      end
    end
    if (ring_out_data[3:0] !== full[3:0] || (nibble < 0 && ring_out_data[7:4] !== full[7:4])) begin
      report_mismatch($sformatf("ring line %0d, cycle %0d: expected ring_out_data %02h, seen %02h",
                                ring_index, cycle, full, ring_out_data));
    end
  endtask

  // Follow the code nibbles of one outcome over a ring edge
  task automatic follow_code(input int outcome, input bit shift, input bit capture);
    if (capture) begin
      for (int i = 0; i < 10; i++) begin
        code_nibble[outcome][i] = -1;
      end
      code_nibble[outcome][1] = 0;
      code_nibble[outcome][3] = 1;
      code_nibble[outcome][5] = 2;
    end else if (shift) begin
      for (int i = 9; i > 0; i--) begin
        code_nibble[outcome][i] = code_nibble[outcome][i - 1];
      end
      code_nibble[outcome][0] = -1;
    end
  endtask

  // output words against the model, in every cycle
  task automatic check_outputs();
    logic        want_valid;
    logic        want_last;
    logic [63:0] want_data;
    bit          optional;

    want_valid = 1'b0;
    want_last = 1'b0;
    want_data = '0;
    optional = 1'b0;
    if (output_index < output_count && int'(expected[output_index][127:96]) == cycle) begin
      want_valid = 1'b1;
      want_last = expected[output_index][64];
      optional = expected[output_index][65];
      want_data = expected[output_index][63:0];
      output_index++;
    end

    if (out_valid !== want_valid || out_last !== want_last || out_data !== want_data) begin
      if (!(optional && out_valid === 1'b0 && out_last === 1'b0 && out_data === 64'd0)) begin
        report_mismatch($sformatf("cycle %0d: expected valid %b last %b data %016h, seen valid %b last %b data %016h",
                                  cycle, want_valid, want_last, want_data, out_valid, out_last, out_data));
      end
    end else if (want_last && !optional) begin
      events_checked++;
      if (events_checked % 10 == 0 || events_checked == events_expected) begin
        $display("cycle %0d: %0d of %0d events checked, %0d mismatches", cycle, events_checked,
                 events_expected, mismatches);
      end
    end

    // figures from the port
    if (out_valid === 1'b1 && out_last === 1'b1) begin
      if (last_event_word >= 0 && cycle - last_event_word > slot_cycles) begin
        slot_cycles = cycle - last_event_word;
      end
      last_event_word = cycle;
      if (marker_taken < marker_count) begin
        if (cycle - marker_cycles[marker_taken] > latency_cycles) begin
          latency_cycles = cycle - marker_cycles[marker_taken];
        end
        marker_taken++;
      end
    end
  endtask

  // core inputs of this cycle
  task automatic drive_core();
    logic [439:0] line;
    logic [7:0]   flags;

    lane_marker = 1'b0;
    lane_valid = '0;
    lane_data = '0;
    if (core_index < CORE_LINES && int'(core_script[core_index][439:408]) == cycle &&
        !core_script[core_index][407]) begin
      line = core_script[core_index];
      flags = line[407:400];
      holding = flags[4];
      held_line = line;
      if (flags[1]) begin
        rst_n = flags[2];
      end
      if (flags[3] && marker_count < MAX_MARKERS) begin
        marker_cycles[marker_count] = cycle;
        marker_count++;
      end
      core_index++;

      // deposit the event counter, and leave the lanes idle
      if (flags[5]) begin
        holding = 1'b0;
        if (preload_present) begin
          preload_value = line[15:0];
          preload_request++;
          $display("cycle %0d: event counter preloaded with %04h", cycle, line[15:0]);
        end
        return;
      end
    end else if (!holding) begin
      return;
    end
    lane_marker = held_line[400];
    lane_valid = held_line[384 +: LANES];
    lane_data = held_line[0 +: 32*LANES];
  endtask

  // Take the results without the preload on a design that cannot take it.
  // This waits for the first falling edge after time 0, by which the
  // probes have announced themselves, because a four-state simulator also
  // sees the clock's first assignment as a falling edge.
  task automatic choose_expectations();
    expectations_chosen = 1'b1;
    if (has_preload && !preload_present) begin
      $display("note: no event counter preload bound, so the run is checked against the counts from reset");
      for (int i = 0; i < RING_LINES; i++) begin
        ring_script[i] = plain_ring[i];
      end
      for (int i = 0; i < OUTPUT_LINES; i++) begin
        expected[i] = plain_out[i];
      end
    end else if (has_preload) begin
      $display("event counter preload on, at the case's quiet cycle");
    end
    if (!crossing_checks_present) begin
      $display("note: no qualified-data checks bound to the ring crossings");
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (output_index != output_count) begin
      report_mismatch($sformatf("%0d expected words never reached", output_count - output_index));
    end
    if (has_preload && preload_present && preload_done != preload_request) begin
      report_mismatch($sformatf("%0d of %0d event counter preloads taken", preload_done,
                                preload_request));
    end
    if (crossing_checks_present) begin
      $display("qualified data held over %0d window and %0d counter transfers, %0d violations",
               window_transfers, counter_transfers, crossing_failures);
      if (crossing_failures > 0) begin
        report_mismatch("qualified data changed while its request was in flight");
      end else if (window_transfers == 0 || counter_transfers == 0) begin
        report_mismatch("no window or counter transfer seen");
      end
    end
    if (invariant_failures > 0) begin
      report_mismatch($sformatf("%0d schedule invariants broken", invariant_failures));
    end
    $display("revision code %03h checked in %0d captured bytes after %0d captures", revision,
             code_checks, captures);
    if (captures > 0 && code_nibbles_read != 3'b111) begin
      report_mismatch($sformatf("revision code not read in full after a capture, nibbles seen %b",
                                code_nibbles_read));
    end
    $display("%0d of %0d events checked, %0d mismatches, ring lines %0d", events_checked,
             events_expected, mismatches, ring_index);
    if (test_name == "workload") begin
      $display("FIGURE slot_cycles %0d", slot_cycles);
      $display("FIGURE latency_cycles %0d", latency_cycles);
    end
    if (mismatches == 0 && events_checked == events_expected) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Inputs of cycle n are driven and outputs of cycle n sampled at the
  // falling edge in it.
  always @(negedge clk) begin
    if (loaded && !expectations_chosen && cycle >= 1) begin
      choose_expectations();
    end
    if (loaded && !finished) begin
      if (cycle >= JUDGE_FROM) begin
        check_outputs();
      end
      if (cycle >= end_cycle) begin
        holding = 1'b0;
        lane_marker = 1'b0;
        lane_valid = '0;
        lane_data = '0;
        if (ring_done) begin
          finish_run();
        end
      end else begin
        drive_core();
      end
    end
  end

  // ring script, one line per ring_clk cycle once its cycle has come
  always @(negedge ring_clk) begin
    logic [63:0] line;
    logic [7:0]  flags;
    logic [7:0]  want;
    logic [7:0]  alternative;

    ring_in_shift = 1'b0;
    ring_in_capture = 1'b0;
    ring_in_update = 1'b0;
    ring_in_data = '0;
    ring_edge++;
    if (ring_started) begin
      ring_rst_n = 1'b1;
    end

    if (loaded && expectations_chosen && !ring_done) begin
      line = ring_script[ring_index];
      flags = line[31:24];
      if (line === 64'hffffffffffffffff) begin
        ring_done = 1'b1;
      end else if (!flags[7] || cycle >= int'(line[63:32])) begin
        ring_started = 1'b1;
        want = line[15:8];
        alternative = line[7:0];

        // Check what the last edge left. A byte whose two outcomes differ
        // only in the code is checked against either column too.
        if (flags[4]) begin
          if (flags[5] || code_nibble[0][9] != code_nibble[1][9]) begin
            group_either = 1'b1;
            match_expected &= ring_out_data === ring_expected(want, code_nibble[0][9]);
            match_alternative &= ring_out_data === ring_expected(alternative, code_nibble[1][9]);
          end else begin
            check_ring_byte(want, code_nibble[0][9]);
          end
        end
        if (flags[6]) begin
          if (!match_expected && !match_alternative) begin
            report_mismatch($sformatf("ring line %0d, cycle %0d: read-out matches neither outcome",
                                      ring_index, cycle));
          end else if (group_either && match_expected) begin
            $display("ring line %0d, cycle %0d: read-out matches the first outcome", ring_index, cycle);
          end else if (group_either) begin
            $display("ring line %0d, cycle %0d: read-out matches the second outcome", ring_index, cycle);
          end
          match_expected = 1'b1;
          match_alternative = 1'b1;
          group_either = 1'b0;
        end

        // Code nibbles after the next edge. A reset clears the segment from
        // its third line, and the second outcome ignores a strobe in the
        // first cycle after a reset.
        if (flags[3]) begin
          reset_age = reset_line_edge == ring_edge - 1 ? reset_age + 1 : 0;
          reset_line_edge = ring_edge;
          if (reset_age >= 2) begin
            for (int c = 0; c < 2; c++) begin
              for (int i = 0; i < 10; i++) begin
                code_nibble[c][i] = -1;
              end
            end
          end
        end else begin
          release_age = reset_line_edge < 0 ? 1000 : ring_edge - reset_line_edge - 1;
          captures += flags[1];
          follow_code(0, flags[0], flags[1]);
          if (release_age != 0) begin
            follow_code(1, flags[0], flags[1]);
          end
        end

        // strobes for the next edge
        ring_in_shift = flags[0];
        ring_in_capture = flags[1];
        ring_in_update = flags[2];
        ring_rst_n = !flags[3];
        ring_in_data = line[23:16];
        ring_index++;
      end
    end
  end

endmodule
