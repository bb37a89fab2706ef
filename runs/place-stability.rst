place-stability
===============

``make place`` on the netlist of commit ff78a20 (88,752 cells) with the
floorplan of the flow, once with the nominal pins and once with
``lane3_data[47]`` moved one met3 track up, as the engineering-change stage
moves it after routing. The pin was moved by a few lines of Tcl ahead of the
placement in a scratch copy of the flow, which is not committed. Rows from
runs before this one are read from their logs.

Cause
-----

The timing-driven global placer repairs its netlist between spreading steps,
and can also spread registers along paths that long wires make late. Every
run that ended far from the others had one of these two in its log and the
others did not: a second or third repair pass late in the spreading, or
registers spread along late paths. The wire length at the placer's first look
at the routes is already high in those runs, so the placement had gone
elsewhere before the routes were considered.

.. code-block:: text

   run before route-pass11, one pin a track off (17,400 tracks):
   [INFO GPL-0107] Timing-driven: repair_design delta area: 73678.163 um^2 (+8.18%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 16818.631 um^2 (+1.73%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 12065.322 um^2 (+1.22%)

Fix
---

The placer now repairs once, when the overflow has come down to a quarter
(``-keep_resize_below_overflow 0.25``), and the tools' hook turns the
spreading of registers off. Repair after the placement takes over the rest.
Placing with no repair at all, with the placer looking at the routes in full,
was steady too, but left a third more overflow, and the layout built on it
still had 45,378 violations when detailed routing ended (that run was
stopped there).

Results
-------

=====================================  ==============================  ===========  ============  ==========
Netlist and pins                        Repair passes in placement      Registers    Wire (um)     Placed
                                                                        spread                     overflow
=====================================  ==============================  ===========  ============  ==========
route-pass11 era, nominal               +8.60%, +0.53%                  0            4,307,663     15
route-pass11 era, one pin a track off   +8.18%, +1.73%, +1.22%          1,172        5,370,158     17,400
ff78a20, nominal, no spreading          +8.18%, +2.02%                  0            5,040,342     11,580
ff78a20, pin moved, no spreading        +8.38%, +0.68%                  0            4,339,421     7
ff78a20, nominal, no repair             none                            0            4,491,172     1,975
ff78a20, pin moved, no repair           none                            0            4,514,420     2,225
ff78a20, nominal, one pass              +6.20%                          0            4,364,724     1,486
ff78a20, pin moved, one pass            +6.37%                          0            4,373,123     740
=====================================  ==============================  ===========  ============  ==========

With one pass the two cases differ by 0.2% in wire, against 17% before. The
overflow still differs by a factor of two at this level, which the clock
tree, the repair and global routing then raise to a few thousand tracks in
both. The placement of the nominal case was the same on 6 and 8 threads.

Not checked: other pins than ``lane3_data[47]``, other seeds, and whether
the one-pass placement keeps its spread after the group-energy revision's
netlist replaces this one.
