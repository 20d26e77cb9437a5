=========================================================
r37: recorded run of the first repair layout, stopped
=========================================================

Run r37 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working
tree of commit 544d16a, on run r36's layout. All 24 own steps passed,
``bench-long`` and ``repair-mutants`` among them, and ``lre`` ended in
``SIGNOFF PASS`` (29 passed):

.. code-block:: text

   figures: ... synth_cells=39999 ... power_mw=60.348 period_ns=0.88889
            setup_slack_ns=0.081426 hold_slack_ns=0.007254 ...
   SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, levels, faults, record

Coverage passed at 99.41% of lines and 98.89% of branches, but three of the
branches it missed were new ones in the packer that no input can reach:

.. code-block:: text

   rtl/packer.sv:164  if     end else if (started && !bus_trailer && !queued_trailer) begin
   rtl/packer.sv:186  if     if (kill) begin
   rtl/packer.sv:197  elsif  if (kill) begin

The closing cycle always leaves the sequencer in Header, where the abort
flag holds it, so the line steps never see the flag, and the prepare
register is empty only between packets. We stopped the run during
``lre_1200`` and took the branches out (commit 3e30d05), which also
removed the packet-on-the-wire flag and the slots' header flags. The
layout is built again from that commit in run r38. Sign-off's drawn
mutants caught 26 of 30 and 20 of 20 (survivors 6, 8, 21 and 26, as in
release 1.4); the drawn survivor 106 of commit 13de2cd, a start that ignores
the abort flag, is caught by the bench's resets run since commit 9915150.
