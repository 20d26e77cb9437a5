=============================================
r29: register clock power by register group
=============================================

Run r29 splits the register power of release 1.3.1's layout by register
group, so that the clock gates of release 1.4 can be chosen from figures.
The layout is run r22's (commit 5f85e02): its routed DEF and netlist, the
SPEF that the power step extracted from that DEF, and the workload SAIF of
both grade periods, copied from its build (``/var/cache/rel13-build``) into
the build folder ``/var/cache/h-power``. No layout stage and no simulation
ran again. The working tree was commit de01c09 with the new group split in
``flow/power.tcl``, ``scripts/power_split.py`` and ``flow/power_split.mk``::

    make power-split THREADS=4 FLOW_DIR=/var/cache/h-power/flow POWER_DIR=/var/cache/h-power/power \
      POWER_FINAL_DB=/var/cache/h-power/flow/12_eco.def POWER_FINAL_NETLIST=/var/cache/h-power/flow/12_eco.v \
      POWER_SIGNOFF_REPORT=/var/cache/rel13-build/signoff/lre/report.json \
      -o /var/cache/h-power/flow/12_eco.def -o /var/cache/h-power/flow/12_eco.v
    make power-bad-cases  # the same variables and options but the sign-off report

The ``-o`` options keep make from rebuilding the layout behind the two
copied files. Both targets passed, in 15 s and 9 s.

How the split is made
=====================

A group is one register array of a module instance on one clock, found from
the instance names of the flat netlist (``u_tx_cross.line_q[3][127]`` is
entry 3 of ``line_q`` in ``u_tx_cross``). Arrays of 32 flops or more get a
row of their own, and the other registers of the module share one. The
power session also reports each entry of a two-dimensional array, and each
module. An array that the RTL packs into one vector shows as one group, so
the 16 commit entries are one ``word_q`` of 1,024 flops.

The clock pin figure is the internal power that a register loses when its
clock pin alone is given no activity, which is how the SRAM clock pins were
already split. Every other pin keeps its activity and duty from the SAIF,
because the flop's clock pin tables depend on the state of D, SE, SI and QN.

