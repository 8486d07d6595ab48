Runs
====

Each row is a flow run that decided something. Slack is at SS for setup and
at FF for hold, in ps, with 5% OCV and the specification's uncertainty.
Overflow is global routing's count of gcell edges over capacity. Area is the
standard-cell area without macros, fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow files
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router DRC
     - Cells
     - Area um^2
     - Record
   * - First placement
     - 6bf07fd
     - placement
     - -30.4
     - n/a
     - n/a
     - 0
     - n/a
     - not recorded
     - n/a
     - ``first_placement.rst``
   * - Placement at density 0.78
     - 98a9606
     - placement
     - +11.9
     - 0
     - +4.7 (ideal clock)
     - 0
     - n/a
     - not recorded
     - n/a
     - ``first_placement.rst``
   * - First route
     - d5d7981
     - global route
     - +17.9
     - 0
     - +3.4
     - 0
     - stopped: 3,566 macro pins off track
     - 52,144
     - 8,456
     - ``first_route.rst``
   * - Macros on the track step
     - eb8733e
     - detailed route
     - +7.1
     - 0
     - +10.6
     - 0
     - 5,296 (grid 4,502, notch pins 794)
     - 53,126
     - 8,533
     - ``first_route.rst``
   * - Grid and pin fixes
     - 28c30da
     - GDS, full sign-off
     - +15.3
     - 0
     - +9.4
     - 0
     - 0
     - 52,052
     - 8,424
     - ``first_signoff.rst``
   * - Grid for IR drop
     - 2ad521c
     - detailed route
     - +11.9
     - 0
     - +9.2
     - 0
     - 0
     - 52,847
     - 8,514
     - ``first_signoff.rst``
   * - Grid for the kit's deck
     - 7f9e66e
     - GDS, full sign-off: PASS
     - +20.9
     - 0
     - +8.4
     - 0
     - 0
     - 51,814
     - 8,431
     - ``first_signoff.rst``

   * - Change order as a stage, fixed outline
     - ea707ac
     - GDS
     - +12.4
     - 0
     - +8.8
     - 0
     - 0
     - 51,814
     - 8,431
     - ``closure.rst``
   * - Pins on the outline, scan ports timed
     - 479f166
     - GDS, full sign-off: lock miss
     - +18.9
     - 0
     - +6.9
     - 0
     - 0
     - 52,879
     - 8,512
     - ``closure.rst``
   * - Release build, empty build folder
     - aac9ebb
     - GDS, full sign-off: PASS
     - +18.9
     - 0
     - +6.9
     - 0
     - 0
     - 52,879
     - 8,512
     - ``closure.rst``, ``release.rst``
   * - Spares and revision code, first whole run
     - 3392bb1
     - GDS, full sign-off: record miss
     - +24.2
     - 0
     - +8.2
     - 0
     - 0
     - 52,898
     - 8,548
     - ``closure.rst``
   * - Release 1.1 figures recorded, empty build folder
     - aaacac8
     - GDS, full sign-off: PASS
     - +24.2
     - 0
     - +8.2
     - 0
     - 0
     - 52,898
     - 8,548
     - ``closure.rst``
   * - Metal-only trial change on that layout
     - e50cbf1
     - trial layout; logic, timing, routing, frozen: PASS
     - +24.2
     - 0
     - +8.2
     - 0
     - 0
     - 52,898
     - 8,548
     - ``eco_trial.rst``
   * - Release 1.1 build, empty build folder
     - 01f33f6
     - GDS, full sign-off: PASS
     - +24.2
     - 0
     - +8.2
     - 0
     - 0
     - 52,898
     - 8,548
     - ``closure.rst``, ``release_1_1.rst``
   * - Drop counter fix in metal only on the 1.1 layout, first patch (ten
       spares)
     - 42f1a1b and the fix
     - change order and finish, flow figures
     - +5.4
     - 0
     - +8.8
     - n/a
     - 0
     - 52,898
     - 8,548
     - ``release_1_1_2.rst``, design review R20 to R22
   * - Release 1.1.2 layout, six spares, full sign-off
     - 6de5e0a
     - GDS, full sign-off: PASS but the record check (before recording)
     - +11.9
     - 0
     - +8.2
     - n/a
     - 0
     - 52,898
     - 8,548
     - ``release_1_1_2.rst``
   * - Second metal-only trial change on that layout (0x013)
     - 6de5e0a
     - trial layout; logic, timing, routing, frozen, scan check and scan
       flush: PASS
     - +11.9
     - 0
     - +8.2
     - n/a
     - 0
     - 52,898
     - 8,548
     - ``eco_trial.rst``
   * - Release 1.1.2 build, empty build folder
     - 84a24f6
     - GDS, full sign-off: PASS
     - +11.9
     - 0
     - +8.2
     - n/a
     - 0
     - 52,898
     - 8,548
     - ``release_1_1_2.rst``
   * - Release 1.2, register-file clock gates alone, on all layers
     - e238c61, change stage with its last repair
     - GDS, power check: 84.0 mW
     - +16.2
     - 0
     - +8.3
     - n/a
     - 0
     - 53,197
     - 8,549
     - ``release_1_2.rst``
   * - Release 1.2, with the register clock gates
     - 19787fa
     - GDS, full sign-off: PASS but the record check (before recording);
       own checks: the floorplan check's gate reach failed (6.87 um)
     - +15.3
     - 0
     - +9.3
     - n/a
     - 0
     - 54,839
     - 8,697
     - ``release_1_2.rst``
   * - Release 1.2, gates placed beside their macros
     - fe61989
     - GDS, full sign-off: PASS but the record check (before recording);
       own checks: all passed
     - +23.6
     - 0
     - +7.2
     - n/a
     - 0
     - 53,672
     - 8,575
     - ``release_1_2.rst``
   * - Metal-only trial change on that layout (0x022)
     - fe61989
     - trial layout; logic, timing, routing, frozen, scan check and scan
       flush: PASS
     - +23.6
     - 0
     - +7.2
     - n/a
     - 0
     - 53,672
     - 8,575
     - ``eco_trial.rst``, *Functional change orders*
   * - Release 1.2 build, empty build folder
     - 682787b
     - GDS, full sign-off: PASS
     - +23.6
     - 0
     - +7.2
     - n/a
     - 0
     - 53,672
     - 8,575
     - ``release_1_2.rst``

   * - Release 1.2's layout timed at 625 ps (rebuilt from its commit)
     - 682787b
     - sign-off ``slack`` alone with release 1.3's constraints: 1,134 of
       25,427 endpoints miss
     - -45.8
     - -17,270
     - +7.2
     - n/a
     - 0
     - 53,672
     - 8,575
     - ``release_1_3.rst``
   * - Release 1.3 attempt: 1.2's RTL synthesized and laid out for 625 ps
     - 3bbce71 (its constraints, with 1.2's revision code)
     - GDS; sign-off ``slack`` and ``electrical``: PASS
     - +14.1
     - 0
     - +7.5
     - n/a
     - 0
     - 55,024
     - 8,773
     - ``release_1_3.rst``
   * - Release 1.3, recorded build
     - 3410fc7 (flow and RTL of 3bbce71)
     - GDS, full sign-off: PASS, the figures recorded; own checks: all
       passed
     - +17.0
     - 0
     - +7.1
     - n/a
     - 0
     - 54,540
     - 8,715
     - ``release_1_3.rst``
   * - Release 1.3 build, empty build folder
     - 3410fc7
     - GDS, full sign-off and release bars: PASS; own checks: all passed
     - +17.0
     - 0
     - +7.1
     - n/a
     - 0
     - 54,540
     - 8,715
     - ``release_1_3.rst``
   * - Six-lane derivative, first placement
     - d2e4642
     - placement
     - -0.7
     - -0.7
     - +5.5
     - 1
     - n/a
     - n/a
     - n/a
     - ``tpf6_1_0.rst``
   * - Six-lane derivative, first layout
     - d2e4642
     - GDS; sign-off of the layout and timing groups: all 19 passed
     - +17.9
     - 0
     - +8.3
     - 0
     - 0
     - 40,131
     - 6,501
     - ``tpf6_1_0.rst``
   * - Six-lane derivative, full sign-off of the first layout
     - 5c3844c
     - GDS, full sign-off: FAIL on mutants (76.7%) and record (no row yet)
     - +17.9
     - 0
     - +8.3
     - 0
     - 0
     - 40,131
     - 6,501
     - ``tpf6_1_0.rst``
   * - Six-lane derivative release 1.0, empty build folder
     - 53d3801
     - GDS, full sign-off: OPEN (mutants only), figures recorded; release bars: FAIL on mutants alone; own checks: all passed
     - +17.9
     - 0
     - +8.3
     - 0
     - 0
     - 40,131
     - 6,501
     - ``tpf6_1_0.rst``
   * - Integration trial, 12-lane parent with an 8.64 um channel
     - 3f6e1b1
     - global route of the parent: stopped at GRT-0116
     - n/a
     - n/a
     - n/a
     - 185
     - n/a
     - 2 blocks, no cells
     - n/a
     - ``integration_trial.rst``
   * - Integration trial, both levels' parents (17.28 um channel)
     - 3f6e1b1
     - detailed route and extraction of each parent; the parent's check and the wire delay at SS passed, three planted faults found
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 2 blocks, no cells
     - n/a
     - ``integration_trial.rst``
   * - Views of the integration trial, both levels, empty build folder
     - d103ad1
     - GDS, full sign-off: PASS at ``tpf``, OPEN at ``tpf6`` (mutants only); release bars: PASS at ``tpf``, FAIL at ``tpf6`` on mutants alone; own checks: all passed; the layouts and every view but the abstracts unchanged
     - +17.0 (``tpf``), +17.9 (``tpf6``)
     - 0
     - +7.1, +8.3
     - 0
     - 0
     - 54,540, 40,131
     - n/a
     - ``integration_trial.rst``
   * - ``tpf6`` 1.0.2, metal-only change of 1.0 (widened VDD strap, code 0x102), development build
     - 01273ec
     - change order on 1.0's routed database, built from 53d3801: 2 tie pins and 1 strap piece; GDS, full sign-off: OPEN at ``tpf6`` on mutants alone; own checks: all passed
     - +17.9
     - 0
     - +8.3
     - n/a
     - 0
     - 40,131
     - 6,501
     - ``tpf6_1_0_2.rst``
   * - ``tpf6`` 1.0.2, ten DRC draws of the development build
     - 6e62d2e
     - sign-off ``drc`` alone, default draw and seeds 1 to 9: 126 of 198 windows, 3 of the 6 with a changed shape, 0 judged markers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,131
     - n/a
     - ``tpf6_1_0_2.rst``
   * - ``tpf6`` floorplan on all layers with the grid step's strap rule
     - 37f0e50
     - floorplan (scratch build folder): the 0.060 um VDD piece widened to 0.96 um
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``tpf6_1_0_2.rst``
   * - Integration trial of ``tpf`` 1.3 and ``tpf6`` 1.0.2
     - 37f0e50
     - each parent routed and checked, every supply shape judged, four planted faults and the over-budget run failed as planted, ``check_placement`` recorded
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 2 blocks, no cells
     - n/a
     - ``integration_trial.rst``
   * - Release 1.0.2 of ``tpf6`` beside 1.3, empty build folder (a first pair at 37f0e50 failed the release faults on three floorplan faults' sandbox)
     - 8921e40
     - GDS, full sign-off: PASS at ``tpf``, OPEN at ``tpf6`` (mutants only); release bars: PASS at ``tpf``, FAIL at ``tpf6`` on mutants alone (faults 40 of 40); own checks: all passed; ``make compare-release`` passed
     - +17.0 (``tpf``), +17.9 (``tpf6``)
     - 0
     - +7.1, +8.3
     - 0
     - 0
     - 54,540, 40,131
     - n/a
     - ``tpf6_1_0_2.rst``
   * - Release 1.4 and ``tpf6`` 1.1 RTL (core holds the reset windows in a ring reset), first build, empty folder
     - 1ba90df
     - GDS, full sign-off with ``--record``: PASS at ``tpf`` (30 passed); own checks: ``check-scan-enable`` failed, 79 pins after 2 ns (2,109.1 ps, a 20-deep chain of repair buffers)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - not recorded
     - n/a
     - ``release_1_4.rst``
   * - ``scan_en`` tree rebuilt after the clock tree's repair, development build
     - 9569feb
     - GDS, full sign-off: PASS at ``tpf``; ``tpf6`` failed ``routing`` on one M4 spacing to the notch edge (0.042 um, wide-metal 0.072), mutants open; ``scan_en`` 287.4 ps and 254.0 ps
     - +18.7, +18.9
     - 0
     - +6.8, +8.5
     - 0
     - 0, 1
     - 56,474, not recorded
     - n/a
     - ``release_1_4.rst``
   * - Strips on M4 and M5 along the notch's edges, empty build folder with ``--record``
     - c10dbb3
     - GDS, full sign-off: PASS at ``tpf`` (30 passed), OPEN at ``tpf6`` (29 passed, mutants only); own checks: all passed; figures recorded in e5fabcd
     - +15.3 (``tpf``), +17.0 (``tpf6``)
     - 0
     - +4.9, +8.6
     - 0
     - 0
     - 56,838, 40,067
     - 8,885, 6,482
     - ``release_1_4.rst``
   * - Release 1.4 of ``tpf`` and 1.1 of ``tpf6``, empty build folder, ``make signoff`` then ``make release``
     - e5fabcd
     - GDS, full sign-off: PASS at ``tpf`` (31 passed), OPEN at ``tpf6`` (mutants only); release bars: PASS at ``tpf`` (faults 39 of 39), FAIL at ``tpf6`` on mutants alone (faults 43 of 43); own checks: all passed; final DEFs equal to c10dbb3's
     - +15.3 (``tpf``), +17.0 (``tpf6``)
     - 0
     - +4.9, +8.6
     - 0
     - 0
     - 56,838, 40,067
     - 8,885, 6,482
     - ``release_1_4.rst``
   * - ``tpf6`` 1.1, six more DRC draws of the release build
     - e5fabcd
     - sign-off ``drc`` alone, seeds 1 to 6: 117 of 198 windows with the sign-off draw, 0 judged markers; 1 of the 4 windows of the widened VDD piece
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,067
     - n/a
     - ``release_1_4.rst``

WNS and hold of the rows with a full sign-off are the sign-off command's, on
extracted parasitics. The other rows give the flow's own figures. The
sign-off run on the layout of 28c30da read +24.2 ps of setup and +7.0 ps of
hold. For release 1.0, ``runs/signoff.csv`` held the main figures written by
``signoff run --record`` on the layout of 479f166 (configuration of
6523e29), which the release build met within 2%. For release 1.1 it holds
the figures recorded on the build of aaacac8 (commit 8cb6037), which the
release build of 01f33f6 met. For release 1.1.2 it holds the figures
recorded at c561113 on a build of the release's files (commit 60c7b94),
which the release builds of e3af0fc and 84a24f6 met. For release 1.2 it
holds the figures recorded by the release build's own ``make signoff``
(``SIGNOFF_FLAGS=--record``), which its ``make release`` met. The first
1.2 row gives the flow's figures, the others the sign-off command's. For
release 1.3 it holds the figures recorded on the development build of the
release tree, committed in 3410fc7, which the release build of that commit
met.
For the six-lane derivative's release 1.0 it holds the ``tpf6`` figures
recorded by the release build's own ``make signoff``
(``SIGNOFF_FLAGS=--record``), which its ``make release`` met.
For the derivative's release 1.0.2 it keeps the ``tpf6`` figures recorded
for 1.0. The 1.0.2 sign-off runs met them: every figure is 1.0's but the
synthesized cell count, 32,201 against 32,149, within the 2% of the check.
For release 1.4 and the derivative's release 1.1 it holds the figures of
both levels recorded by ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder at c10dbb3, whose tree e5fabcd repeats with the record
and the pictures.
