=====================================
r23: release run of 1.3, mutants fail
=====================================

Run r23 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on commit
04dfcb7, in the clone of run r22 (only documents and ``runs/signoff.csv``
changed since, so no stage of the flow ran again). Every one of the 18 own
steps passed, and the record check found each of r22's figures again. Both
configurations failed on the mutant bar alone. The run took 41.1 minutes::

    FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL lre (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL lre_1200 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

At a release sign-off counts the design's own bench alone, which is the
locked bench of release 1.2. It misses six mutants of the grade's RTL:

======== ===================================================================
Mutant   Change
======== ===================================================================
6        the ack crossing's settle count taken as done at once
8        the bridge's held write data loaded in every cfg cycle
11       one bit of a group equality in the region compare stuck at 0
21       the reset value of the in-flight owner's first stage inverted
26       bit 14 (sequence field) of the in-flight entry inverted
29       one base candidate bit of the region table stuck at 1
======== ===================================================================

The extra bench catches 11 and 29, and its README gives what the other
four lack. The bench is locked through this release, so no test could be
added where the bar counts. Two ways were tried: the extra bench (counted
outside a release only), and other seeds of the locked bench's random,
ring, bridge and oneline runs with each survivor switched on (seeds 1 to 12
of each at 0.888889 ns, 288 runs, none caught a survivor). The bench's
other plusargs were read and not run, because they only loosen its latency
checks. Release 1.3 is therefore not released.
