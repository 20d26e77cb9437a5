=========================================================
r10: release 1.1 (0aaa437) signed off with release bars
=========================================================

In a clean checkout of commit 0aaa437, the release 1.1 commit, with an empty
build folder, ``make views THREADS=8`` built the flow and all hand-off
views in 3.9 minutes. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
then ran every own step and the whole sign-off with the release bars in
33.1 minutes. All 13 own steps passed (gds, equivalence-eco, views,
check-views, final-picture, clock-reports, interface-reports,
check-floorplan, occ-sim, scan-sim, xreset-sim, check-clock-tree,
check-cells). The verdict line::

    SIGNOFF PASS lre: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was open. ``record`` compared the run's figures with those of run
r09 in ``runs/signoff.csv`` and passed 21 of 21. The figures equal r09's:
setup +26.8 ps, hold +4.2 ps, 71.51 mW, IR 1.140%; the flow between ab9a934
and 0aaa437 is the same, so the layout is r09's.
