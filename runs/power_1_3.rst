Power of release 1.3
====================

Where the power of release 1.3 goes, by cause, beside release 1.2's
(*Power of release 1.2* run record; *Mineral-TPF specification*, Power).
The figures are those of the sign-off run that recorded the figures of
release 1.3 (``make signoff SIGNOFF_FLAGS=--record`` on the development
build, ``build/signoff/tpf``; *Release 1.3* run record), whose final DEF is
sha256 1606ea2143188c27...; the port duty and the tables were made on that
build with::

   make power-report POWER_RUN=build/signoff/tpf   # make port-duty, then scripts/power_by_cause.py

``runs/power_1_3/summary.txt`` is the report's text as
``scripts/power_by_cause.py`` wrote it, with the table by cause against
``runs/power_1_2/summary.txt`` at its end.

Figures of the power check
--------------------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 1142 s
   total            85.21 mW on the run test=workload, mode func, corner TT
   period/clk       the workload test=workload runs clk at 0.626 ns, and the mode func signs it off at 0.625 ns
   goal power_mw    85.206 (at most 95)

========================== =========== ===========
Figure                     1.2         1.3
========================== =========== ===========
power_mw                   78.474      85.206
internal_power_mw          55.605      61.746
switching_power_mw         5.110       5.653
leakage_power_mw           2.559       2.608
clock_power_mw             4.216       4.475
sequential_power_mw        8.594       9.540
combinational_power_mw     3.129       3.769
macro_power_mw             62.535      67.422
workload_energy_nj         3,580.9     3,507.1
========================== =========== ===========

The workload is the same run of 65,751 core cycles in both, 45,631.9 ns at
the bench's 0.694 ns for 1.2 and 41,160.8 ns at its 0.626 ns for 1.3, so
every switching figure scales with the clock by 1.109 if nothing else
changes. The energy of the run falls by 2%, since the fixed allowance and
the leakage act for a shorter time.

Power by cause
--------------

========================================================= ======== ======== =========
Cause, mW                                                 1.2      1.3      Change
========================================================= ======== ======== =========
register-file clock pins                                  44.772   49.635   +4.863
of which in cycles without an access                      0.000    0.000    0
register-file allowance                                   15.200   15.200   0
register-file leakage, other pins, output switching       2.563    2.587    +0.024
registers                                                 8.594    9.540    +0.946
of which behind clock gates                               7.261    8.070    +0.809
of which ungated, holding by a multiplexer                0.148    0.160    +0.012
of which ungated, loading at each edge                    1.135    1.260    +0.125
clock tree and clock gates                                4.216    4.475    +0.259
combinational cells                                       3.129    3.769    +0.640
all                                                       78.474   85.206   +6.732
========================================================= ======== ======== =========

What the faster clock cost:

* The register files' clock pins draw 4.863 mW more, the clock ratio's
  1.109 on the same accesses (banks 44.0 mW, cell buffers 3.8 mW, result
  table 1.9 mW); no pin toggles in a cycle without an access.
* Registers and the clock tree rise by 0.946 and 0.259 mW, close to the
  ratio alone: the gates and the registers behind them are release 1.2's,
  and 414 tree buffers on ``clk`` draw 4.255 mW.
* Combinational cells rise by 0.640 mW, 0.30 mW more than the ratio gives:
  the logic was mapped and repaired for 625 ps, with 6,607 hold buffers
  (0.648 mW) and 9,638 SLVT cells, which leak 0.0953 mW, 0.0859 mW more
  than the same cells in LVT would.

The allowance (15.2 mW) and the register files' own leakage are fixed by
the macro and its model, and the clock pins follow the accesses and the
clock, so 67.4 mW of the 85.2 mW lies in the register files whatever the
logic does. The budget of 95 mW leaves 9.8 mW.
