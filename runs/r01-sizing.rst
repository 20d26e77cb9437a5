=====================================
r01: first synthesis and region count
=====================================

The first full synthesis at eight regions gave 49,901 cells, and placement
brought that to 55,505 placed cells (taps aside). The plan put the block at
about 50,000 placed cells, with ``N_REGIONS`` as the knob, so the block was synthesized
at four and six regions as well. Each region costs about 1,430 cells, more
than the 900 the plan assumed, and the TX crossing alone is near 30,000 cells
of flops and their enable and read multiplexers.

.. list-table::
   :header-rows: 1

   * - N_REGIONS
     - synthesized cells
     - placed cells
     - clk_core WNS (ps)
     - clk_net WNS (ps)
   * - 8 (r00)
     - 49,901
     - 55,505
     - +29.8
     - +232.4
   * - 6
     - 47,118
     - not placed
     -
     -
   * - 4 (r01)
     - 44,237
     - 49,369
     - +27.9
     - +142.3

Four regions come nearest 50,000 placed cells, so ``N_REGIONS`` is 4 from
commit 7bcefe9 on. Slack is from placement at the slow corner with ideal
clocks, the flow constraints, 5% derates and the setup uncertainty, so the
tree's latency and skew are not in it yet. Both clocks are inside the 5%
bar of the trial netlist (-44 ps on clk_core and -64 ps on clk_net).

The r00 run also showed -244.6 ps on clk_cfg. It was a scan link from a
lockup latch on clk_net into a flop of the register bridge, which the
crossing bounds did not cover. The chains are now ordered net, core, cfg,
so every domain change is a bounded core crossing. r00 ran on the working
tree after commit 1e01357, with edits that landed later in the day.

Unchecked here: clock trees, hold, routing and anything the sign-off command
measures on a routed layout.
