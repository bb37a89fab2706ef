signoff-first
=============

The first whole ``signoff run signoff/fef.toml`` in both modes at all three
corners, on the layout of run route-corridor (commit 63ef8a2 with the flow
of that record: scan chains in bands, balanced trees, the corridor held to
15%). It took 28 minutes on 15 cores, most of it in the DRC deck. The status
lines are in ``runs/excerpts/signoff-first.txt``.

===============================  ==========================================
Check                            Result
===============================  ==========================================
lock, design, size, bench,       pass
coverage, mutants, goals
sdc, constrained, exceptions     pass
grid, macros, placement,         pass (each still had a pending row, which
corners, lvs                     sign-off asks to remove)
rtl, structure, equiv,           could not run: the netlist named a net and
crossings, gatesim, power, ir    an instance alike (``sram_driver_83_2``)
antenna                          923 nets over the met3 ratio
routing                          1 spacing violation on met4 (VGND beside
                                 the macro pin ``din0[21]``)
drc                              m3.2 once (two west pins one track apart),
                                 m4.2 once (the same macro pin), npc.2 eight
                                 times (tie cells)
slack                            setup -0.899 ns (func, ss) on a counter's
                                 increment in the pocket, 77 endpoints;
                                 hold -0.206 ns (func, ff) from scan_in[14]
clocks                           port skew 0.509 ns against 0.5 for
                                 ``u_out_buffer.out_valid``
electrical                       slew over 1 ns on long register-block nets
                                 (202 pins in shift at ss), and 40 ports
                                 with no buffer
record                           no runs/signoff.csv yet (the run lacked
                                 ``--record``)
===============================  ==========================================

Figures from the report: 110,661 placed cells (fill, decap and taps
excluded), cell area 1,076,258 um2, wire 5,919,471 um, 1,175,076 vias,
lines 99.5% and branches 98.6% covered, mutants 96.7% and 95.0% caught.

Each finding led to a change in the flow or the constraints before the next
whole run: the driver nets were renamed, antennas are repaired in rounds
after detailed routing, the met4 straps stop a row short of the macros' pin
edges, an engineering-change stage moves the crowded west pin, tie cells keep
their padding through the route, every switching port gets a buffer after
global placement, and the register block's held access and settings get two
core cycles with assertions. The counter increment and the port skew were
left to the repair of the next layout.
