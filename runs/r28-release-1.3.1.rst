===========================
r28: release run of 1.3.1
===========================

Run r28 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit ec5eacd, with an empty build folder. It took 71.2
minutes.

Own steps: all 20 passed, among them the new ``bench-latencies`` and the
six-model ``check-views`` and ``check-grade-views``.

The layout is run r22's. The GDS (``12_eco.gds``), the routed DEF and
netlist, the views' netlist and both SPEF files equal those of r22's build
byte for byte, and sign-off's rebuilt check found the LEF and all six
Liberty models equal to the committed ones. The record check found each of
r22's figures again (19 of 19 for ``lre``, 21 of 21 for ``lre_1200``).

Sign-off::

    PASS  mutants      2 of 2 items passed, 665 s
          all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
          control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    PASS  rebuilt      7 of 7 items passed, 5 s
    SIGNOFF PASS lre: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  mutants      2 of 2 items passed, 688 s
          all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF PASS lre_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The mutants are caught by the main bench alone, since no extra bench is
configured. The survivors are 6, 8, 21 and 26 at both grades, each with its
reason in the design review (rows M6 to M26).

.. list-table:: Figures against release 1.3 (r22)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r22 (``--record``)
     - r28 (``--release``)
   * - setup at SS, ``lre`` and ``lre_1200``
     - +104.5 ps, +48.9 ps
     - +104.5 ps, +48.9 ps
   * - hold, worst (shift at FF)
     - +0.9 ps
     - +0.9 ps
   * - power, ``lre`` and ``lre_1200``
     - 71.76 mW, 74.69 mW
     - 71.76 mW, 74.69 mW
   * - static IR drop, worst rail
     - 0.994%, 1.030%
     - 0.994%, 1.030%
   * - mutants, main bench alone
     - 24 of 30 (r25)
     - 26 of 30, 20 of 20 control, both configurations
   * - coverage
     - 99.91%, 99.40%
     - 99.91%, 99.40%

``make bench-latencies`` ran all 13 tests in four states at both grade
periods, and every run passed:

.. code-block:: text

     0.888889 worst snoop to order table: 4 core cycles, in 12 of 12 timing runs
     0.888889 worst commit check: 1 core cycles, in 12 of 12 timing runs
     0.833333 worst snoop to order table: 4 core cycles, in 12 of 12 timing runs
     0.833333 worst commit check: 1 core cycles, in 12 of 12 timing runs

The ring run captures no line, so it times neither latency.

Decision: release 1.3.1 is commit ec5eacd, signed off at a release at both
grades with nothing pending. Nothing moved, so no cause had to be traced.
