==============================================================
r24: every run of the locked bench against the six survivors
==============================================================

Run r24 is a probe, not a sign-off run. It takes the mutant build of the
bench that sign-off's mutant check compiled for the RTL of run r21 (the
same RTL as commits 5f85e02 to this record) without the extra bench, and
runs it with each survivor switched on, the way the check runs a mutant
(Verilator, ``+verilator+seed+1 +verilator+rand+reset+1``). It is the third
attempt at the mutant bar of a release, after the extra bench (which counts
only outside a release) and seeds 1 to 12 of four runs (run r23).

Scope: the six survivors (6, 8, 11, 21, 26 and 29), each of the locked
bench's 13 runs (workload, ack1000, backpressure, loss, regions, ring,
resets, bridge, commitwrap, oneline, control, random and replays), seeds 1
to 16, and both core periods (0.888889 and 0.833333 ns): 2,496 runs of up
to 60 s each, 12 side by side, about two minutes in all.

A run counts as caught unless it exits 0 with ``BENCH PASS`` in its last
lines and no ``BENCH FAIL``, failed assertion or simulator error in its log.
Before the scan, the same binary caught mutant 0 (caught by the check
itself) and passed with a mutant number that the build does not hold.

Result: none of the 2,496 runs caught a survivor.

=========== ========================= =========
Mutant      Runs (13 x 16 seeds x 2)  Caught
=========== ========================= =========
6           416                       0
8           416                       0
11          416                       0
21          416                       0
26          416                       0
29          416                       0
=========== ========================= =========

What each survivor needs (``tests/extra/README.rst`` gives each one's
missing test in full):

* 11 and 29 need region bases or limits that first differ at bits 22 to 39
  of the line address. The locked regions run writes constant ranges, and
  the random run draws only the commit word's low field, so no seed
  changes the ranges. The extra bench's regions run catches both.
* 6 lets the core take ACK events up to 15 core cycles sooner after a net
  reset. In the extra bench's netreset run it changes only the order of a
  commit and a replay header, which the specification leaves free.
* 8 reloads the bridge's held write data in every cfg cycle, and the ring
  node changes its write data only while it is free, so the reload copies
  the same value.
* 21 differs for one cycle after a core reset, while the scheduler is idle.
* 26 inverts the sequence field of an in-flight entry, which only
  assertions read, and the mutated design leaves the assertions out.

Decision: three different attempts have missed the bar. The item is listed
in ``tb/pending`` as ``mutants-at-release`` with its best figure (80% at a
release, 26 of 30 with the extra bench) and cause, and release 1.3 goes on
from the routed database of run r22, not signed off at a release.
