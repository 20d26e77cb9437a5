=================================================
r36: first layout of the two protocol repairs
=================================================

Run r36 laid the block out from the repaired RTL at 8 threads in the build
folder ``/var/cache/rtl15-build``, first at commit 13de2cd and then, after
one change found at placement, at 34ea744. It judged the repairs at
placement, routed the second netlist to the GDS, wrote the views, and ran
sign-off's slack, electrical and power checks of ``lre_1200`` on it.

Placement
=========

Synthesis of 13de2cd gave 40,110 cells (38,949 in release 1.4). The latest
``clk_core`` path at placement, with the flow's constraints of the 1.2 GHz
grade at SS and ideal clocks, was new: from the time base through the
sweep's 17-bit age compare and the slot decode into the enables of the 256
aged flags.

.. code-block:: text

   Startpoint: u_scheduler.now_q[1]$_DFFE_PP_
   Endpoint: u_scheduler.aged_q[172]$_DFFE_PP_
     32   51.20  558.62 ^ rebuffer4325/Y (BUFx3_ASAP7_75t_L)
      1  137.71  696.34 ^ _65926_/Y (OA332x1_ASAP7_75t_R)
                 30.92   slack (MET)

Commit 34ea744 registers the sweep's decision and its slot before a flag is
set. Synthesis then gave 40,005 cells, and the latest path at placement
became the retire unit's packet base increment (+30.5 ps), which the
repairs do not touch. clk_net kept +74.1 ps on the packer's CRC term.

Routed layout
=============

======================================= ================
Figure (flow's report, 1.2 GHz grade)   r36, 34ea744
======================================= ================
setup at SS, clk_core, after the ECO    +21.2 ps
hold at FF, clk_core                    +10.3 ps
setup at SS, clk_net                    +118.7 ps
utilization, SLVT share                 54.7%, 3.9%
router violations                       0
======================================= ================

``make views`` wrote six new Liberty models, and the LEF came out byte-equal
to the committed one (release 1.1's). ``make check-views`` and ``make
check-grade-views`` passed. ``signoff run signoff/lre_1200.toml --only
slack,electrical,power`` passed all three (72 of 72 slack items) with power
62.524 mW, setup +25.9 ps and hold +7.3 ps, so the layout went on to the
recorded run r37. Nothing else of sign-off was run here.
