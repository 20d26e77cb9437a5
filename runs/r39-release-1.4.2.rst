==============================
r39: release run of 1.4.2
==============================

Run r39 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit e58eedb, with an empty build folder and the sign-off lock
beside it. It took 47.8 minutes. It built the block from synthesis to the
GDS, wrote the views, ran every own step and signed off both grades, one
after the other.

Own steps: all 24 passed, ``bench-long`` (the longtimeout run at both
grade periods) and ``repair-mutants`` (19 of 19 caught) among them.

The layout is run r38's. The synthesized netlist, the placed and routed
DEF, the ECO netlist and the GDS came out equal byte for byte to those of
run r38 (built on the working tree of 9fab287, whose RTL, constraints and
layout scripts e58eedb keeps), as did the LEF, both SPEF files and the
views' netlist. The six Liberty models and the LEF equal the committed
ones (sign-off's rebuilt check), and the LEF is release 1.1's.

Sign-off::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lre: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lre_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is in ``signoff/pending`` or ``tb/pending``. The record check found
run r38's figures at both grades, so the figures of release 1.4.2 are
r38's:

=================================== ============ ============
Figure                              1.125 GHz    1.2 GHz
=================================== ============ ============
power                               60.06 mW     62.22 mW
setup at SS, hold                   +75.4 ps,    +19.8 ps,
                                    +3.1 ps      +3.1 ps
static IR drop, worst rail          0.977%       1.012%
mutants (drawn), control mutants    26 of 30,    26 of 30,
                                    20 of 20     20 of 20
line coverage                       99.92%       99.92%
=================================== ============ ============

Nothing was skipped. CI of e58eedb, timed alone on a clean clone with an
empty HOME right after this run, passed 14 of 14 steps in 10.4 minutes
(exit 0).
