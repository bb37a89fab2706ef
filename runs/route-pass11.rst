route-pass11
============

``make gds`` with ``FLOW=/var/cache/fef/pass11/flow`` on the flow of commit
c37ef9a less the frozen outline, which was set after the floorplan had run
and gives the same die. It took 16 minutes on 8 threads from synthesis to
GDS. The whole sign-off run on this layout is run signoff-second.

Changes since run route-corridor
--------------------------------

Each came from a report line of run signoff-first or of the passes between:

* The held register access and the settings get two core cycles, with
  assertions (read path -3.27 ns before).
* Antennas are repaired in rounds after detailed routing (931 nets before).
* The met4 straps stop a row short of the macros' pin edges (m4.2), and the
  engineering-change stage moves ``lane3_data[47]`` one track (m3.2).
* Every switching port gets a buffer after global placement (40 had none).
* The AXI chain is the last one and its ports are timed against ``axi_clk``
  (hold -0.21 ns at ff from ``scan_in[14]``).
* Hold is repaired at ss, tt and ff, and to 0.15 ns on the routed wires (hold
  -0.11 ns at tt on the held access into the counters).
* The routed clock trees are evened out before the routed repair (a counter's
  flops 2.2 ns apart).
* Tie cells and ``and2_0`` keep a site free each side (npc.2, nine pairs).

Two changes were tried and not kept. Rounding the west pins from one snapped
start moved a single pin by a track and sent the global placement elsewhere
(17,400 tracks of placed overflow against 15, a lane's counters in the band).
An inclusive region for the register block over the strip, the corridor and
the pocket packed the strip and gave 4,374 to 5,713 tracks placed and 12,220
to 12,600 after the tree.

Results
-------

.. code-block:: text

   flow: die 2528.24 x 1944.80 um, core 2507.92 x 1923.04 um, placeable 1548554 um2, utilization 53.2%
   Total          1840365        738783           40.14%             2 /  2 / 602
   flow: cts mean arrival ss core_clk 4.198 ns, axi_clk 4.229 ns
   flow: clock tree setup WNS 0.237 ns, TNS 0.000 ns, hold worst 0.050 ns (layout mode, ss and ff)
   Total          1840019        806861           43.85%             4 /  4 / 2256
   flow: antenna round 1, 842 nets over the ratio
   flow: antenna round 2, 0 nets over the ratio
   flow: eco moved pin lane3_data[47] to 1.00 678.30 on met3

================================  ===============  ==============
Figure                            route-corridor   route-pass11
================================  ===============  ==============
Placed overflow                   122              602
Overflow after tree and repair    2,507            2,256
Router violations                 2                1, then 0
                                                   after the ECO
Antenna nets after routing        931              0
Routed repair, setup / hold       -3.27 / -        +0.028 / +0.151
Wire length                       5,919,471 um     5,685,681 um
Vias                              1,175,076        1,097,605
================================  ===============  ==============

The routed repair's own figures rest on the platform's single extraction
model. Sign-off extracts each corner with the kit's rules and read setup
-0.59 ns at ss on 18 endpoints, and 83 pins over the slew limit, on long
nets of the register block (run signoff-second). The routed repair left 80
pins over their limits, and its third round was undone because most of its
new cells did not route in the crowded north-east.

On this layout the project's checks passed: the floorplan check (16 chains,
the last on ``axi_aclk``), the cell count (107,595 placed cells, +25.1%
against 86,000, utilization 53.20%), the scan flush through all 16 chains of
the routed netlist, the four-state reset run (11 control outputs), and the
equivalence of the routed netlist with the RTL (23 s). The hand-off views
were written at all three corners, each in 23 to 40 s.

``make ci`` in a fresh clone of commit ad23755, which has the outline frozen,
rebuilt this layout from synthesis: the same placement, the same routed
repair figures and the same engineering change, with the first 100,000 lines
of the final DEF identical. It passed all six steps in 32 minutes.
