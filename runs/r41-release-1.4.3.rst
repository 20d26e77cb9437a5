==============================
r41: release run of 1.4.3
==============================

Run r41 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit a66c9d5, with an empty build folder and the sign-off lock
beside it. It took 52 minutes. It built the block from synthesis to the
GDS, wrote the views, ran every own step and signed off both grades, one
after the other.

Own steps: all 24 passed, ``bench-long`` (the longtimeout run at both
grade periods) and ``repair-mutants`` (22 of 22 caught) among them.

The layout is run r40's. The synthesized netlist, the placed and routed
DEF, the ECO netlist and the GDS came out equal byte for byte to those of
run r40 (built on the working tree of 57048f5, whose RTL, bench,
constraints and layout scripts a66c9d5 keeps), as did the LEF, both SPEF
files and the views' netlist. The six Liberty models and the LEF equal the
committed ones byte for byte (sign-off's rebuilt check passed too), and the
LEF is release 1.1's.

Sign-off::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lre: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lre_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is in ``signoff/pending`` or ``tb/pending``, and the lock check
passed beside the current lock. The record check found run r40's figures at
both grades, so the figures of release 1.4.3 are r40's:

=================================== ============ ============
Figure                              1.125 GHz    1.2 GHz
=================================== ============ ============
power                               60.37 mW     62.54 mW
setup at SS, hold                   +74.3 ps,    +18.8 ps,
                                    +7.6 ps      +7.6 ps
static IR drop, worst rail          0.976%       1.011%
mutants (drawn), control mutants    26 of 30,    26 of 30,
                                    20 of 20     20 of 20
=================================== ============ ============

Not checked here: the bench at ``N_REGIONS`` = 16, and test patterns (no
pattern generator was run). CI of a66c9d5 was timed alone after this run
(README, Release 1.4.3).
