Power of release 1.2
====================

Where the power of release 1.2 goes, by cause, beside release 1.1.2's
(*Power of release 1.1.2* run record; *Mineral-TPF specification*,
Power). The figures are those of the sign-off run
of the release build (*Release 1.2* run record, ``build/signoff/tpf``),
whose final DEF is sha256 15a45dbb13376505...; the port duty and the
tables were made on that build with::

   make power-report POWER_RUN=build/signoff/tpf   # make port-duty, then scripts/power_by_cause.py

``runs/power_1_2/summary.txt`` is the report's text as
``scripts/power_by_cause.py`` wrote it, with the table by cause against
``runs/power_1_1_2/summary.txt`` at its end.

Figures of the power check
--------------------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 554 s
   total            78.47 mW on the run test=workload, mode func, corner TT
   goal power_mw    78.474 (at most 95)

========================== =========== ===========
Figure                     1.1.2       1.2
========================== =========== ===========
power_mw                   187.333     78.474
internal_power_mw          162.863     55.605
switching_power_mw         6.700       5.110
leakage_power_mw           2.570       2.559
clock_power_mw             6.088       4.216
sequential_power_mw        12.894      8.594
combinational_power_mw     3.290       3.129
macro_power_mw             165.062     62.535
workload_energy_nj         8,548.4     3,580.9
========================== =========== ===========

The workload is the same run in both (45,631.9 ns). The instance table
adds up to the run's internal, switching and leakage figures, and with the
limits' 0.8 mW for each of the 19 register files to its total, as
``scripts/power_by_cause.py`` checks before it writes a table.

Power by cause
--------------

========================================================= ======== ======== =========
Cause, mW                                                 1.1.2    1.2      Change
========================================================= ======== ======== =========
register-file clock pins                                  147.291  44.772   -102.519
of which in cycles without an access                      102.520  0.000    -102.520
register-file allowance                                   15.200   15.200   0
register-file leakage, other pins, output switching       2.572    2.563    -0.009
registers                                                 12.894   8.594    -4.300
of which behind clock gates                               7.127    7.261    +0.134
of which ungated, holding by a multiplexer                1.301    0.148    -1.153
of which ungated, loading at each edge                    4.415    1.135    -3.280
clock tree and clock gates                                6.088    4.216    -1.872
combinational cells                                       3.290    3.129    -0.161
all                                                       187.333  78.474   -108.859
========================================================= ======== ======== =========

What each change recovered:

* The register files' read and write clock gates took away every edge of a
  cycle without an access: 102.5 mW. The clock pins now toggle at the
  ports' duty in the run's own activity, so their 44.8 mW is the accesses'
  (banks 39.7 mW, cell buffers 3.4 mW, result table 1.7 mW).
* The 36 gates on registers moved 2,454 of them behind a gate. The
  registers that held by a multiplexer fell from 739 to 74 and from
  1.301 to 0.148 mW, those that loaded at each edge from 2,386 to 598 and
  from 4.415 to 1.135 mW; the 11,042 registers behind gates draw 7.261 mW,
  0.134 mW more than the 8,588 of before.
* The clock tree draws 1.872 mW less, since the nets behind the new gates
  switch only when their gate opens: 438 tree buffers draw 4.026 mW and
  the 152 gates 0.169 mW, against 411 buffers at 6.001 mW and 78 gates at
  0.065 mW.
* Combinational cells draw 0.161 mW less, most of it in the fit (0.252
  against 0.417 mW), whose pipeline data now hold between events.

Port duty
---------

``make port-duty`` counted the same accesses as for release 1.1.2, since
the workload and the function are unchanged: banks 28,800 reads (43.8%)
and 27,274 to 27,466 writes (41.5 to 41.8%), cell buffers 6,400 and 3,200
(9.7% and 4.9%), result table 15,516 and 12,800 (23.6% and 19.5%), over
65,752 edges. The clock-pin power in cycles without an access is now 0 on
every register file: the script takes it as the pin's toggles in the run
beyond twice the clock rate times the port's duty, which for an ungated pin
is the idle share of its power as before.

Other figures
-------------

Leakage of the logic cells at TT: 49,119 LVT cells 0.067 mW and 4,553 SLVT
cells 0.043 mW, which would leak 0.039 mW less in LVT. Flow-inserted
buffers: 6,253 hold buffers draw 0.512 mW (5,369 and 0.560 mW in 1.1.2),
1,758 repair buffers 0.249 mW.

The 672 registers left ungated on ``clk`` (74 holding, 598 loading at each
edge) are listed by group and reason in the specification's Clock gates
section; they draw 1.283 mW together.

Checks on the tables
--------------------

The comparison with an earlier run reads that run's summary: its cause
lines where it has them, or the tables of the summary that the script
wrote before it had them. Given a summary without the register-file
table's last line, the report stopped with ``FAIL power_by_cause:
/tmp/bad_summary.txt: neither cause lines nor the tables that give them``,
and given one without the ``power_mw`` line with ``no figure power_mw``.
The checks of release 1.1.2's record on the instance table and the port
count still apply.

What was not done
-----------------

Leakage is at TT only, the corner of the power check, and the figure
leaves out glitches, since the activity comes from a run without cell
delays. The register file's power is its Liberty model's and the limits'
allowance, an estimate.
