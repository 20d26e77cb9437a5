=====================================================
r03: sign-off from a clean checkout, RTL freeze
=====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit 5725412 with an empty build folder: synthesis, the flow to the merged
GDS, the project's own checks, then the whole sign-off run (about 18
minutes). It wrote ``runs/signoff.csv``. The RTL is that of commit 48be777,
frozen since (see below).

Verdict: ``SIGNOFF FAIL lre (not signed off): 25 passed; failed: structure,
crossings; open: sdc``. Both failures were checks that ran for the first
time, since in r02 the netlist could not be read. Commit 34f5877 lists the
crossing schemes, the lockup latches and the fixed tkeep bits, and
``signoff run --only structure,crossings`` on the same layout then passed
both (7 of 7 and 17 of 17 items). The sdc row is the open limit item in
``signoff/pending``.

.. list-table:: Own checks (``make signoff`` steps)
   :header-rows: 1

   * - step
     - result
   * - gds, final-picture, clock-reports
     - pass
   * - check-floorplan (with its bad case)
     - pass, starting utilization 53.5%, placed 55.0%
   * - occ-sim, scan-sim, xreset-sim
     - pass
   * - check-clock-tree, SS
     - clk_core 306.7 ps insertion, 39.5 ps skew; clk_net 156.5 ps, 9.8 ps
   * - check-clock-tree, FF
     - clk_core 200.9 ps, 24.2 ps; clk_net 101.1 ps, 6.7 ps
   * - check-cells
     - SLVT 2.6% of 60,542 cells, utilization 58.2%

.. list-table:: Sign-off figures (worst slack per mode and corner, ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +12.1
     - +220.2
     - +31.9
     - +10.1
   * - shift
     - +587.5
     - +744.7
     - +31.9
     - +5.9
   * - capture
     - +12.1
     - +220.2
     - +31.9
     - +10.1

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - r03
   * - placed cells
     - 60,542 (synthesis 44,059)
   * - die, core
     - 222.75 x 148.50 um (33,078.375 um2), 214.11 x 139.86 um
   * - static IR drop
     - VDD 0.970%, VSS 0.992% (goal 1.5%)
   * - DRC
     - 0 judged markers (69 of 345 windows drawn), 0 router violations
   * - power at the workload
     - 71.6 mW, 40.2 of it the SRAMs' own figures
   * - coverage
     - 99.5% lines, 99.0% branches
   * - mutants
     - 26 of 30 caught (86.7%), control 100%
   * - signal wire
     - 527,562 um, M2 to M7, none above

RTL freeze
==========

The RTL is frozen at commit 48be777. The outline was fixed from that
netlist at commit 2e1f3bf (die 222.75 x 148.50 um, 33,078.375 um2), and CI
runs coverage and mutants with the bench from commit ea3b2c2 on. A later RTL
change needs a reason from a report, a review finding or a failing test.

Next
====

- Done as r04: the whole sign-off run on commit a809f2d, on the r03 layout,
  gave ``SIGNOFF OPEN lre (not signed off): 28 passed; open: sdc``, with the
  record check passing (21 of 21 figures within 2% of ``runs/signoff.csv``).
- The designed clk_core trunk of the plan is not built; the trees are the
  tree builder's, inside both limits.
- The shift-mode uncertainty of the functional clocks stays open as a limit
  item.
