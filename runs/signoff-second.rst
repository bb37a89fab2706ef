signoff-second
==============

``signoff run signoff/fef.toml -D flow=/var/cache/fef/pass11/flow --record``
on the layout of run route-pass11, in both modes at all three corners. It took
24 minutes on 15 cores. The status lines of the repeated run are in
``runs/excerpts/signoff-second.txt``, and ``runs/signoff.csv`` holds its
recorded figures.

26 checks passed, among them the DRC deck, LVS, routing (no router
violation, no open or short), antennas, the grid, IR drop, power, the clock
trees, the gate-level runs, the equivalence and crossing checks, coverage and
mutants. Setup at ss in func and the electrical limits stay open under their
pending rows. The run's verdict was FAIL only because two rows of
``signoff/pending``, for antennas and the record, no longer had anything
failing under them; they were removed, and the same run was started again
(``build/signoff/full4``) to give the verdict with the corrected list:

.. code-block:: text

   SIGNOFF OPEN fef (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1452 s
   PASS  lvs          10 of 10 items passed, 937 s
   PASS  routing      6 of 6 items passed, 541 s
   PASS  clocks       16 of 16 items passed, 580 s
   OPEN  slack        44 of 45 items passed, 273 s
         fail setup/func/ss_100C_1v60: -0.59093 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q to
         u_regs.g_lane[3].g_cause[7].u_counter.u_gate.u_cell/GATE; 18 of 32625 endpoints miss, by 3.839 ns in all
   OPEN  electrical   9 of 19 items passed, 259 s
         fail slew/func/ss_100C_1v60: 83 pins over; worst rebuffer10789/A 7.529 ns (at most 1)

=====================================  ==============  ==============
Figure                                 signoff-first   signoff-second
=====================================  ==============  ==============
Setup, func, ss                        -0.899 ns       -0.591 ns
Endpoints missing setup                77              18
Hold, worst corner                     -0.206 ns (ff)  +0.118 ns (ff)
DRC markers                            10              0
Router violations                      1               0
Antenna nets                           923             0
Placed cells (sign-off's count)        110,661         107,595
Cell area                              1,076,258 um2   1,064,953 um2
Wire length                            5,919,471 um    5,685,681 um
Power (workload, tt)                   -               170.8 mW
IR drop                                -               0.59% (10.7 mV)
Clock latency / skew                   -               4.57 / 0.85 ns
Port skew                              0.509 ns        0.407 ns
Clock-pin slew at tt                   -               118.8 ps
=====================================  ==============  ==============

Of the 170.8 mW, 117.7 mW are the ten macros at the configured 6 mW each and
their switching. The figures that include the macros rest on their typical
view, derated by 10%, and are estimates.

The setup misses all lie in the register block: the core reset and the
counters' enables into the counters' clock gates, and the counters'
increments, whose nets run through the north-east where the strip, the
corridor and the pocket meet. The slew misses are long nets there too, which
the routed repair could not rebuffer: most of its new cells did not route in
that congestion. Neither was worked further in this run.
