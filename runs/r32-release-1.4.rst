=========================
r32: release run of 1.4
=========================

Run r32 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit 782c188, with an empty build folder and the lock beside
it. It took 61.5 minutes.

Own steps: all 22 passed, among them ``unit-tests`` and
``power-bad-cases``, which failed in run r31 on release 1.3.1's names and
were mended in commit cabe87b, and the new ``gate-reports`` and
``check-floorplan-final``.

The layout is run r31's. The GDS (``12_eco.gds``), the routed DEF and
netlist, the views' netlist and both SPEF files equal those of r31's build
byte for byte, and so do the LEF and all six Liberty models. Sign-off's
rebuilt check found the LEF and the six models equal to the committed ones,
and the record check found each of r31's figures again (19 of 19 for
``lre``, 21 of 21 for ``lre_1200``).

Sign-off::

    PASS  mutants      2 of 2 items passed, 734 s
          all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
          control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lre: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  mutants      2 of 2 items passed, 542 s
          all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
          control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lre_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The mutants are caught by the locked bench alone. The survivors are 6, 8,
21 and 26 in both configurations, as in release 1.3.1, each with its reason
in the design review (rows M6 to M26). Nothing is listed in ``tb/pending``
or ``signoff/pending``.

.. list-table:: Figures against release 1.3 (r22)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r22 (1.3, 1.3.1)
     - r32 (``--release``)
     - target of 1.4
   * - synthesized cells
     - 45,593
     - 38,949
     - 40,000
   * - placed cells, spare cells included
     - 57,494
     - 50,362 (480 spare)
     - 53,000
   * - power, 1.125 and 1.2 GHz
     - 71.76, 74.69 mW
     - 59.43, 61.52 mW
     - 63.0, 65.5 mW
   * - setup at SS, 1.125 and 1.2 GHz
     - +104.5, +48.9 ps
     - +79.4, +23.8 ps
     - met
   * - hold, worst (func and capture at FF)
     - +0.9 ps (shift at FF)
     - +2.9 ps
     - met
   * - static IR drop, worst rail
     - 0.994%, 1.030%
     - 0.975%, 1.011%
     - 1.5%
   * - clk_core latest arrival, spread at SS
     - 274.8, 11.0 ps
     - 305.0, 54.2 ps
     - 350, 80 ps
   * - west-edge latency at SS, late derate
     - 271.5 ps
     - 253.3 ps
     - 277 ps
   * - DRC, router violations, overflow
     - 0, 0, 0
     - 0, 0, 0
     - 0
   * - mutants, coverage
     - 26/30, 20/20; 99.91, 99.40%
     - 26/30, 20/20; 99.91, 99.40%
     - 26/30, 14/20; 90%

The clock figures are those of ``make clock-reports``
(``build/flow/12_eco.clock_slow.rpt``), an own step of the run. The r22
clock column is the same report on r22's layout, as in run r31's record.

``make bench-latencies`` ran all 13 tests in four states at both grade
periods, and every run passed:

.. code-block:: text

     0.888889 worst snoop to order table: 4 core cycles, in 12 of 12 timing runs
     0.888889 worst commit check: 1 core cycles, in 12 of 12 timing runs
     0.833333 worst snoop to order table: 4 core cycles, in 12 of 12 timing runs
     0.833333 worst commit check: 1 core cycles, in 12 of 12 timing runs

Decision: release 1.4 is commit 782c188, signed off at a release at both
grades with nothing pending. The commits after it change documents and
run records only.
