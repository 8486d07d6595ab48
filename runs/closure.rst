Closure at the frozen outline
=============================

The release build was made at commit aac9ebb from an empty build folder,
with ``make signoff`` on eight cores, which took 28 minutes: 4 for the flow
from synthesis to the hand-off views, 19 for the whole sign-off and 4 for
the project's own checks. The sign-off run ended as follows, and ``make
checks`` then printed ``checks: all passed``.

.. code-block:: text

   PASS  faults       10 of 10 items passed, 62 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Changes since the first pass
----------------------------

The first passing layout (flow files of commit 7f9e66e) was built again
with five changes. The floorplan now reads the die, the notch and the core
margin from the settings and stops when a netlist starts more than one point
from 56%. On the frozen netlist it gives the same plan as before. The lane
and marker pins end on the notch's outline, because the floorplan removes
the database's own notch blockage on M4 and M5 (the integration notes give
the cause). The scan ports are timed in shift mode against the tester's
timing, with no hold exception. The repair on the extracted routes runs as
a change-order stage of its own (``make eco``). Finally, the flow check
stops on unrouted nets, illegal macros and supply pins off their net.

The change-order stage found the routed stage at +15.3 ps of setup and
+7.1 ps of hold (the flow's own figures). It added 1,003 cells, mostly hold
buffers, to reach its 8 ps hold margin, for +13.0 ps and +8.2 ps.

================================= ================= =================
Figure (sign-off)                 7f9e66e           aac9ebb
================================= ================= =================
Setup slack, SS, functional       +20.9 ps          +18.9 ps
Hold slack, FF, both modes        +8.4 ps           +6.9 ps
Setup slack, SS, shift            +525.9 ps         +526.8 ps
Scan input hold, FF, shift        not timed         +4,359.8 ps
Scan output hold, FF, shift       not timed         +635.8 ps
Placed cells                      51,814            52,879
Cell area                         8,431 um^2        8,512 um^2
SLVT share (``check-vt``)         9.9%              7.3%
Routed utilization of the L core  59.6%             60.0%
Exceptions, excepted endpoints    30, 1,598         26, 1,534
Wire length                       295,392 um        304,066 um
Power, workload at TT             187.1 mW          187.4 mW
Notch pins behind the outline     0.072 um          0
================================= ================= =================

Misses on the way
-----------------

Three classes of miss met the closure runs, each fixed at its cause.

*Port budgets in shift mode.* Once the scan ports carried input and output
delays, the ``sdc`` check failed them (``no [[timing.port]] gives
input_ns``), since the limits give only functional budgets. The
configuration now gives ``scan_in*`` and ``scan_out*`` shift-mode budgets
from the tester's timing in the interface document.

*Budgets against the pin.* Those budgets first used ``against = "pin"``,
which the lock check refuses outside the locked limits (``files that are
not locked set timing.port.against``). The run recorded at commit 6523e29
passed every other check. The budgets now count from the mean clock
arrival, the pin figures less up to 0.5 ns of insertion, and both ``lock``
and ``sdc`` passed.

*Recorded figures.* The shift constraints removed four exceptions and 64
excepted endpoints, and the new pins and hold buffers moved the slack and
area, so the figures of ``runs/signoff.csv`` were recorded again on that
layout (commit 6523e29). The release build then met them within 2%.

Report excerpts
---------------

Worst setup path at SS, functional mode (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: gen_lane[11].u_lane.stage2_match1$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: gen_lane[11].u_lane.u_bank.u_macro
             (rising edge-triggered flip-flop clocked by clk)
      ...
                                           0.8254   data arrival time
                                -0.0200    0.8803   clock uncertainty
                                 0.0190    0.8994   clock reconvergence pessimism
                                -0.0550    0.8444   library setup time
                                           0.8444   data required time
                                           0.0189   slack (MET)

Worst hold path at FF, functional mode (``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: gen_lane[5].u_lane.forward2_time[29]$_DFF_P_
   Endpoint: gen_lane[5].u_lane.u_bank.u_macro
      ...
                                           0.1992   data arrival time
                                 0.0080    0.1464   clock uncertainty
                                -0.0091    0.1373   clock reconvergence pessimism
                                 0.0550    0.1923   library hold time
                                           0.1923   data required time
                                           0.0069   slack (MET)

Worst hold path at FF, shift mode (``timing/shift/FF/hold.rpt``):

.. code-block:: text

   Startpoint: gen_lane[10].u_lane.forward2_time[29]$_DFF_P_
   Endpoint: gen_lane[10].u_lane.u_bank.u_macro
      ...
                                           0.2021   data arrival time
                                 0.0080    0.1505   clock uncertainty
                                -0.0109    0.1397   clock reconvergence pessimism
                                 0.0550    0.1947   library hold time
                                           0.1947   data required time
                                           0.0074   slack (MET)

Static IR drop (``ir/VDD.log``; VSS 4.86 mV, 0.69%):

.. code-block:: text

   Net              : VDD
   Total power      : 1.87e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 4.88e-03 V
   Percentage drop  : 0.70 %

Clock report of the own checks (``make clock-report``, SS):

.. code-block:: text

   clock          sinks    min ps   mean ps    max ps  skew ps    ports spread ps
   clk       SS   11751     234.9     245.8     255.0     20.1      463       5.0
     port registers of clk within 5.0 ps of their mean, limit 34.7 ps
   ring_clk  SS     193     116.7     117.7     118.6      1.9      116       1.0
     port registers of ring_clk within 1.0 ps of their mean, limit 250.0 ps

At FF, ``clk`` spans 132.8 to 149.8 ps (skew 17.0 ps, port registers within
6.4 ps). The sign-off ``clocks`` check read a clock slew of 40.6 ps at TT
(limit 60) and a port skew of 4.6 ps at SS (limit 34.7).

DRC and LVS (``report.json``):

.. code-block:: text

   drc  pass deck: ran 258 rules
        note: the deck ran on 59 of the die's 294 windows; --seed draws others
        note: 158668 markers lie in 20 rules that stock blocks break too, and are not judged
   lvs  pass ports: 0 of 521 ports lack their label on their pin
        pass shorts: 0 shorts
        pass opens: 0 of 58407 nets open
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to
              the cells' pins, and no device was extracted

The layout picture ``runs/layout.png`` was drawn by that build.

Not checked
-----------

The kit's DRC deck ran on 59 of the die's 294 windows, the sign-off
command's sample. The stock markers in the 20 rules that stock blocks break
too (M5.W.2 on the macros' stacks among them) were not judged. LVS traced
the metal to the cells' pins without device extraction, and the register
files are black boxes taken as their LEF pins. Macro timing, power and IR
rest on a typical-only model.
