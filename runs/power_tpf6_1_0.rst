Power of the six-lane derivative
================================

Where the power of the six-lane derivative's release 1.0 goes, by cause,
beside release 1.3 of the 12-lane block (*Power of release 1.3* run
record; *Mineral-TPF specification*, Six-lane derivative, Power budget).
The figures are those of the derivative's sign-off run of its release
build (``make signoff``, ``build/signoff/tpf6``; *Six-lane derivative,
release 1.0* run record), whose final DEF is sha256 b46e1a9145fda14b...;
the port duty and the tables were made on that build with::

   make power-report LEVEL=tpf6 POWER_RUN=build/signoff/tpf6

``runs/power_tpf6_1_0/summary.txt`` is the report's text as
``scripts/power_by_cause.py`` wrote it, with the table by cause against
``runs/power_1_3/summary.txt`` at its end.

Figures of the power check
--------------------------

.. code-block:: text

   PASS  power        4 of 4 items passed
   total            46.69 mW on the run test=workload, mode func, corner TT
   period/clk       the workload test=workload runs clk at 0.626 ns, and the mode func signs it off at 0.625 ns
   goal power_mw    46.689 (at most 55)

========================== =========== ===========
Figure                     1.3         ``tpf6`` 1.0
========================== =========== ===========
power_mw                   85.206      46.689
internal_power_mw          61.746      33.681
switching_power_mw         5.653       3.612
leakage_power_mw           2.608       1.395
clock_power_mw             4.475       3.048
sequential_power_mw        9.540       6.184
combinational_power_mw     3.769       2.336
macro_power_mw             67.422      35.122
workload_energy_nj         3,507.1     1,921.8
========================== =========== ===========

The workload is the same run of 65,751 core cycles at the bench's
0.626 ns in both, 41,160.8 ns, with 100 full events of 32 cells on every
lane.

Power by cause
--------------

========================================================= ======== ======== =========
Cause, mW                                                 1.3      ``tpf6`` Change
========================================================= ======== ======== =========
register-file clock pins                                  49.635   25.771   -23.864
of which in cycles without an access                      0.000    0.000    0
register-file allowance                                   15.200   8.000    -7.200
register-file leakage, other pins, output switching       2.587    1.350    -1.237
registers                                                 9.540    6.184    -3.356
of which behind clock gates                               8.070    5.224    -2.846
of which ungated, holding by a multiplexer                0.160    0.162    +0.002
of which ungated, loading at every edge                   1.260    0.748    -0.512
clock tree and clock gates                                4.475    3.048    -1.427
combinational cells                                       3.769    2.336    -1.433
all                                                       85.206   46.689   -38.517
========================================================= ======== ======== =========

The register files are 10 of 19, and each bank, cell buffer and the result
table sees the 12-lane block's port duty on the workload (banks 43.8% read
and about 41.8% written, cell buffers 9.7% and 4.9%, result table 23.2%
and 19.5%), so their clock pins and allowance fall with their count. The
registers fall by 35%, less than the lanes' half, since the fit, the
divider and the sequencer are the 12-lane block's. The estimate of about
48 mW behind the budget of 55 mW (*Mineral-TPF specification*, Six-lane
derivative) scaled the logic by the synthesized cells; the run is 1.3 mW
under it.

Not counted: glitches, since the activity comes from a run without cell
delays, and the register file's own power beyond its Liberty and the
limits' 0.8 mW, so the figures are estimates.
