=============================================
r40: release 1.4.3 candidate, recorded run
=============================================

Run r40 built the layout of commit 89a802a, whose packer holds its abort
flag until both output slots are empty, at 8 threads in
``/var/cache/rtl15-build``, and then ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in the working tree of commit 57048f5, whose RTL,
bench, constraints and layout scripts are 7b3dea1's. The recorded run took
43 minutes. All 24 own steps passed, and both configurations ended in
``SIGNOFF PASS`` (29 passed each). The figures were written to
``runs/signoff.csv``.

Cause and fix
=============

In release 1.4.2 the abort flag cleared as soon as the core was up and the
prepare register was empty. After a close under MAC backpressure the closed
packet's trailer can still sit in the second output slot at that point,
already inverted in place or pushed inverted while the flag stood. A second
core reset in the same stall raised the close again, and the in-place
inversion turned the trailer back to the good CRC. The flag now also waits
for ``slot_count_q`` to reach 0, so a close never meets a beat that an
earlier close changed. The same term covers the other closing actions: a
prepared beat and a queued header are already gone when the flag clears.

The bench's resets run gained 110 rounds of two core resets in one stall
(commit 136ff44). On release 1.4.2's RTL they fail in 103 rounds at both
grade periods, two errors each::

    BENCH ERROR packet cut by a core reset ends 111 net cycles after it with CRC 0xa3151177, inverse of the CRC is 0x5ceaee88
    BENCH ERROR second reset round 0: the packet held at beat 2 of 1 lines ended with the good CRC after two core resets

On 89a802a all 110 close with the inverted CRC::

    second core reset in the stall, one line, last line beat held: 64 closed with the inverted CRC, 0 with the good CRC, 0 otherwise
    second core reset in the stall, four lines, last line beat held: 16 closed with the inverted CRC, 0 with the good CRC, 0 otherwise
    second core reset in the stall, header or line beat held, one beat taken between: 20 closed with the inverted CRC, 0 with the good CRC, 0 otherwise
    second core reset in the stall, other stalls: 10 closed with the inverted CRC, 0 with the good CRC, 0 otherwise

Layout
======

The change adds no flop, and synthesis gives 39,868 cells in the flow
(39,862 by sign-off's count), against 39,866 for r38. The placement and
trees came out different in detail, and the post-route ECO added one delay
cell for a fast-corner hold miss. There was no overflow and no router
violation. With the flow's constraints of the 1.2 GHz grade the latest
routed ``clk_core`` endpoints are the snoop front end's port registers
(+16.4 ps).

Figures
=======

============================================ =============== ===============
Figure                                       r38 (1.4.2)     r40 (1.4.3)
============================================ =============== ===============
synthesized cells (sign-off)                 39,860          39,862
placed cells, 480 spare cells included       51,176          51,674
hold delay cells                             4,545           5,143
power at 1.125 GHz, 1.2 GHz                  60.06, 62.22    60.37, 62.54
setup at SS, 1.125 GHz, 1.2 GHz              +75.4, +19.8    +74.3, +18.8
hold, worst (FF)                             +3.1            +7.6
static IR drop, worst rail                   0.977, 1.012%   0.976, 1.011%
clk_core registers, latest, spread at SS     13,518, 294.7,  13,526, 293.0,
                                             58.2            52.8
west-edge latest arrival at SS               239.0           243.4
SLVT share                                   4.4%            3.7%
DRC, router violations                       0, 0            0, 0
mutants, coverage                            26/30, 20/20;   26/30, 20/20;
                                             99.92, 99.44%   99.92, 99.44%
hand mutants of the repairs                  19 of 19        22 of 22
============================================ =============== ===============

The clock figures come from ``check-clock-tree`` on the routed layout. The
longtimeout run gave the same replay times as in r38 (4,194,267 and
4,194,214 core cycles at 888.889 ps, 60 after the stall). The LEF is equal
to the committed one, and the six Liberty models equal those committed in
3ae165e, which ``make views`` wrote from this layout before the run.

Not checked
===========

Sign-off's drawn survivors are 6, 8, 21 and 26, as in release 1.4.2. Four
hand mutants of the flag's clear condition pass every run (one slot in use,
no beat queued, no trailer queued, a beat prepared). They only decide
whether a packet of newly captured lines may queue behind the closed
trailer, which the interface specification leaves open, so no test at the
ports can tell them apart (``tb/README.rst``). The bench runs at
``N_REGIONS`` = 4 only, and the packer has no logic that depends on it. The
release run from a clean checkout had not been made when this was written.
