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

Release 1.1
-----------

Release 1.1 adds 552 spare cells with their 552 tie cells after the
timing-driven global placement, and 24 revision-code tie cells in the
ring. Nothing else of the flow changed. The build from an empty folder at
commit aaacac8 took 20 minutes with ``make signoff`` and recorded its figures, and the release build at commit
01f33f6 gave the same final DEF byte for byte (*Release 1.1* run record).

================================= ================= =================
Figure (sign-off)                 1.0 (aac9ebb)     1.1 (01f33f6)
================================= ================= =================
Setup slack, SS, functional       +18.9 ps          +24.2 ps
Hold slack, FF, both modes        +6.9 ps           +8.2 ps
Hold into the bank macros, FF     +6.9 ps           +10.0 ps
Setup slack, SS, shift            +526.8 ps         +526.6 ps
Placed cells                      52,879            52,898
Cell area                         8,512 um^2        8,548 um^2
Synthesized cells                 42,663            42,491
Exceptions, excepted endpoints    26, 1,534         26, 1,574
Wire length                       304,066 um        296,089 um
Power, workload at TT             187.4 mW          187.3 mW
Static IR drop, VDD               0.70%             0.71%
================================= ================= =================

The placed cells hardly moved: the 1,104 spare and tie cells stand beside
1,085 fewer cells of the design, 172 of them from synthesis and the rest
from the repairs. The 40 more excepted endpoints are all in shift mode:
``make exception-report`` counts 533 endpoints under the input ports'
maximum delay and as many under their hold exception, against 513 in 1.0,
the 20 more being ten A1 and ten A2 gate pins. Their cause was traced
later, on the same layout: they are the inputs of the ten AO331 capture
gates of the ring segment whose third input is a revision bit tied low.
The tie's constant disables every timing arc out of the inputs that
``ring_in_capture`` drives, so a path from that port ends there with no
check, and OpenSTA counts the pin as an endpoint (``report_checks -to
_053101_/A1`` gives an internal path endpoint under the exception's 10 ns
bound). With ``set_case_analysis 1`` on the ten tied inputs the count falls
to 513, all D pins. The specification's Constraints section states why they
belong under the exception, and their count follows the code.

Hold margin at the bank macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.0 the worst hold paths at FF ran from a lane's forward registers
through three cells of the accumulate adder into its bank macro's write
data, at +6.9 ps. The margin there is set by three figures. The macro's
typical-only model carries a 10% derate, so it asks for 55 ps of hold,
and the 8 ps of hold uncertainty come on top. Its write clock hangs on the
register tree's leaves, while the forward registers sit behind the lane's
accumulate clock gate, so the macro is clocked about 20 ps after them at
FF (140.3 against 119.4 ps on the path below). The adder's shortest path
from the forward register to a write-data bit is about 71 ps with the
flop's clock to output, which leaves it a few picoseconds short of the
requirement. The repair on the global routes pads such paths to 10 ps,
and the change-order stage to 8 ps, both in the flow's own extraction,
which read the worst hold path 1.3 ps (1.0) and 0.6 ps (1.1) more
optimistic than sign-off. In 1.0
the worst path stood just above the change-order stage's margin in the
flow's view, so it got no buffer and signed off at +6.9 ps. In 1.1 the
same path fell under the margin after placement moved, got one hold
buffer, and signs off at +10.0 ps. Hold is therefore where the repair
margins put it, and the block-level worst is now a flop-to-flop path at
+8.2 ps, above 1.0's figure.

Worst hold path into a bank macro at FF, from OpenSTA on the sign-off
parasitics with the functional constraints (worst slack of the run 8.2010
ps, as sign-off's):

.. code-block:: text

   Startpoint: gen_lane[4].u_lane.forward2_time[29]$_DFF_P_
   Endpoint: gen_lane[4].u_lane.u_bank.u_macro
      119.4031 ^ gen_lane[4].u_lane.forward2_time[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      151.4610 ^ gen_lane[4].u_lane.forward2_time[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      168.9342 ^ _049741_/Y (OA222x2_ASAP7_75t_L)
      177.7906 v _049743_/SN (FAx1_ASAP7_75t_SL)
      190.3021 v _049744_/Y (AND2x2_ASAP7_75t_L)
      207.2296 v hold9896/Y (BUFx4_ASAP7_75t_L)
      207.8291 v gen_lane[4].u_lane.u_bank.u_macro/wdata_in[48] (fakeregfile_64x64)
      140.3092 ^ gen_lane[4].u_lane.u_bank.u_macro/wclk (fakeregfile_64x64)
        8.0000  148.3092   clock uncertainty
       -5.4336  142.8756   clock reconvergence pessimism
       55.0000  197.8756   library hold time
                  9.9536   slack (MET)

Report excerpts of 1.1
~~~~~~~~~~~~~~~~~~~~~~

Worst setup path at SS, functional mode (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: gen_lane[1].u_lane.stage2_match1$_DFF_P_
   Endpoint: gen_lane[1].u_lane.u_bank.u_macro
      ...
                                           0.8195   data arrival time
                                -0.0200    0.8820   clock uncertainty
                                 0.0167    0.8987   clock reconvergence pessimism
                                -0.0550    0.8437   library setup time
                                           0.8437   data required time
                                           0.0242   slack (MET)

Worst hold path at FF, both modes (``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: u_reduce.u_divider.step_tag[1][40]$_DFF_P_
   Endpoint: u_sequencer.sweep_address[0]$_DFFE_PP_
      ...
                                           0.1612   data arrival time
                                 0.0080    0.1508   clock uncertainty
                                -0.0054    0.1454   clock reconvergence pessimism
                                 0.0077    0.1530   library hold time
                                           0.1530   data required time
                                           0.0082   slack (MET)

Static IR drop (``ir/VDD.log``; VSS 4.86 mV, 0.69%):

.. code-block:: text

   Total power      : 1.87e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 4.98e-03 V
   Percentage drop  : 0.71 %

Clocks (``report.json``, ``clocks``): clock skew 15.8 ps, port registers
within 6.9 ps of the mean arrival at SS (limit 34.7 ps), clock slew 38.1 ps
at TT (limit 60 ps). The own clock report read ``clk`` from 233.0 to 254.6
ps at SS.

DRC and LVS (``report.json``):

.. code-block:: text

   drc  pass deck: ran 258 rules
        note: the deck ran on 59 of the die's 294 windows; --seed draws others
        note: 160741 markers lie in 19 rules that stock blocks break too, and are not judged
   lvs  pass ports: 0 of 521 ports lack their label on their pin
        pass shorts: 0 shorts
        pass opens: 0 of 57867 nets open

Further draws of the DRC windows are in the *DRC windows* run record.

Release 1.1.2
-------------

Release 1.1.2 changes the 1.1 layout in metal only, so nothing was repaired
and nothing could be: the change-order stage skips its repair, and the
patch's timing is what its spare gates and wires give. The patch took the
block's worst setup slack from +24.2 to +11.9 ps, on the drop counter's
bit 1, and left hold at +8.2 ps. The cause, the tooling's estimate against
sign-off and the variant that was tried and dropped are in the *Release
1.1.2* run record.
