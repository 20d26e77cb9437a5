====================================================
r27: shift and capture Liberty from the 1.3 database
====================================================

Run r27 is ``make views`` and ``make check-grade-views`` at commit a3fc822
on the routed database of run r22 (``build/flow/12_eco.odb``, rebuilt at
THREADS=8 and equal to r22's GDS byte for byte). It wrote the shift and
capture models at SS and FF with the 1.125 GHz constraints of each mode, and
again with the 1.2 GHz ones, each mode and corner in a layout session of its
own at 4 threads (7 to 11 s a session). The func pair and the LEF came out
equal to the committed ones.

The question was whether any of the four test-mode models would time every
arc that the top times as the func model of its corner does, in which case
it would not be shipped. None does, so all four are committed.

.. list-table:: Arcs at SS, late values at the smallest slew and load
   :header-rows: 1
   :widths: 28 24 24 24

   * - Arc
     - func
     - shift
     - capture
   * - ``cm_valid`` clock to output
     - 340.4 ps from clk_core
     - 406.4 ps from scan_clk
     - as func
   * - ``ring_out_valid`` clock to output
     - 314.5 ps from clk_cfg
     - 384.6 ps from scan_clk
     - 384.6 ps from scan_clk
   * - ``ring_in_valid`` setup, hold
     - 366.5, -162.3 ps to clk_cfg
     - none (false path in shift)
     - 302.5, -88.8 ps to scan_clk
   * - ``scan_in[0]`` setup, hold
     - 286.4, -200.4 ps to clk_net
     - 218.3, -124.1 ps to scan_clk
     - as func
   * - minimum period of clk_core, clk_net
     - 793.9, 1178.9 ps
     - 277.6, 281.6 ps (OCC flops only)
     - as func

In shift every output counts from scan_clk, and only ``scan_in``, the resets
and the OCC controls have input arcs (23 inputs against 673 in func). In
capture, 651 of 673 input arcs and 744 of 780 output arcs equal func; the
ring ports, ``rst_cfg_n`` and ``scan_out[15]`` count from scan_clk, because
the test clock mux gives the cfg domain scan_clk, and move by 64 to 74 ps at
SS and 44 to 51 ps at FF.

Grade: written with ``lre_1200_shift.sdc`` and ``lre_1200_capture.sdc``, the
models differ from the committed ones only in leakage (under 2e-5 relative)
and, in capture, in clk_core's minimum period (7.6e-8 relative at SS, 1.4e-7
at FF), so one set of six models serves both grades and
``compare_grade_models.py`` passes all six.

Checks: ``make check-views`` passed, its self-test failing the seven new bad
cases as expected (among them a capture model equal to func, which a trial
with the func models renamed turned into 1,600 misses). ``signoff run
--only rebuilt`` passed 7 of 7 for ``lre`` and ``lre_1200``, and ``--only
corners`` passed 14 of 14 for ``lre``. A repeat of the four test-mode
sessions gave the same files byte for byte. The models were not used to
time a top.
