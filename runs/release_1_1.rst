Release 1.1
===========

Release 1.1 of the block is commit 01f33f6. It adds the revision code in
the ring (0x011), 552 spare cells with their tie cells, and the functional
change-order tooling, and keeps every other function of release 1.0
(commit aac9ebb). The build folder was emptied, and on that commit two runs
were made in turn on eight cores. While they ran, only documents and run
records changed in the working tree, none of which a build step or a check
reads.

.. code-block:: text

   make signoff     # flow, hand-off views, whole sign-off, own checks
   make release     # the sign-off run again, with the release bars

The figures that the record check compares were written by ``make signoff
SIGNOFF_FLAGS=--record`` on a build from an empty folder at commit aaacac8,
whose final DEF is byte for byte the release build's, and committed as
commit 8cb6037.

Verdicts
--------

``make signoff`` (sign-off folder ``build/signoff/tpf``):

.. code-block:: text

   PASS  faults       11 of 11 items passed, 68 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   checks: all passed

``make release`` (``build/signoff/release``, ``release`` true in its
``report.json``, nothing open):

.. code-block:: text

   PASS  faults       25 of 25 items passed, 181 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars plant the 14 faults that need a layout or a build, one
for each own check and view reader, the spare check and the change-order
tooling's refusal of a clock-domain change, beside the 11 of every run, and
every one of them failed its target with the message that
``signoff/tpf.toml`` names.
``signoff/pending`` lists nothing.

Main figures
------------

==================================== ==================== ====================
Figure                               Release 1.0          Release 1.1
==================================== ==================== ====================
Setup slack, SS, functional          +18.9 ps             +24.2 ps
Hold slack, FF, both modes           +6.9 ps              +8.2 ps
Setup slack, SS, shift               +526.8 ps            +526.6 ps
Clock skew and port skew, SS         15.5 ps, 4.6 ps      15.8 ps, 6.9 ps
Clock slew at TT                     40.6 ps              38.1 ps
Static IR drop, VDD and VSS          0.70%, 0.69%         0.71%, 0.69%
Power, workload at TT                187.4 mW             187.3 mW
Placed cells                         52,879               52,898
Spare and tie cells                  none                 552 and 552
Synthesized cells                    42,663               42,491
Cell area, macro area                8,512, 4,448 um^2    8,548, 4,448 um^2
Die                                  208.278 x 130.140 um the same
Router violations, DRC, LVS          0, 0 judged, clean   0, 0 judged, clean
Coverage                             100%                 100%
Mutants                              90% and 80%          90% and 80%
Slot and latency                     648 and 600 cycles   648 and 600 cycles
==================================== ==================== ====================

The own checks on the same build: SLVT 9.4% of the design's cells, starting
utilization 56.4% with the spares and 60.2% routed, 552 spares within
20.4 um of every register, latest ``scan_en`` arrival 1,128.1 ps, 16 chains
of 193 to 782 flops flushed with the 54 spare flops apart, equivalence of
the final netlist with the RTL, and all six view readers passed (*The
project's own checks* run record).

Run times
---------

============================== ===========
Step                           Wall time
============================== ===========
Flow, synthesis to views       3 min
Sign-off run                   14 min
Own checks                     3.5 min
Sign-off run with release bars 16 min
============================== ===========

What was not run
----------------

The sign-off DRC deck ran on the 59 windows of its default draw in both
runs, and on 14 further draws of the same layout, 200 of the die's 294
windows in all (*DRC windows* run record). Its 19 stock rules were not
judged. ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins
with no device extracted, and the register files were black boxes taken as
their LEF pins. The kit has no antenna rules. No ``[[rebuilt]]`` view is
committed. Macro timing, power and IR drop rest on a typical-only model
with a 10% derate. The metal-only trial change was judged by its own
sign-off run on a copy of the tree (*Metal-only trial change on release
1.1* run record), not by the release runs.
