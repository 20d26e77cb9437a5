==========================================================
r34: sign-off of the release 1.4.1 candidate, --record
==========================================================

Run r34 signed off release 1.4.1 at commit 4842795 in the build folder
``/var/cache/rtl14-build``, whose release 1.4 database is run r32's byte
for byte, at 8 threads. It ran the 1.4.1 steps of ``make signoff`` and the
two ECO configurations with ``--record``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_CONFIG= SIGNOFF_1200_CONFIG= \
      SIGNOFF_STEPS="eco2 eco2-gds ... eco2-bench-latencies"

Release 1.4's configurations ``lre`` and ``lre_1200`` were left out, since
nothing that they read changed since run r32. It took 44.4 minutes. The
ECO stage gave the layout of run r33's last trial again: 29 spares, the
same per-layer counts. ``make eco2-mutants`` was added after the run, on
944d6d8, and caught 7 of 7.

Results
=======

All 19 own steps passed, and both configurations ended in ``SIGNOFF
PASS`` (``lre_eco2: 30 passed``, ``lre_eco2_1200: 30 passed``), with
antenna (no rules in the kit), levels, faults and record not applicable.
The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (r31)
     - Release 1.4.1 (r34)
   * - power, 1.125 / 1.2 GHz
     - 59.43 / 61.52 mW
     - 59.42 / 61.54 mW
   * - setup at SS, 1.125 / 1.2 GHz
     - +79.4 / +23.8 ps
     - +79.4 / +23.8 ps
   * - hold at FF (func, ``sn_data[16]``)
     - +2.9 ps
     - +2.9 ps
   * - new paths at SS, 1.125 / 1.2 GHz; hold at FF
     -
     - +105.2 / +49.6 ps; +67.5 ps
   * - static IR drop, 1.125 / 1.2 GHz
     - 0.975 / 1.011%
     - 0.975 / 1.011%
   * - SLVT share
     - 3.4%
     - 3.4%
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 68
   * - clk_core sinks, latest arrival, spread at SS
     - 13,229, 305.0, 54.2 ps
     - 13,230, 305.0, 54.2 ps
   * - mutants, control mutants, lines, branches
     - 26/30, 20/20, 99.91%, 99.40%
     - 26/30, 20/20, 99.91%, 99.41%
   * - throughput, TX and capture
     - 4.000, 1.000
     - 4.000, 1.000
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

Some lines of the reports::

    build/signoff/lre_eco2/report.json: cells_added 0, cells_removed 0,
      cells_resized 0, cells_moved 0, nets_rerouted 68, power_mw 59.42
    build/eco2/flow/13_eco2.layers.rpt
      placed cells other than vias that differ: 0
      layers that differ: 19/0 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0
    build/signoff-steps/eco2-bench-latencies.log
      worst snoop to order table: 4 core cycles, in 12 of 12 timing runs
      worst commit check: 1 core cycles, in 12 of 12 timing runs

The masks that change are M1 to M7 and V1 to V6 (integration notes,
Release 1.4.1, per-layer counts). ``make eco2-picture`` drew the spares and
the change's wires over the register block (``build/eco2/flow/eco2_cells.png``).

Not run here: release 1.4's own steps and its two configurations (run r32
stands), and CI. The release run signs off all four configurations from a
clean checkout.
