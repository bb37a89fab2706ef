eco-reset-clock
===============

The engineering-change stage of run release with three additions, run on the
same routed layout in a scratch copy and judged with ``signoff run --only
slack,electrical,clocks,antenna,parasitics``. The register block's reset copy
(``u_regs.u_block_reset.stage``) took its clock from ``clkbuf_11_9__f_clk``,
1.391 ns earlier at ss and 162 um away, because its path into two counters'
clock gates missed by 0.107 ns in run release while the gates are clocked
2.9 ns before it. Eight clock gates got a clock buffer ahead of their clock
pins, chosen on the routed layout before the setup repair. Every SRAM input
whose driver stood over 100 um from the pin got a buffer at the pin (188
inputs), and the repairs kept slews 3% under the limit.

==============================  ====================  =====================
Figure (sign-off)               release               eco-reset-clock
==============================  ====================  =====================
Setup at ss                     -0.107 ns, 7 ends     -0.474 ns, 4 ends
Recovery at ss                  pass                  -0.089 ns, 15 ends
Hold at ff                      -0.004 ns             +0.023 ns
Slew over 1 ns at ss            4 pins (1.010 ns)     3 pins (1.017 ns)
Clock-pin slew at tt            7 pins (153 ps)       7 pins (153 ps)
Antenna nets                    1                     0
==============================  ====================  =====================

The earlier clock cut the removal slack of the copy's near loads
(``u_regs.pulse_q``, clocked 0.7 ns after it at ff), and the hold repair mended
them with a ``dlygate4sd3_1`` and a ``clkbuf_1`` right behind the copy's bypass
multiplexer, on the trunk that also feeds the far counters:

.. code-block:: text

   6.8593 ^ u_regs.u_block_reset.u_bypass/X (sky130_fd_sc_hd__mux2_4)
   8.0384 ^ hold43466/X (sky130_fd_sc_hd__dlygate4sd3_1)
   8.3684 ^ hold43467/X (sky130_fd_sc_hd__clkbuf_1)
   ...
  -0.0890   slack (VIOLATED)   recovery, u_regs.g_lane[2].g_cause[7].u_counter.q[22]

The reset copy keeps its clock from here on. The counters' gates are given
later clocks instead (run eco-skew), which helps their enables and the
recovery of their registers and leaves the removal of the near loads alone.
No SRAM input net failed the antenna rule.
