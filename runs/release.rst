Release 1.0
===========

Release 1.0 of the block is commit aac9ebb. The build folder was emptied,
and on that commit two runs were made in turn on eight cores. While they
ran, only documents and run records changed in the working tree, none of
which a build step or a check reads.

.. code-block:: text

   make signoff     # flow, hand-off views, whole sign-off, own checks
   make release     # the sign-off run again, with the release bars

Verdicts
--------

``make signoff`` (sign-off folder ``build/signoff/tpf``):

.. code-block:: text

   PASS  faults       10 of 10 items passed, 62 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   checks: all passed

``make release`` (``build/signoff/release``, ``release`` true in its
``report.json``, nothing open):

.. code-block:: text

   PASS  faults       22 of 22 items passed, 216 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars plant the 12 faults that need a layout, one for each own
check and each view reader, beside the 10 of every run, and every one of
them failed its target with the message that ``signoff/tpf.toml`` names.
``signoff/pending`` lists nothing.

Main figures
------------

==================================== ==========================================
Figure                               Release build
==================================== ==========================================
Setup slack, SS, functional          +18.9 ps (period 694.4 ps)
Hold slack, FF, both modes           +6.9 ps
Setup slack, SS, shift               +526.8 ps
Clock latency and skew, SS           226.8 ps mean arrival, 15.5 ps skew
Port registers from the mean, SS     4.6 ps (limit 34.7 ps)
Clock slew at TT                     40.6 ps (limit 60 ps)
Static IR drop                       0.70% on VDD, 0.69% on VSS
Power, workload at TT                187.4 mW, 165.1 mW of it in the macros
Placed cells                         52,879 (42,663 after synthesis)
Cell area, macro area                8,512 um^2, 4,448 um^2
Die                                  208.278 x 130.140 um, 27,105 um^2
Router violations, DRC, LVS          0, 0 in the judged rules, clean
Coverage                             100% of lines and branches
Mutants                              90% and 80% (control)
Slot and latency                     648 and 600 cycles
==================================== ==========================================

The own checks on the same build: SLVT 7.3%, routed utilization 60.0% of
the L-shaped core, latest ``scan_en`` arrival 1,674.6 ps, 16 chains of 193
to 782 flops flushed, equivalence of the final netlist with the RTL, and
all six view readers passed (*The project's own checks* run record).

Run times
---------

============================== ===========
Step                           Wall time
============================== ===========
Flow, synthesis to views       4 min
Sign-off run                   19 min
Own checks                     4 min
Sign-off run with release bars 22 min
============================== ===========

CI (``.ci/run``) passed on a clean clone of this commit with an empty HOME
in 12 minutes, on seven cores beside the release run.

What was not run
----------------

The sign-off DRC deck ran on 59 of the die's 294 windows, its sample, and
does not judge 158,668 stock markers in 20 rules that stock blocks break
too. ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins with
no device extracted, and the register files were black boxes taken as their
LEF pins. The kit has no antenna rules. No ``[[rebuilt]]`` view is
committed, so the views were not compared with committed copies; they are
built by ``make views`` and read back by ``make check-views``. Macro timing,
power and IR drop rest on a typical-only model with a 10% derate. A chip-
level route to the notch pins and the placement of the clustering block in
the notch were not tried.
