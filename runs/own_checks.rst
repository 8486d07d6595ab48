The project's own checks
========================

These scripts cover what the sign-off command does not measure. ``make
checks`` ran them on the finished layout that passed sign-off (flow files of
commit 7f9e66e, with that run's parasitics), and every one passed. Each was
also run once on a damaged input and failed, as the last column says.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result on the block
     - Damaged input and outcome
   * - Floorplan and scan
     - ``check-floorplan``
     - L-shaped die 208.28 x 130.14 um, aspect 1.600, notch 35.0% x 40.0%;
       nothing in the notch; starting utilization 56.0%, routed 59.6% (arm
       above the notch 55.0%, the rest 61.7%); 19 macros in R0 or MY, 7 in
       one row above the notch and 12 in two rows below; 397 lane and marker
       pins on the notch edges in order (5 lanes vertical, 7 horizontal);
       wires on M1 to M7; supply pins on M9; 16 chains of 193 to 783 flops,
       one clock domain each
     - Every macro turned to R180 or MX: 19 misses, FAIL
   * - Vt mix
     - ``check-vt``
     - SLVT 9.9% of 51,814 placed cells (limit 25%)
     - Every LVT cell swapped for SLVT: 100.0%, FAIL
   * - Clock tree
     - ``clock-report``
     - ``clk`` insertion 215.8 to 245.2 ps at SS, skew 29.5 ps, 463 port
       registers within 5.7 ps of the mean (limit 34.7 ps); at FF 119.0 to
       143.5 ps, skew 24.6 ps, port registers within 7.3 ps
     - Marker port register moved onto the clock root: 206 ps from the mean,
       FAIL
   * - Scan flush
     - ``scan-flush``
     - All 16 chains of the routed netlist shift a pattern out after their
       traced length and polarity (11,906 flops, 983 cycles)
     - First scan enable tied low: 197 wrong bits of 201 in chain 2, FAIL
   * - Four-state reset check
     - ``reset-check``
     - No unknown ``out_valid``, ``out_last`` or ``ring_out_data``, and
       ``out_data`` zero when not valid, over 1,396 cycles after both resets
     - ``out_valid`` left out of the reset: 40 unknown outputs, FAIL
   * - Equivalence of the routed netlist
     - ``eqcheck``
     - Equivalent to the RTL with ``scan_en`` held low, in about 35 s
     - ``out_valid`` and ``out_last`` swapped: no answer after 17 minutes,
       which the target reports as FAIL
   * - Flow result
     - ``check-route``
     - Slack met at every corner, no router violation (routed stage)
     - A figures file with -3 ps of setup at SS: FAIL; a missing file: FAIL

Not covered: the equivalence checker never returned a clean "not equal" on a
damaged netlist of this size, only "no answer", which fails. The reset check
covers both resets from power-up; single-domain resets in mid-traffic are
covered by the testbench.
