First full sign-off
===================

The first whole sign-off run (``signoff run signoff/tpf.toml``) judged the
finished layout of the flow files of commit 28c30da (RTL of commit e51c5d0).
It took 39 minutes at 6 cores and ended ``SIGNOFF FAIL`` with 27 checks
passed and two failed: ``drc`` and ``record``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        33 of 33 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 6 items passed
     fail rule/M5.W.3: 71 of 'M5 horizontal width may not be an even integer
          multiple of its minimum width' at (198.10, 23.73) ...
     fail rule/M7.W.2: 3455 of 'Max. horizontal width of M7 : 640nm'
          at (54.46, 65.07) ...
     fail rule/M8.S.5: 1 of 'Min. spacing between two M8 edges ...' at (152.24, 57.56)
   ERROR record       runs/signoff.csv has no row for tpf

All three DRC rules were broken by the power grid's via stacks, which the
router's own checker does not judge against the kit's KLayout deck. The M7
pads of the rails' stacks spanned 0.83 um of each M9 strap, over the 0.64 um
that M7 allows in x. The M5 pads of one stack column had a width that is an
even multiple of M5's minimum. One M8 strap's end stood under 80 nm from a
stack pad.

In between, the grid was also strengthened for IR drop. The layout tool's
analysis had given 4.79% on VSS at two stacked macros, because pdngen put a
single V5 cut in every stack (the kit's V5 rule takes only minimum-width
metal) and only one whole VSS strap crossed those macros. The stacks now
have arrays of V5 cuts, and the M9 straps are 0.96 um wide with each net
every 3.24 um, so that at least two straps of each net cross every macro
(commits 3687676, b92b6e6 and 2ad521c). The fix for the deck then spaced
every stack's cuts 0.1 um apart with at most seven a layer, so that no M7
pad exceeds 0.63 um and no M5 or M7 pad is an even multiple of its minimum,
and narrowed the M8 straps to 0.07 um (commits fc94c32 and 374b0cd). The
kit's deck then found no marker on a trial build of those commits.

The whole sign-off run on the main build of those flow files (commit
f488319, with ``--record``) then ended ``SIGNOFF PASS tpf: 28 passed``, with
``drc_violations`` 0 and ``record`` writing ``runs/signoff.csv``.

====================================== ============ ==============
Figure                                 28c30da      after the fix
====================================== ============ ==============
Deck markers (M5.W.3, M7.W.2, M8.S.5)  71, 3455, 1  0, 0, 0
Static IR drop, worst rail             2.23%        0.70%
Setup slack at SS (sign-off)           +24.2 ps     +20.9 ps
Hold slack at FF (sign-off)            +7.0 ps      +8.4 ps
====================================== ============ ==============

Other figures of this run: 52,052 placed cells, power 187 mW of which 165
mW in the macros (their Liberty clock power plus the 0.8 mW estimate each),
clock skew 27 ps, port skew 10 ps, coverage 100% of lines and branches,
mutants 90% and 80% (control).
