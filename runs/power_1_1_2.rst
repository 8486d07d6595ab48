Power of release 1.1.2
======================

Where the power of release 1.1.2 goes, by cause (*Mineral-TPF
specification*, Power). Nothing of the release changed for this record:
the layout is the release build's (final DEF sha256 2b2bff5d..., built from
commit 84a24f6), and the runs below only read it.

Runs
----

.. code-block:: text

   signoff run signoff/tpf.toml --only power -j 8 --out OUT   # 219 s, tree at 62be389
   make port-duty                                            # the workload with a counter per register file
   make power-report                                         # scripts/power_by_cause.py on OUT and the port duty

The power run used its own output folder, copied afterwards to
``build/signoff/power``, where ``make power-report`` reads it. Its
figures and its instance table are identical to those of the release run
(``make release``) on the same build. ``runs/power_1_1_2/summary.txt`` is
the report's text as ``scripts/power_by_cause.py`` wrote it.

Report lines
------------

The sign-off run printed::

   PASS  power        4 of 4 items passed, 219 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=187.33

Its items in ``report.json``::

   annotated        100 % (at least 95), of 207125 pins
   total            187.3 mW on the run test=workload, mode func, corner TT
   period/clk       the workload test=workload runs clk at 0.694 ns, and the mode func signs it off at 0.6944 ns
   period/ring_clk  the workload test=workload runs ring_clk at 5 ns, and the mode func signs it off at 5 ns

Every figure that the power check gives:

========================== ===========
Figure                     Value
========================== ===========
power_mw                   187.333
internal_power_mw          162.863
switching_power_mw         6.700
leakage_power_mw           2.570
clock_power_mw             6.088
sequential_power_mw        12.894
combinational_power_mw     3.290
macro_power_mw             165.062
pad_power_mw               0.000
workload_ns                45,631.888
workload_energy_nj         8,548.4
========================== ===========

The instance table (``power/instances.tsv``, 110,380 rows, fill and decap
cells included at 0) sums to 162.863 mW internal, 6.700 mW switching and
2.570 mW leakage, the run's own figures, and 172.133 mW in all. The run's
total is 15.200 mW higher: the limits add 0.8 mW to each of the 19 register
files (``macro_mw`` in the locked limits, the specification's estimated
SRAM load), and no instance row carries it. With it, the macro group is
149.862 + 15.200 = 165.062 mW. The clock, sequential and combinational
instances, as the run's own listing (``power/clocks.log``) groups them,
sum to the run's clock, sequential and combinational figures within
0.01 mW; ``scripts/power_by_cause.py`` stops if any of these does not add
up.

Register files by kind
----------------------

