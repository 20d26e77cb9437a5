=============================================================
r12: release 1.2 (6e342fa) signed off with the release bars
=============================================================

In a clean checkout of commit 6e342fa, the release 1.2 commit, with an empty
build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt
release 1.1 to its GDS and views, ran ECO 1 on that database and built the
views of 1.2, ran every own step of both, and then the whole sign-off of
``signoff/lre.toml`` and of ``signoff/lre_eco1.toml`` with the release bars,
one after the other, in 78 minutes. All 27 own steps passed: the 13 of
release 1.1 (gds, equivalence-eco, views, check-views, final-picture,
clock-reports, interface-reports, check-floorplan, occ-sim, scan-sim,
xreset-sim, check-clock-tree, check-cells) and the 14 of the ECO
(eco1-gds, eco1-equivalence, eco1-views, eco1-check-views, eco1-picture,
eco1-clock-reports, eco1-interface-reports, eco1-check-floorplan,
eco1-scan-sim, eco1-xreset-sim, eco1-check-clock-tree, eco1-check-cells,
eco1-check-frozen, eco1-unit). The verdict lines::

    SIGNOFF PASS lre: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lre_eco1: 31 passed; not applicable: antenna, levels, faults

Nothing was open in either. ``record`` compared each run's figures with its
rows in ``runs/signoff.csv`` (r09 for ``lre``, r11 for ``lre_eco1``) and
passed 21 of 21 and 19 of 19. The 1.1 database that the clean checkout
rebuilt is byte for byte r10's (``12_eco.def`` compared), and the ECO on it
gave r11's figures: 835 cells added, 432 removed, none resized or moved,
2,745 nets rerouted, setup +25.8 ps and hold +4.3 ps, 71.53 mW, IR 1.140%.
The committed LEF equals the rebuilt one of both releases, and the Liberty
of each release equals its rebuilt views.

The first attempt at this run, on commit a3b58b6, stopped at the ECO
stage: in a clean checkout the ECO's rules took their own folder for release
1.1's flow folder. Commit 7de9ee4 fixed that, and 6e342fa added the check of
the committed frozen exceptions to ``make signoff``.
