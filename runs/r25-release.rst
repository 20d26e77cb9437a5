=============================================================
r25: release run of 1.3, not signed off at a release (mutants)
=============================================================

Run r25 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit e702076, with an empty build folder. It took 62.5 minutes.

Own steps: all 19 passed, the new ``check-grade-views`` among them (the
models written with the 1.2 GHz func constraints differ from the committed
pair only in leakage, by 1.5e-5 at SS and 1.9e-6 at FF, and in the minimum
period, by under 2e-7).

The layout is run r22's: the GDS, the netlist and the SS SPEF of the views
equal those of r22's build byte for byte, ``check-views`` found the LEF
and Liberty equal to the committed copies, and the record check found each
of r22's figures again (19 of 19 for ``lre``, 21 of 21 for ``lre_1200``).

Sign-off::

    FAIL  mutants      1 of 2 items passed, 598 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL lre (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
    FAIL  mutants      1 of 2 items passed, 603 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL lre_1200 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

Every other check passed at both grades, with the figures of run r22
(setup at SS +104.5 and +48.9 ps, hold +0.9 ps at FF in shift, power
71.76 and 74.69 mW).

Decision: the mutant bar of a release is the one target missed, after the
three attempts of runs r23 and r24, and it stands in ``tb/pending`` as
``mutants-at-release``. Release 1.3 is commit e702076, handed off with the
views of this layout, and it is not signed off at a release.
