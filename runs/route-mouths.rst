route-mouths
============

``make gds`` on the netlist of commit f755347 (88,752 cells) with the flow of
commit 2450b18 less its global-route rounds (6 threads), then
``signoff run signoff/fef.toml --only slack,electrical,routing,antenna,clocks``
on the layout.

The corridor's two ends held to 30% while placing took placed overflow from
1,486 to 13 tracks (run place-stability), global routing ended at 1,648, and
detailed routing with one violation, which the engineering change removed.

.. code-block:: text

   Total          1840876        776133           42.16%             2 /  2 / 13
   flow: cts mean arrival ss core_clk 5.949 ns, axi_clk 5.980 ns
   Total          1840490        838073           45.54%             4 /  4 / 1648
   flow: antenna round 1, 840 nets over the ratio
   flow: antenna round 2, 0 nets over the ratio

Sign-off on this layout:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 115 pins over; worst antbuf36951/A 5.277 ns (at most 1), _127955_/B1 3.41 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 11 pins over; worst rebuffer20032/Y 799.1 fF (at most 501.7), rebuffer7829/X 731.7 fF (at most 585.9)
   OPEN  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -2.0727 ns (at least 0), u_regs.u_request_sync.stage2$_DFF_P_/Q to u_regs.g_lane[2].g_cause[7].u_counter.q[30]$_DFF_PN0_/D; 75 of 32626 endpoints miss, by 39.18 ns in all
   PASS  routing      6 of 6 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/ss_100C_1v60/core_clk: 0.56004 ns (at most 0.5), u_out_buffer.g_skid[0].u_entry.q[40]$_DFF_P_/CLK at 6.07, mean 6.63; 144 of 1053 port registers over

What it decided
---------------

* The worst path runs through a counter's carry chain, with one net of 864 fF
  and 1.9 ns inside it: the counters' bits were still spread along the read
  multiplexer. Hold passed (+0.083 ns). This led to the counters' registered
  byte carries (commit c6b43b7).
* The tree of core_clk was 17 to 19 cells deep with a mean arrival of 6.63 ns
  at sign-off, and port registers fell outside 0.5 ns of it. This led to the
  bound on the sink clusters (run clock-trees).
* The flow's own routed report in func mode gave +0.126 ns of setup on the
  same layout, while the routed repair read -1.657 ns. Neither is sign-off's
  figure; the routed report's parasitics are not sign-off's.
