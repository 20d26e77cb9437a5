=====================================
r35: release run of 1.4.1 (and 1.4)
=====================================

Run r35 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit e37000e, with an empty build folder and the sign-off lock
beside it, on a newly started machine. It took 97.5 minutes. It rebuilt
release 1.4 from its locked RTL, constraints and cells, ran ECO 2 on that
routed database, and signed off all four configurations, one after
another.

Own steps: all 42 passed, the 22 of release 1.4 (``gds`` to
``power-bad-cases``) and the 20 of release 1.4.1 (``eco2`` to
``eco2-mutants``). The ECO equivalence check ended EQUIVALENT (exit 0),
and ``eco2-mutants`` caught 7 of 7.

The layout is run r34's. The six Liberty models of release 1.4
(``views/*.lib``), the six of release 1.4.1 (``views/eco2/*.lib``) and the
LEF came out equal to the committed files byte for byte, and both builds'
LEF equal release 1.1's. The committed models were written by runs r31 and
r34, whose build folders were lost with their machine, so the GDS, DEF and
SPEF were compared through sign-off's record check alone: it found each of
r34's figures again (19 of 19 for ``lre_eco2``, 21 of 21 for
``lre_eco2_1200``) and r31's for release 1.4. The ECO stage reconnected
the same 29 spares (``13_eco2.spares``), and the per-layer report shows
the same layers changed.

Sign-off::

    SIGNOFF PASS lre: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lre_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       5 of 5 items passed, 229 s
    PASS  mutants      2 of 2 items passed, 378 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lre_eco2: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       5 of 5 items passed, 244 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lre_eco2_1200: 31 passed; not applicable: antenna, levels, faults

The mutants are caught by the patched bench alone: 26 of 30 over all
modules and 20 of 20 in control logic in each ECO configuration, with
survivors 6, 8, 21 and 26 as in release 1.4 (design review, rows M6 to
M26). Nothing is listed in ``tb/pending`` or ``signoff/pending``.

.. list-table:: Figures against release 1.4 (r31)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r31 (1.4)
     - r35 (1.4.1, ``--release``)
     - limit
   * - power, 1.125 / 1.2 GHz
     - 59.43 / 61.52 mW
     - 59.42 / 61.54 mW
     - 63.0 / 65.5 mW
   * - setup at SS, 1.125 / 1.2 GHz
     - +79.4 / +23.8 ps
     - +79.4 / +23.8 ps
     - met
   * - hold, worst (func at FF)
     - +2.9 ps
     - +2.9 ps
     - met
   * - new paths at SS, 1.125 / 1.2 GHz
     -
     - +105.2 / +49.6 ps
     - met
   * - static IR drop, 1.125 / 1.2 GHz
     - 0.975 / 1.011%
     - 0.975 / 1.011%
     - 1.5%
   * - SLVT share
     - 3.4%
     - 3.4%
     - 28%
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0
   * - nets rerouted (sign-off's count)
     -
     - 68
     - 150
   * - clk_core sinks, latest arrival, spread, west edge at SS
     - 13,229, 305.0, 54.2, 253.3 ps
     - 13,230, 305.0, 54.2, 253.3 ps
     - 350, 80, 277 ps
   * - wire length
     - 472,381 um
     - 473,757 um
     -
   * - mutants, control mutants
     - 26/30, 20/20
     - 26/30, 20/20
     - 26/30, 14/20
   * - fixed latencies, four-state bench at both periods
     - 4 and 1 core cycles
     - 4 and 1 in 12 of 12 runs at each period
     - 4 and 1
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
     - clean

Some lines of the reports::

    build/signoff/lre_eco2/report.json: cells_added 0, cells_removed 0,
      cells_resized 0, cells_moved 0, nets_rerouted 68, power_mw 59.422
    build/eco2/flow/13_eco2.paths.rpt (1.2 GHz grade, flow constraints)
      u_regions.timeout[5]$_DFFE_PP_/D  1030.97  981.35  49.62 (MET)
    build/eco2/flow/13_eco2.layers.rpt
      placed cells other than vias that differ: 0
    build/signoff-steps/eco2-check-floorplan.log
      version end  ok  version 0x03 as wired from 8 tie cells, bit 0 from u_tie_1

Not run here: CI, which was timed alone after this run on the same commit.
