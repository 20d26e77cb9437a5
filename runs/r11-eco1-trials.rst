==============================================================
r11: ECO 1 brought up on the routed database of release 1.1
==============================================================

ECO 1 adds the ``REPLAYS`` register and the ID version 0x02 to the routed
block of release 1.1 (specification, section ECO 1). These trials ran the
ECO stage, ``make eco1 THREADS=8``, on the database of run r10 (a clean
checkout of 0aaa437, the 1.1 layout), from a working tree between commits
4500202 and efd6f94. Each trial took one to two minutes. The decisive checks
were the sign-off command's frozen, goals, slack and electrical checks on the
ECO layout, with ``base`` pointing at the r10 flow folder, and the
equivalence of the ECO netlist with the patched RTL. The figures below are
those of the last trial, the layout that commit efd6f94 builds.

What each trial showed
======================

The first ECO stage legalized only the new cells, but ``repair_design`` then
inserted nine slew buffers and moved 20,012 start cells by a site or so to
make room. Start cells are now locked, and kept from resizing, for the whole
repair::

    PROBE route1 moved 0
    PROBE repair_design moved 20012

With the cones taken over by structure alone, 913 cells were created and 511
removed, because synthesis builds the 32 read-data cones of the patched
register file differently from 1.1's. Sign-off counted 3,076 nets rerouted,
over the 2,912 that 5% of the signal nets allow::

    fail nets_rerouted: 3076 (at most 2912)

Reuse by function brought that down. A first version matched nets by their
values over 4,096 random patterns alone (475 created, 1,857 nets rerouted),
but the equivalence check then found the counters and four read-data bits
different: random patterns never make two 16-bit values equal, so a net
that ignores the retry-limit compare looked the same as the count pulse. A
match now stands only where the truth tables of both nets over their
registers and ports (at most 16) are equal, and the ECO netlist is proved
equal to the patched RTL.

New loads on frozen nets cost setup twice. On the scheduler's tight nets
(``u_scheduler.state_q[1]`` went from +22.6 to -17.5 ps in the flow's timing)
they were cured by a buffer at the driver for every net with less than
60 ps in hand. A full adder of the timeout compare, with +86 ps in hand,
then had to drive a new load 24 um away (slew 208 ps, ``cursor_q`` -152 ps),
so a new load beyond 25 um gets such a buffer too (45 of them). New cells
also follow the drivers of their inputs rather than every load of a wide
net. One repair round left ``reg_rdata[30]`` at -14 ps after its own
reroute, so repair now runs in rounds until nothing is below the margins
(three rounds, the last finding nothing).

Scan links to far chains had a small delay cell of 1.1 driving a long wire
(461 ps slew), so a link longer than 15 um gets a BUFx4 at each driving end.
Chain 0 holds only clk_net flops; it takes two new flops at its head,
followed by a lockup latch clocked like them.

The bench of ECO 1 failed 4 of its 24 sweep points (``NAK(153) 57.0 ns into
the replay of NAK(150): packet 153, sent 1 times before it, not sent
again``), and the 1.1 scheduler failed them the same way. A NAK's replay
request that arrives in the scheduler's idle cycle of the next entry step
did not abort that step. The ECO's RTL patch mends it (design review V1),
and the bench then passed 18 of 18.

Results
=======

The first column is the trial with reuse by structure alone, once start
cells were locked, and the second the last trial.

================================== ============ ============ ============
Figure                             by structure last trial   limit
================================== ============ ============ ============
cells added (sign-off)             992          835          2,056
cells removed (sign-off)           511          432          listed
cells moved (sign-off)             0            0            0
cells resized (sign-off)           0            0            none set
nets rerouted (sign-off)           3,076        2,745        2,912
logic cells created by the patch   913          723          estimate 913
worst setup at SS, flow timing     -17.5 ps     +0.4 ps      0
equivalence with the patched RTL   proved       proved       proved
================================== ============ ============ ============

The picture, drawn by ``make eco1-picture`` (``flow/eco1_picture.tcl``) from
the last trial's layout, shows the ECO's own cells over the routed block: new logic and
buffers in yellow, the 35 new flops and the lockup latch in magenta. They lie
in the north band around the register file, with the count pulse beside the
scheduler, as the plan placed them.

.. image:: r11-eco1-cells.png
   :width: 600
   :alt: routed lre block with the cells of ECO 1 highlighted in the north band around the register file

Static IR drop of release 1.1
=============================

The rise of release 1.1's worst static drop on VDD from 0.99% (the 1.0
layout rebuilt) to 1.14% comes from one clock buffer. The tree builder put
trunk buffer ``clkbuf_2_2_0__015211_`` (BUFx16f, 31 uW) at (128.2, 15.9) um,
3 um beyond the last VDD M5 strap (x = 131.22 um) on a rail piece of 3.7 um
that is fed from one end only, at the halo of line buffer 2. About 3.6 mV of
the 7.98 mV falls along that piece. The grid is the same in both layouts
(the special nets of both DEFs are identical), the block's power fell from
72.3 to 71.5 mW, and the current drawn within 10 um of the worst node is
lower than around 1.0's worst node (0.61 against 0.77 mA). In 1.0 the worst
node was a BUFx16f west of line buffer 0, 2.4 um from its strap (6.92 mV).
VSS rose the same way, at ``clkbuf_2_3_0__015211_`` east of line buffer 3,
2.7 um from its strap. Not tried: keeping the large clock buffers clear of
the macro halos, or a strap at the channel edges.