Leaf buffers are the drivers of the register clock nets. A group is given
the leaf power of each net on which it holds more than half the sinks,
split by sink count. Where a net clocks that group alone the figure is
exact ("alone" in ``split.rst``), and the rest is an estimate. On other nets
the leaf stays with the tree, and so does everything above the leaves
(1.03 mW of clk_core's 7.67 mW at 1.125 GHz).

The activity is the fraction of its clock's cycles in which a register's
output toggles, read from the SAIF. For a flop that is clocked in every
cycle this equals the fraction of edges with D != Q, so we report it as
that rate. The SAIF carries no enables, so writes that leave a bit
unchanged are not seen. The busiest register of a group gives a lower
bound on how often the group's gate would have to open.

Results
=======

Power of the largest groups, dynamic, from ``split.rst``. The share is of
clk_core's register power (17.90 mW and 19.05 mW).

======================== ====== ============= ============= ====== ========= ==============
Group                    Flops  Registers     Leaf buffers  Share  of them   Q toggles,
                                1.125 / 1.2   1.125 / 1.2          alone     mean / max
                                GHz (mW)      GHz (mW)
======================== ====== ============= ============= ====== ========= ==============
u_tx_cross (clk_core)    7,182  9.28 / 9.89   3.50 / 3.74   51.8%  71%       1.62% / 26.95%
u_tx_cross line_q        6,144  7.92 / 8.44   2.90 / 3.10   44.2%  50%       1.76% / 2.99%
u_tx_cross header_q      996    1.30 / 1.39   0.22 / 0.24   7.3%   12%       0.63% / 3.79%
u_commit word_q          1,024  1.31 / 1.39   0.47 / 0.50   7.3%   63%       0.01% / 0.03%
u_capture line_data      512    0.91 / 0.96   0.10 / 0.10   5.1%   0%        21.32% / 22.37%
u_frontend match_data    512    0.78 / 0.82   0.16 / 0.18   4.3%   0%        8.36% / 8.80%
u_capture buffer_wdata   512    0.76 / 0.80   0.13 / 0.14   4.2%   6%        8.36% / 8.81%
u_capture line_q         512    0.73 / 0.77   0.15 / 0.16   4.1%   0%        8.36% / 8.80%
u_frontend port_data_q   512    0.73 / 0.77   0.18 / 0.19   4.1%   0%        8.35% / 8.79%
u_commit need_q          256    0.33 / 0.35   0.08 / 0.09   1.8%   0%        0.01% / 0.03%
u_regions (clk_core)     914    1.23 / 1.32   0.41 / 0.43   6.9%   37%       0.06% / 5.78%
======================== ====== ============= ============= ====== ========= ==============

The clock pins take 17.39 of the 17.90 mW of clk_core's registers, and
their data and output switching the other 0.51 mW. Among the leaf buffers,
777 drive clk_core registers and take 6.65 mW. The array groups are given
4.84 mW of that.

The TX crossing comes to 12.78 mW at 1.125 GHz and 13.63 mW at 1.2 GHz,
registers and leaves together. Its bits toggle in 1.6% of cycles on
average, and 293 leaf nets clock its registers and nothing else. No leaf
net, though, holds more than 37.5% of its sinks in one entry. The 442 leaf
nets with line_q bits carry bits of 8.2 entries on average (1 to 12), so a
gate per entry takes the place of no present leaf buffer, and the gated
subtrees have to be built anew.

The bits of the commit gate and the region table hold their value in more
than 99.9% of cycles on average, and the two take 4.26 mW at 1.125 GHz
(4.55 mW at 1.2 GHz), leaves included. Both sit in the west strip, where a
gate stage would delay the clock of the one-cycle commit check and of the
west port flops, so they need a timing trial before they can be chosen. The
capture and front-end data registers change in 8% to 21% of cycles, so
gating them saves far less per flop.

Totals
======

The power session's existing fields in ``power.json`` equal those of r22's
power run at both periods, and the tables above the new section of
``split.rst`` are unchanged. Liberty power is 50.72 mW and 53.65 mW. With the
21.00 mW of fixed SRAM figures that gives 71.72 mW and 74.65 mW, against
sign-off's 71.76 mW and 74.69 mW, which is the same 0.04 mW (0.1%) that
r22's own split shows. The register groups add up to each clock's register
count and power, and the script fails when they do not.

``make power-bad-cases`` passed. The self-test of the split script has
seven new cases that must fail: a missing group, a group with more power
than its registers, a leaf net with more registers than sinks, a register
on no leaf net, clock pin power above internal power, leaf buffers above
their tree, and a report without groups. On this layout a report short of
one register group now fails as well, beside the two cases that were
there::

    bad case fails as expected: power_split: register groups on clk_core add up to 13238 registers
      and 1.790165e-02 W, the registers to 13239 and 1.790294e-02 W
    bad case fails as expected: Error: power.tcl, 60 power: activity covers 41.22% of pins, below 95%
    bad case fails as expected: Error: power.tcl, 75 power: u_linebuf_0.u_macro/clk toggles 0.9373
      times per clk_core half period of the SDC (constraints/lre_1200_func.sdc), from saif

Not run or weak
===============

- The leaf figures describe r22's tree. A gated layout builds other
  subtrees, and a gate adds its own power, which was not estimated.
- The leaf power of nets shared between groups is an estimate, split by
  sink count, and the tree above the leaves is not split.
- The toggle rate is not the write rate. An entry written with some bits
  unchanged opens its gate in cycles that the SAIF does not show.
- The SAIF is r22's two-state run from a random start, so the first write
  of each register toggles about half of its bits. The workload was not
  simulated again.
- The figures are at the typical corner, like the rest of the power split.
