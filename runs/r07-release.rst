===================================
r07: release 1.0 under release bars
===================================

In a clean checkout of commit 64277ee, tagged ``v1.0``, with an empty build
folder, ``make views THREADS=8`` built the flow and all hand-off views in 3.8
minutes. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` then ran every
own step and the whole sign-off with the release bars, in 38.5 minutes.
Every own step passed, and the verdict line was::

    SIGNOFF PASS lre: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was open, and the record check passed with 21 of 21 figures within
2% of ``runs/signoff.csv``. The figures equal those of r06 (setup +12.1 ps,
hold +5.9 ps, IR 0.992%, 71.6 mW), because the build inputs are those of
r06's commit c75d752. The rebuilt check found the committed LEF and both
Liberty files equal to the ones just built.

The same items as in r06 were not checked: the DRC deck beyond the 69 of 345
windows, device-level LVS, the SRAMs beyond their typical views, and the two
bench latency checks outside the four-state simulator.
