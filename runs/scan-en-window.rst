scan-en-window
==============

``make scan-en-window`` with ``SCAN_EN_VIEWS`` set to the hand-off views of
run signoff-rounds (a clean clone of commit 43fb15b, whose final DEF is that
of run signoff-closure), with ``-j3`` and the script of commit 9feff5b.
``scripts/scan_en_window.tcl`` timed ``scan_en`` at ss, tt and ff, each in a
session of its own, in about a minute and 1.1 GB each. The run was made
because the ``scan_en`` window in the integration notes had been measured by
hand on the layout of run route-pass11, and the clock trees of the
signed-off layout arrive about 1.9 ns later.

Each session reads the hand-off netlist, the kit's Liberty of its corner, the
SRAM's typical view and the corner's parasitics, and stops if a driver with a
load has no parasitics. It reads the shift constraints, lifts the case
analysis on ``scan_en``, removes the derates and the uncertainty and gives
``scan_en`` an input delay of 0 against ``core_clk``. The window follows from
the hold and setup slack of every scan-enable pin, for each direction of
``scan_en``, with the arrivals at the ports taken from the port lines of the
path reports. At ss the slow corner's report reads:

.. code-block:: text

   Arrival at the ports after the driving cell (ns): clk 0.161, axi_aclk 0.101, scan_en rising 0.085, falling 0.070
   clock       pins   first    last     change after    change before
   core_clk   16428   1.872   6.648            4.218            1.098
   axi_clk       97   2.976   5.528            1.715            0.492
   all        16525   1.872   6.648            4.218            1.098
   hold     4.218  rise  u_matcher.u_window3.g_entry[26].stored[29]$_DFF_P_/SCE
   setup    1.098  fall  u_regs.g_lane[3].g_cause[4].u_counter.u_gate.u_cell/SCE

The earliest change is set by a window entry's flop that ``scan_en`` reaches
through four cells (1.872 ns) while its clock passes the entry's clock gate
(6.437 ns). The latest change is set by a drop counter's clock gate, which
sits early in the clock tree (3.991 ns) and late in the ``scan_en`` tree
(4.625 ns). ``axi_aclk``'s 97 pins stay inside both bounds.

======  ================================  =====================  ================
Corner  Figure (ns)                       route-pass11, by hand  scan-en-window
======  ================================  =====================  ================
ss      Reaches its pins after the port   1.31 to 6.03           1.872 to 6.648
ss      Earliest change after an edge     2.59                   4.218
ss      Latest change before the next     2.35                   1.098
tt      Reaches its pins after the port   0.80 to 3.37           1.007 to 3.564
tt      Earliest change after an edge     1.39                   2.336
tt      Latest change before the next     1.54                   0.622
ff      Reaches its pins after the port   0.52 to 2.21           0.662 to 2.376
ff      Earliest change after an edge     0.95                   1.514
ff      Latest change before the next     1.01                   0.412
======  ================================  =====================  ================

Two scratch runs checked the result. With input delays on ``scan_en`` placed
at the two bounds at ss, the worst hold slack was -0.0005 ns and the worst
setup slack -0.0002 ns, both zero within the report's rounding. A scratch
copy of the script that keeps sign-off's 5% derate and uncertainty gave
4.684 ns and 1.929 ns at ss, and 1.711 ns and 0.896 ns at ff. That copy is
not in the project.

The script was shown to fail on bad inputs, each at ss:

.. code-block:: text

   scan_en: FAIL cannot read .../nospef/fef_top_ss_100C_1v60.spef
   scan_en: FAIL no path from scan_en to a pin clocked by core_clk
   scan_en: FAIL read_spef fef_top_ss_100C_1v60.spef: Error: 1670 .../cut/fef_top_ss_100C_1v60.spef line 4944449, syntax error

The first had no SPEF, the second a copy of the netlist with the input buffer
of ``scan_en`` tied to 1, and the third the first 150 MB of the SPEF. Each
exited with status 1.

The route-pass11 figures could not be repeated, because their inputs were not
kept, so the method behind them is unknown. The driving cells of the
constraints stand in for the tester's drivers, and a capture at the functional
period was not timed. The group-energy revision was not measured, because its
wires short.
