===============================================
r21: reset copy, chain tails, sign-off passes
===============================================

Run r21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 0b27ef8, on a new machine. It took 66.5 minutes. Every one
of the 18 own steps passed, and both configurations ended in SIGNOFF PASS
(29 passed). It is not the release run: its global route left one track of
overflow, which run r22 mends.

Cause
=====

Run r20 failed the crossing check on the core reset's port copy. The copy
took the raw reset and read the synchronizer's first stage in its next
state, so that stage fed two flops::

    fail reset/rst_core_n: rst_core_n to u_rst_core.sync_q[0]: stage 1 of 2
    (u_rst_core.sync_q[0]) must feed one flip-flop of its own clock and nothing
    else, and feeds u_rst_core.g_port.port_reset_q, u_rst_core.sync_q[1]

The power goal was missed by 0.26 mW (72.06 against 71.8 mW). A rebuild of
r20's commit on this machine gave 72.058 mW again, so the miss belongs to
that layout and not to the machine.

Fix
===

- The port copy is now cleared by ``sync_q[1]`` and takes the stretched
  reset's next state from ``sync_q[1]`` and the stretch counter alone
  (commit 9c8da57). The raw reset reaches the two synchronizer flops only,
  and the reset entry lists them only. The assertion that the copy equals
  the internal reset stays, and held in every run.
- On the first trial layout of that RTL, chain 0 ended on
  ``u_ack_cross.wr_gray[2]``, and the Gray pointer's entry failed with
  ``reaches scan_out[0], which is no flip-flop``. The stitcher now moves a
  crossing's source, as it already moved a first stage, away from a
  chain's tail (commit b1147b4).

The new placement changed the clk_core tree. The tree builder put in 885
buffers, against 979 on r20's placement and 875 in release 1.1's flow, and
``make power-split`` puts the whole drop in the tree:

========================== ========= =========
Part at 1.125 GHz (mW)     r20       r21
========================== ========= =========
clk_core tree              8.04      7.67
clk_core registers         17.88     17.90
combinational logic        3.75      3.82
block (without fixed SRAM) 51.00     50.68
sign-off power             72.06     71.72
========================== ========= =========

Why the builder needed 94 more leaf buffers on r20's placement was not
traced here; run r26 (``runs/r26-tree-buffers.rst``) looks at it.

Results
=======

============================== ================ ================
Figure                         lre              lre_1200
============================== ================ ================
setup at SS, func and capture  +102.9 ps        +47.3 ps
setup at SS, shift             +544.6 ps        +489.0 ps
hold at FF, func / shift       +4.1 / +1.1 ps   +4.1 / +1.1 ps
west out, sign-off / flow      +118.9 / +122.8  +63.3 / +67.3
west in, flow                  +106.4 ps        +50.8 ps
IR drop, VDD / VSS             0.974% / 0.994%  1.002% / 1.030%
power of the workload          71.72 mW         74.64 mW
mutants (with the extra bench) 26 of 30         26 of 30
============================== ================ ================

Global route ended with one M6 edge west of line buffer 0 one track over
the capacity that the flow leaves to the router (15% off), with the
physical tracks free::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    M6              642877        193776           30.14%             1 /  0 /  1

The detailed route and the ECO stage ended with 0 violations, but the
target is an overflow of 0, so run r22 takes 10% off M6 instead.

Not run or weak
===============

- ``--release``. A mutant check without the extra bench on the same RTL
  gave 24 of 30 (80%), so the release bar of 85% is not met by the locked
  bench. The four survivors that no bench catches are described in
  ``tests/extra/README.rst``.
- The power margins are small: 0.08 mW at 1.125 GHz and 0.06 mW at
  1.2 GHz.
- Sign-off gives no west input figure when the block's worst setup end is
  internal. Its worst setup end is ``u_frontend.port_valid_q`` to
  ``ready_q``, so every west input has at least that slack.
