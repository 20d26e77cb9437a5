==================================================
r20: make signoff of release 1.3 at both grades
==================================================

The first whole sign-off of the one layout, run as::

    git clone <repository> lre && cd lre      # commit 7376005
    make signoff THREADS=8 SIGNOFF_FLAGS=--record

in a fresh clone with an empty build folder, with the lock beside it. The
flow rebuilt run r19's layout byte for byte (``12_eco.def``), and its LEF
equals release 1.1's committed one byte for byte.

Own steps
=========

All 18 passed: ``gds``, ``equivalence-eco``, ``views``, ``check-views``,
``final-picture``, ``clock-reports``, ``interface-reports`` (both grades),
``check-floorplan``, ``occ-sim`` (7 cases, both periods), ``scan-sim``,
``xreset-sim``, ``check-clock-tree`` (with the west-edge cap),
``check-cells``, ``check-pins``, ``bench-periods`` (replays at 0.80 ns now
passes), ``unit-tests`` (core, edge, replays, stale_replay), ``power-split``
and ``power-bad-cases``.

Sign-off of lre
===============

::

    FAIL  crossings    16 of 17 items passed
          fail reset/rst_core_n: rst_core_n to u_rst_core.g_port.port_reset_q: stage 1 of 2
          (u_rst_core.g_port.port_reset_q) must feed one flip-flop of its own clock and nothing
          else, and feeds cm_valid, sn_ready, rst_core_n to u_rst_core.sync_q[0]: stage 1 of 2
          (u_rst_core.sync_q[0]) must feed one flip-flop of its own clock and nothing else, and
          feeds u_rst_core.g_port.port_reset_q, u_rst_core.sync_q[1]
    OPEN  goals        5 of 6 items passed
          fail power_mw: 72.058 (at most 71.8)
    SIGNOFF FAIL lre (not signed off): 27 passed; failed: crossings; open: goals

Every other group passed, DRC, LVS, gate-level simulation, equivalence,
mutants (26 of 30 with the extra bench, 24 of 30 by the locked bench alone,
which is what binds at a release) and coverage (99.91% lines, 99.404%
branches) among them.

The crossing fault is structural. Listing the port copy as a second
capture of the reset was wrong, and the copy's next state reads the first
stage of the synchronizer, so that stage feeds two flops. It reads it only
through an AND with the second stage, which is low in every cycle in which
the first stage can still be settling, so the copy never samples an
unsettled value, and its assertion (the copy equals the internal reset)
held in every run. The copy was changed to take its
release from ``sync_q[1]`` (the same next state, because ``sync_q[1]`` high
implies ``sync_q[0]`` high) and ran the crossing check on a new synthesis.
It still reported the first stage as feeding the copy, and the copy as an
unlisted reset capture of ``rst_core_n``. That change is not committed, and
the item is listed in ``signoff/pending`` with the layout as it is.

.. list-table:: Figures of lre (1.125 GHz) and lre_1200 (1.2 GHz)
   :header-rows: 1

   * - Figure
     - lre, r20
     - lre_1200, r20
   * - setup at SS, func and capture
     - +72.4 ps
     - +16.9 ps
   * - setup at SS, shift
     - +522.2 ps
     - +466.6 ps
   * - hold at FF (worst mode)
     - +6.2 ps
     - +6.2 ps
   * - west out, sign-off / flow
     - +125.1 / +128.1 ps
     - +69.5 / +72.6 ps
   * - west in, sign-off / flow
     - +72.4 / +79.6 ps
     - +16.9 / +24.0 ps
   * - IR drop, VDD / VSS
     - 0.976% / 0.996%
     - 1.004% / 1.032%
   * - power of the workload
     - 72.06 mW (goal 71.8)
     - 75.01 mW (goal 74.7)

Power split (``make power-split``, routed layout, extracted in OpenROAD,
without the 21.0 mW of fixed SRAM figures that sign-off adds):

=========================== ============ ============ =============
Part (mW)                   1.125 GHz    1.2 GHz      release 1.2
=========================== ============ ============ =============
clk_core tree               8.04         8.58         7.62
SRAM clock pins             18.15        19.37        18.15
clk_core registers          17.88        19.03        17.67
combinational logic         3.75         3.78         3.84
block                       51.00        53.95        50.48
=========================== ============ ============ =============

Sign-off of lre_1200 followed, on the same layout::

    FAIL  crossings    16 of 17 items passed   (the same item as lre)
    OPEN  goals        5 of 6 items passed     (power_mw 75.007, at most 74.7)
    SIGNOFF FAIL lre_1200 (not signed off): 27 passed; failed: crossings; open: goals

Its figures equal those of r19 in the table above (setup +16.9 ps, IR
1.004% and 1.032%, power 75.01 mW). The whole run took 121 minutes at 8
threads. Not run: ``--release``, since items are open. The crossing item
was listed in ``signoff/pending`` after the run, at a later commit.
