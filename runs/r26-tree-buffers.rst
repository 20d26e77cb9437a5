===========================================================
r26: why run r20's clk_core tree had more buffers than r21's
===========================================================

Run r26 is a probe. Run r21 found 885 clk_core tree buffers against 979 on
run r20's placement, and put the whole power drop from r20 to r21 in the
tree; the cause was open. The probe rebuilt r20's commit 7376005 in a clean
clone to the tree stage at 8 threads (50 s; every stage repeats exactly at
a fixed thread count), and read its placement and tree beside those of run
r25 (commit e702076, the layout of runs r21, r22 and r25). Small Tcl
sessions on the two databases wrote each clk_core sink's position, and each
leaf net's sink count and bounding box, and a few lines of Python compared
them.

The tree stage on the core root net:

============================== =========== ===========
clk_core root net              r20         r21 to r25
============================== =========== ===========
sinks                          13,230      13,230
buffers the tree builder made  897         807
leaf buffers                   869         776
mean sinks per leaf            15.2        17.1
leaf fan-out that is commonest 15 (549)    17 (485)
tree levels                    5           5
============================== =========== ===========

The sinks are as dense in both placements. The Manhattan distance from a
sink to its 16th nearest clk_core sink has a mean of 2.96 um (r20) against
2.93 um, a median of 2.86 um in both and a 99th percentile of 5.13 against
4.75 um. The sinks cover 218 and 204 bins of 10 um.

The leaves are not bound by their wires. Grouped by the half perimeter of
their sinks, every group of r20's leaves holds 14.5 to 15.6 sinks on
average and every group of r21's 16.6 to 17.1, from leaves under 6 um to
those over 12 um. The sink clustering size is 24, so neither run fills its
leaves, and the builder split the same sinks into about 11% more clusters
on r20's placement without a difference in density or leaf wire to call
for it.

Result: the extra buffers come from the tree builder's clustering of two
near-equal placements, not from the design or from the sinks' placement.
The RTL change between the two (the reset copy) and the new scan order
moved cells, and the builder's partition of the sinks into leaves answered
with a different leaf count. How the builder's partition arrives at 15 or
17 sinks a leaf was not traced into its source. A layout change that keeps
the tree builder's settings can thus move the clk_core tree's power by about
0.4 mW at 1.125 GHz (r20 against r21: 8.04 against 7.67 mW, ``make
power-split``), which is nine times the margin of the 1.125 GHz power goal; the count
of leaf buffers at the tree stage is the early sign of it.