Clock pins: each register file's ``rclk`` and ``wclk`` toggle 2.88184e9
times a second in the run's activity, and the model charges 1.345 pJ for
each rise and each fall (the kit's Liberty of ``fakeregfile_64x64``), so
each draws 7.752 mW at its clock pins. Other pins: the rest of the
instance's internal power (enables, addresses, data, masks). Switching: of
the read data nets that it drives.

=================== ===== =========== ========== ========== ======== ========= =========
Kind                Count Clock pins  Other pins Switching  Leakage  Allowance Total
=================== ===== =========== ========== ========== ======== ========= =========
accumulator banks   12    93.026      0.015      0.066      1.547    9.600     104.254
cell buffers        6     46.513      0.001      0.030      0.773    4.800     52.117
result table        1     7.752       0.000      0.009      0.129    0.800     8.691
all                 19    147.291     0.017      0.106      2.449    15.200    165.062
=================== ===== =========== ========== ========== ======== ========= =========

All figures in mW.

Port duty of the workload
-------------------------

``make port-duty`` runs the workload on the RTL with
``tb/tpf_tb_port_duty.sv`` bound into every ``tpf_sram_64x64`` and counts,
at each rising edge of ``clk``, whether the read and the write enable are
high. The run passed (``BENCH PASS``) and counted 65,752 edges. In the
first three edges, before the power-up reset has acted, the enables are
unknown and count as low. The duty of the enable pins in the sign-off run's
own activity (final netlist) agrees with these counts to the fourth digit
on every register file (``port_duty.csv`` of ``make power-report``).

================================================ ====== ====== ====== ====== ====== ==========
Register file                                    Reads  Writes Both   Read   Write  Idle clock
                                                                      duty   duty   pins, mW
================================================ ====== ====== ====== ====== ====== ==========
``gen_lane[0].u_lane.u_bank``                    28,800 27,293 20,106 43.8%  41.5%  4.445
``gen_lane[1].u_lane.u_bank``                    28,800 27,357 20,191 43.8%  41.6%  4.442
``gen_lane[2].u_lane.u_bank``                    28,800 27,274 20,104 43.8%  41.5%  4.447
``gen_lane[3].u_lane.u_bank``                    28,800 27,274 20,113 43.8%  41.5%  4.447
``gen_lane[4].u_lane.u_bank``                    28,800 27,353 20,190 43.8%  41.6%  4.442
``gen_lane[5].u_lane.u_bank``                    28,800 27,280 20,107 43.8%  41.5%  4.446
``gen_lane[6].u_lane.u_bank``                    28,800 27,374 20,235 43.8%  41.6%  4.441
``gen_lane[7].u_lane.u_bank``                    28,800 27,318 20,145 43.8%  41.5%  4.444
``gen_lane[8].u_lane.u_bank``                    28,800 27,348 20,154 43.8%  41.6%  4.442
``gen_lane[9].u_lane.u_bank``                    28,800 27,466 20,308 43.8%  41.8%  4.435
``gen_lane[10].u_lane.u_bank``                   28,800 27,286 20,111 43.8%  41.5%  4.446
``gen_lane[11].u_lane.u_bank``                   28,800 27,348 20,195 43.8%  41.6%  4.442
``gen_cell_buffer[0..5].u_cell_buffer.u_sram``   6,400  3,200  0      9.7%   4.9%   7.186 each
``u_fit.u_result_table``                         15,516 12,800 6,300  23.6%  19.5%  6.083
================================================ ====== ====== ====== ====== ====== ==========

The six cell buffers give the same counts. The last column is the
clock-pin power of each port in the edges without its access, half of the
register file's 7.752 mW for each port times its idle share: 53.32 mW for
the accumulator banks, 43.12 mW for the cell buffers and 6.08 mW for the
result table, 102.52 mW in all of the 147.29 mW at the clock pins.

Clock tree
----------

============ ================ ====== ========= ========= ======= =======
Domain       Cells            Count  Internal  Switching Leakage Total
============ ================ ====== ========= ========= ======= =======
``clk``      tree buffers     411    1.945     4.054     0.002   6.001
``ring_clk`` tree buffers     6      0.007     0.014     0.000   0.021
``clk``      clock gates      78     0.054     0.011     0.000   0.065
all                           495                                6.088
============ ================ ====== ========= ========= ======= =======

The tree drives the 38 register-file clock pins and 11,906 flops; the 54
spare flops have their clock tied low.

Registers by unit
-----------------

A register's clock is traced back through buffers and inverters to a clock
gate or a clock port. An ungated register holds by a multiplexer where its
own output returns to its D input within four cells, and loads at each edge
otherwise.

=================== ============================= ===== ======== ========= ======= =====
Unit                Clock                         Count Internal Switching Leakage Total
=================== ============================= ===== ======== ========= ======= =====
lanes               behind a clock gate           4,236 4.230    0.494     0.012   4.736
lanes               ``clk``, loads each edge      864   1.631    0.032     0.003   1.667
reduce              behind a clock gate           2,048 1.808    0.194     0.006   2.008
reduce              ``clk``, holds by a mux       10    0.019    0.000     0.000   0.019
reduce              ``clk``, loads each edge      10    0.017    0.000     0.000   0.018
sequencer           ``clk``, holds by a mux       114   0.213    0.006     0.000   0.219
sequencer           ``clk``, loads each edge      11    0.020    0.000     0.000   0.021
fit                 behind a clock gate           2,304 0.318    0.058     0.007   0.383
fit                 ``clk``, holds by a mux       397   0.675    0.002     0.001   0.678
fit                 ``clk``, loads each edge      1,420 2.502    0.035     0.004   2.541
output              ``clk``, holds by a mux       141   0.245    0.000     0.000   0.246
output              ``clk``, loads each edge      74    0.155    0.001     0.002   0.157
ring                ``clk``, holds by a mux       77    0.139    0.000     0.000   0.140
ring                ``clk``, loads each edge      5     0.009    0.000     0.000   0.009
ring                ``ring_clk``, holds by a mux  186   0.047    0.000     0.000   0.047
ring                ``ring_clk``, loads each edge 5     0.002    0.000     0.000   0.002
reset synchronizers ``clk``, loads each edge      2     0.004    0.000     0.000   0.004
reset synchronizers ``ring_clk``, loads each edge 2     0.001    0.000     0.000   0.001
spare cells         clock tied off                54    0.000    0.000     0.000   0.000
=================== ============================= ===== ======== ========= ======= =====

On ``clk``, 739 ungated registers that hold by a multiplexer draw 1.301 mW
and 2,386 that load at each edge 4.415 mW; the 8,588 registers behind clock
gates draw 7.127 mW.

Combinational cells by unit
---------------------------

Each combinational cell is given the unit of the nearest register, register
file or clock gate whose input it reaches, searched backward from those
inputs; cells that reach none take the unit of the nearest register that
feeds them. Every cell found a unit. The unit of a cell that feeds a
register file is the register file's, so the lanes' write paths into the
cell buffers count under the cell buffers.

==================== ====== ======== ========= ======= =======
Unit                 Cells  Internal Switching Leakage Total
==================== ====== ======== ========= ======= =======
lanes                20,288 1.013    1.079     0.052   2.145
reduce               4,978  0.241    0.272     0.008   0.521
fit                  10,641 0.178    0.222     0.017   0.417
cell buffers         1,539  0.067    0.096     0.002   0.164
sequencer            408    0.010    0.010     0.001   0.020
ring                 690    0.002    0.007     0.001   0.010
output               670    0.004    0.003     0.001   0.007
output ports         179    0.002    0.004     0.000   0.006
spare cells          1,044  0.000    0.000     0.001   0.001
reset synchronizers  6      0.000    0.000     0.000   0.000
==================== ====== ======== ========= ======= =======

Among them, by the flow's instance names: 5,369 hold buffers draw
0.560 mW, 1,870 repair buffers 0.289 mW, 427 input buffers 0.022 mW, 90
output buffers 0.003 mW and 194 resizer copies 0.014 mW.

Leakage by threshold flavour
----------------------------

Logic cells (fill and decap apart): 48,047 LVT cells leak 0.0699 mW and
4,851 SLVT cells 0.0508 mW at TT. The same SLVT cells in LVT would leak
0.0457 mW less, by the ratio of the kit's TT Liberty leakage of the two
flavours of each cell. The 19 register files leak 2.449 mW.

Checks on the tables
--------------------

``scripts/power_by_cause.py`` stops with FAIL when the instance table does
not add up to the run's figures or a register file has no port count. On
an instance table without the row of one accumulator bank it stopped with
``FAIL power_by_cause: the table's internal power 155.110 mW is not the
run's 162.863 mW``, and on a port-duty log without that bank's line with
``port counts of 18 register files, expected 19``. ``make port-duty`` with
no clock period given to the bench (``PROBE_PERIOD=``) failed with ``FAIL
port_duty: exit 0, 19 register files counted``, since the run ended with
``BENCH FAIL no clock period`` and not with ``BENCH PASS``.

What was not done
-----------------

The power of the avoidable consumers is taken from these figures, not from
a changed design: no clock gate was added and no run was made with one. The
split of a register's internal power between its clock pin and its data
was not made. Leakage is at TT only, the corner of the power check.
