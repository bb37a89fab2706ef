signoff-fourth
==============

``make signoff`` on commit 1ada3c8, whose placement moves each SRAM read
capture register, with the buffers before it, to its data pin (commit
98a06b2), and whose engineering change keeps all of its edits inside one
incremental global route (commit 1ada3c8). The sign-off command ran in both
modes at all three corners; its status lines are in
``runs/excerpts/signoff-fourth.txt`` and its recorded figures in
``runs/signoff.csv``.

Moving the capture registers took 610 cells to their pins, by up to
1,673 um, after global placement, which itself did not change: placed
overflow stayed at 1 track, and 393 after the tree and repair. The worst read
path now runs straight from the pin into its register, and the slack of every
macro's read at ss rose from +1.229 ns at worst to +3.624 ns.

=====================================  ==============  ==============
Figure                                 signoff-third   signoff-fourth
=====================================  ==============  ==============
Setup, func, ss                        -0.600 ns       -0.171 ns
Endpoints missing setup, TNS           36, -6.39 ns    5, -0.40 ns
  of them in the register block        5               2
Setup, func, tt and ff                 +2.269, +2.980  +2.190, +2.961
Hold, worst corner                     -0.021 ns (ff)  +0.025 ns (ff)
Shift mode setup, ss                   +6.516 ns       +8.986 ns
Pins over the slew limit, ss           4 (1.30 ns)     2 (1.019 ns)
Clock-pin slew at tt                   139.6 ps        155.7 ps (41
                                                       pins over 150)
Worst SRAM read setup at ss            +1.229 ns       +3.624 ns
Worst SRAM read hold at ff             +5.060 ns       +4.792 ns
=====================================  ==============  ==============

The run failed two checks that ``signoff/pending`` did not list:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 368 s
         fail ss_100C_1v60: 2 of 114219 loaded nets have no or partial parasitics (unrouted or open?):
         att_motion_x[4], att_motion_x_4__port34707
   FAIL  clocks       14 of 16 items passed, 817 s
         fail slew/func/tt_025C_1v80: 155.66 ps (at most 150), u_regs.g_lane[1].g_cause[2].u_counter.q[4]$_DFF_PN0_/CLK;
         41 of 16065 pins over

The two nets are those of the port buffer that the engineering change
restores on ``att_motion_x[4]``. The routing check found them routed with no
open; the buffer's instance name, ``att_motion_x[4]_port39098``, held the
port's bus brackets, and the parasitics check read its nets as partly
without parasitics. The stage now names the buffer without brackets.

The parasitics error also stopped the power and IR runs, whose parasitics
no longer fitted the layout. On the layout of commit cfe1223, with the buffer
renamed and otherwise the same engineering change,
``signoff run ... --only parasitics,slack,electrical,clocks,antenna`` passed
the parasitics and antenna checks and read setup, hold, slew and the clock
slew exactly as above, and ``--only power,ir`` passed: 171.8 mW on the
workload at tt (117.7 mW of it the macros, an estimate on their typical
view), and a static drop of 0.51% (9.26 mV) on VGND and 0.45% on VPWR. The
other checks, DRC (kit deck, 0 markers) and LVS among them, passed in this
run on the layout before the rename and were not repeated.

The project checks passed (floorplan and chains, scan flush through the 16
chains, four-state reset with 11 control outputs, equivalence), except the
listed cell count and bench phase; the cell count also named the bracketed
buffer as a cell of no class, which the rename mends.

The clock-pin slew is new: the counters' registers behind their clock gates
in the strip got slower edges at tt once the capture registers had moved,
and this was not taken further. It stands in ``signoff/pending``.
