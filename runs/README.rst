====
Runs
====

``runs.csv`` has one row per run, and a run that decided something also has
a record here (``rNN-*.rst``) with its reports, diagnosis and fix.
``signoff.csv`` holds the figures that the last sign-off run with
``--record`` wrote for each configuration, against which later runs are
compared: run r38 for ``lre`` and ``lre_1200`` (release 1.4.2), and run r34
for ``lre_eco2`` and ``lre_eco2_1200`` (release 1.4.1, which runs at its own
commit e37000e, where the file also holds run r31's figures of release
1.4).

.. list-table:: Columns of ``runs.csv``
   :header-rows: 1
   :widths: 24 76

   * - Column
     - Content
   * - run, commit
     - run name and the commit it built (``+`` means a working tree with
       changes on top of that commit)
   * - stage
     - last stage reached (``7_place`` is placement, ``11_final`` the routed
       and filled layout, ``signoff`` the whole flow to GDS followed by the
       sign-off run)
   * - n_regions
     - ``N_REGIONS`` of the build
   * - synth_cells, placed_cells
     - cells after synthesis, and placed cells without taps and fill
   * - utilization_pct
     - placed cells and macros over the core area, as the run's own
       report gives it
   * - wns_clk_core_ps, wns_clk_net_ps
     - worst setup slack at SS. Placement runs give it per clock with ideal
       clocks, sign-off runs the worst over all modes, and a trial run the
       flow's own figure, as its notes say.
   * - tns_ps
     - total negative setup slack at SS
   * - hold_ps
     - worst hold slack over all modes at SS and FF
   * - overflow
     - global route overflow
   * - drc
     - DRC markers judged by sign-off
   * - die_area_um2
     - die area. The die is fixed at 222.75 x 148.50 um from commit
       2e1f3bf on. Before that the floorplan derived it from each netlist.
   * - std_cell_area_um2
     - area of the placed standard cells without fill, decap and tap cells,
       as the sign-off layout check measures it

An empty field means that the run did not measure that figure, never that it
was zero. Hold, overflow and DRC are empty for placement runs, because those
stop before the clock trees and routing. The die area of r00 and r01 was
derived from their netlists and not recorded, and the standard-cell area was
first recorded in r03. Run r05 recorded only the clock figures of its trial.
The sign-off runs report setup slack over all clocks together from r03 on, so
``wns_clk_net_ps`` is empty there. Run r04 judged the r03 layout again, so
its areas are those of r03.