Sign-off of the last trial
==========================

On the last trial's layout, the whole sign-off of the ECO ran with
``--record`` (``signoff run signoff/lre_eco1.toml --record -D
base=/var/cache/lre-runs10/flow``, 38 minutes), and wrote the ECO's rows of
``runs/signoff.csv``::

    SIGNOFF PASS lre_eco1: 30 passed; not applicable: antenna, levels, faults, record

Every own step of the ECO passed on the same layout (floorplan with chains,
cells, scan shift of all 16 chains with random functional inputs, four-state
reset, clock trees, interface and clock reports, pictures, views with their
check, the counter unit bench), and CI passed 11 of 11 on a clean clone of
efd6f94 with an empty HOME, in 36 minutes beside this sign-off run.

====================================== ================ ================
Figure                                 release 1.1, r09 ECO 1, r11
====================================== ================ ================
setup at SS, func and capture          +26.8 ps         +25.8 ps
setup at SS, shift                     +602.9 ps        +602.9 ps
hold at SS, every mode                 +41.7 ps         +41.7 ps
hold at FF, func and capture           +4.2 ps          +4.3 ps
hold at FF, shift                      +5.0 ps          +5.0 ps
clk_core insertion and skew, SS        274.4, 28.0 ps   274.8, 28.2 ps
clk_core insertion and skew, FF        176.8, 18.1 ps   176.9, 18.0 ps
clk_net insertion and skew, SS         162.1, 9.6 ps    162.1, 9.6 ps
power, sustained workload              71.51 mW         71.53 mW
static IR drop, VDD and VSS            1.140%, 1.110%   1.140%, 1.110%
placed cells                           56,890           57,293
cell area                              9,971.7 um2      10,024.2 um2
hold delay cells                       4,094            4,094
SLVT share of cells                    2.9%             3.1%
DRC, LVS, router violations            0, clean, 0      0, clean, 0
coverage, lines and branches           99.5%, 99.0%     99.9%, 99.4%
mutants caught                         26 of 30         27 of 30
west outputs, setup at SS (flow)       +62.7 ps         +61.8 ps
====================================== ================ ================

The three surviving mutants are in the 1.1 logic (``u_ack_cross``,
``u_bridge`` and an unused in-flight bit of the scheduler) and none in the
new counters. The sign-off IR drop of the ECO is 1.140% on VDD at the same
clock buffer as in 1.1.

Not checked here: the release bars (``--release``) and the sign-off of
release 1.1 in the same run, which are run r12.
