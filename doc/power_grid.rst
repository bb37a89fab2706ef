Power grid
==========

The block has two supplies, ``VPWR`` and ``VGND``, which the macros' ``vccd1``
and ``vssd1`` join. The grid has met1 rails along the cell rows, vertical met4
straps over the standard cells, and horizontal met5 straps over the whole block,
macros included. A macro grid on every SRAM puts vias from the met5 straps down
to the macro's met4 supply pins. The chip's supply rings feed the block only at
the west and east ends of its met5 straps, and these straps are the block's
supply pins. No strap or rail enters the keep-out. The grid is built by
``flow/pdn.tcl`` from the settings in ``flow/settings.tcl``.

==========  =====  ============  ==========  ==================================
Layer       Dir    Width (um)    Pitch (um)  Purpose
==========  =====  ============  ==========  ==================================
met1        H      0.48          2.72 rows   cell rails
met4        V      1.6           110         rails to met5, clear of macros
met5        H      3.2           60          main distribution, fed at both ends
==========  =====  ============  ==========  ==================================

The pitch is that of one net. The other net's strap lies half a pitch away.

Current
-------

The static drop is judged at the typical corner (1.80 V), and each rail may
drop 3% of it, which is 54 mV.

The ten macros draw 6 mW each, 60 mW in all. The logic is estimated from its
switched capacitance at 104 MHz and 1.8 V:

==========================================================  =========
Part                                                        Power
==========================================================  =========
Data: 86,000 cells, 6 fF each, 15% activity                 26 mW
Clock: 10,000 registers, 10 fF each with the tree, ungated  34 mW
Internal power, taken equal to the data switching           26 mW
Logic in all, rounded up                                    100 mW
==========================================================  =========

With the macros this is 160 mW, or 89 mA. The grid is sized for 100 mA on each
rail, which leaves room for the group-energy revision and for the estimate.

Strap width and pitch
---------------------

A met5 strap of one net runs the die width ``L`` (2528.24 um) and serves a
stripe of the core as high as its pitch ``p``. If the current ``I`` is drawn
evenly over the core height ``H`` (1923.04 um) and the strap is fed at both
ends, the largest drop is at its middle:

.. math::

   \Delta V_5 = \frac{I \, p}{H} \cdot \frac{R_\square L}{8 \, w}
              = 4.68 \times 10^{-4}\ \mathrm{V} \cdot \frac{p}{w}

with the met5 sheet resistance of 0.0285 ohm from the technology LEF. At a
width of 3.2 um and a pitch of 60 um this is 8.8 mV, a sixth of the budget.
The straps take 11% of met5, which carries no signals.

The straps in the top 300 um end at the keep-out, so they are fed from the west
only. Such a strap, ``L_1`` long (2218.04 um), carries the current of its own
length and drops

.. math::

   \Delta V_1 = \frac{I \, p}{H} \cdot \frac{L_1}{L} \cdot \frac{R_\square L_1}{2 \, w}

which is 27 mV before the met4 straps share its load with the straps below.
These straps carry the register strip and the upper half of the north row's
macros. The width keeps this case within the budget.

The met4 straps are short paths between met5 crossings 60 um apart. With the
current density of 19 nA/um\ :sup:`2` spread over 110 um, a 1.6 um strap drops
under 0.1 mV. The met1 rails, fed every 110 um, drop about 0.02 mV, and five
times that where cells are dense. So the met4 pitch is set by the vias that the
rails need and by the tracks it takes from signals, 2.9% of met4. With the
spacing beside each strap and the via stacks down to the rails, the global
router counts about 7% of the met4 tracks and 5% of the met2 and met3 tracks as
taken, and the rails take about a third of the met1 tracks. The router reads
these blockages from the layout, so the flow sets no layer adjustment for them.

Each macro draws 3.3 mA through its two met4 supply columns, which every met5
strap over it crosses, seven of each net.

Feed points
-----------

The flow writes the feed points to ``build/flow/reports/power_sources.toml``
after the grid is built, in the form of the sign-off configuration:

.. code-block:: toml

   [power]
   sources.VPWR = [["met5", 1.60, 1930.88], ["met5", 1.60, 1870.88], ...]
   sources.VGND = [["met5", 1.60, 1900.88], ["met5", 1.60, 1840.88], ...]

Each point lies on a strap, half a strap width in from the die edge. For the
outline of the placement run place-channels (die 2528.24 x 1944.80 um),
``VPWR`` has 58 points and ``VGND`` 59: one at the west end of every strap, and one at
the east end of each strap below the keep-out. The list is made from the
layout, so it must be copied into the sign-off configuration again whenever
the outline changes.

Remaining checks
----------------

The figures above are estimates. Sign-off's IR check computes the drop from the
workload's power on the routed layout, and it is the judge. A few met4 to met5
vias at the corners of the macros' supply rings are not made (``PDN-0110``);
the macro's own met3 ring joins those corners.
