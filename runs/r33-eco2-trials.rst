====================================================================
r33: ECO 2 of release 1.4.1 on release 1.4's routed database, trials
====================================================================

Run r33 took release 1.4's routed database (``build/flow/12_eco.odb``,
byte for byte run r32's) through the ECO stage ``flow/eco2.tcl`` four
times at 8 threads, in the build folder ``/var/cache/rtl14-build``, each
time from the same database. The stage takes about 11 seconds. Each trial
below changed one cause that the one before showed. The last one (commit
3f25a86) was given the project's own checks and sign-off's frozen,
structure, equiv, slack and electrical checks, as listed at the end.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Trial
     - What it showed
     - Fix for the next
   * - A: gates chosen in the order of the list, cuts at the flops' D
       pins
     - Worst setup at SS with the flow's constraints (1.2 GHz) -55.5 ps
       on 20 endpoints, TIMEOUT's flops. The address came through release
       1.4's inverter of it (``_47440_``, 13 loads, 211 ps slew) into a
       NOR2 in cluster 3_2, 24 um from its AO21. The zero check had taken
       the near spares first. The read data and access result paths kept
       +5.0 and +16.7 ps behind an inverter and an OAI21 two clusters
       apart.
     - Gates at the cut pins choose first, then the zero check from its
       output back. The TIMEOUT select takes an inverter of its own. The
       read data bit is cut in front of the multiplexer's last AO222 (pin
       B1), whose other terms arrive later.
   * - B: as A with that order and cut (commit e0047eb)
     - Worst new path +49.8 ps, block WNS +10.4 ps (release 1.4: +10.3 ps,
       another path), hold on new paths +67.9 ps at FF, no router
       violation, 64 nets routed again. The floorplan check of 1.4.1 found
       version 0x02 still: bit 0 also reaches ``_47709_ A3``, which
       placement's tie repair had put on a tie-low copy of ``u_tie_0``
       (``_47709__4968``).
     - The stage moves that pin onto ``u_tie_1`` as well.
   * - C: as B with the second pin of bit 0 (commit da97748)
     - Version 0x03, floorplan check of 1.4.1 passes. The equivalence
       check against the patched RTL had not ended after 18 minutes (the
       same check on release 1.4 takes 14 seconds).
     - The checker gets a copy of the netlist in which the spare flop
       bears its RTL register's name, ``13_eco2.registers``. The change's
       nets are named ``eco2_*``.
   * - D: as C (commit 3f25a86)
     - Equivalent in 20 seconds. Timing and layout as C.
     -

Figures of trial D
==================

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.4 (r31)
     - Trial D
   * - spare cells reconnected
     - 0 of 480
     - 29 (28 gates, one flop)
   * - cells added, removed, resized, moved (sign-off frozen)
     - 
     - 0, 0, 0, 0
   * - nets routed again (sign-off frozen)
     - 
     - 67
   * - router violations
     - 0
     - 0
   * - worst setup through the spares at SS, 1.125 / 1.2 GHz
     - 
     - +105.2 / +49.6 ps
   * - worst hold through the spares at FF
     - 
     - +67.5 ps
   * - block setup at SS, 1.2 GHz, all modes (sign-off slack)
     - +23.8 ps
     - met (72 of 72 items)
   * - clk_core sinks at SS, latest arrival, spread
     - 13,229, 305.0, 54.2 ps
     - 13,230, 305.0, 54.2 ps
   * - LEF
     - release 1.1's
     - release 1.1's byte for byte

Some lines of the reports::

    build/eco2/flow/13_eco2.paths_lre_1200_slow.rpt
    setup        u_regions.timeout[5]$_DFFE_PP_/D                  49.6
    setup        u_regions.reg_status[1]$_DFFE_PP_/D               75.4
    setup        spare_4_3_flop/D                                  87.3
    setup        u_regions.reg_rdata[3]$_DFFE_PP_/D               105.5

    build/eco2/flow/13_eco2.layers.rpt
    placed cells other than vias that differ: 0
    layers that differ: 19/0 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0

    build/eco2/flow/equivalence-eco2/run.log
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free

What ran on trial D, and what did not
=====================================

Ran: the views (the LEF equals release 1.1's; six new Liberty models), the
view check, the clock, interface, gate and path reports, the floorplan
check of 1.4.1, the cell and pin checks, the per-layer GDS report, the own
equivalence check, and sign-off's frozen and structure checks of
``lre_eco2``, its equiv check, and slack, electrical and routing of
``lre_eco2_1200``. Not run here: the bench of the patched copy (its patch
was not written yet), scan shift and the four-state runs of 1.4.1, power,
IR, DRC and LVS. Run r34 runs them all.
