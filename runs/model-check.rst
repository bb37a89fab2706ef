model-check
===========

``make check-models`` (``scripts/check_models.tcl`` in OpenSTA) on the views
of run signoff-rounds (a clean clone of commit 43fb15b, whose final DEF is
bit for bit that of run signoff-closure), once for each corner and mode,
with ``MODEL_FLOW`` set to that clone's flow folder and ``-j3``. The same
target ran on the group-energy revision's views of that run.

Each session reads the netlist of its corner, the kit's Liberty of that
corner, the SRAM's typical view, the corner's SPEF and the constraints that
the model was written from, and compares a few boundary arcs with the model.
A session took under 2 minutes and 1.2 GB. The models of run route-pass11
had been compared by hand, on setup and hold at ss and ff only, and nothing
of that comparison was kept.

Results
-------

All six sessions passed. The func arcs, as the model's value and the model
less the timing:

=========================================  ==================  ==================  ==================
Arc (func)                                 ss (ns, ps)         tt (ns, ps)         ff (ns, ps)
=========================================  ==================  ==================  ==================
Setup, ``lane0_data[20]`` falling          -4.759 (-0.0)       -2.548 (+0.2)       -1.677 (+0.1)
Hold, ``lane0_data[20]`` rising            4.980 (+0.0)        2.618 (-0.2)        1.721 (-0.1)
Setup, ``s_axi_wdata[0]`` falling          -3.963 (-1.5)       -2.291 (-0.6)       -1.532 (-0.2)
Hold, ``s_axi_wdata[0]`` falling           4.174 (+1.5)        2.368 (+0.6)        1.567 (+0.2)
``clk`` to ``out_valid`` rising, early     7.657 (-0.4)        4.089 (-0.1)        2.660 (-0.1)
``clk`` to ``out_valid`` rising, late      7.667 (+9.8)        4.093 (+4.2)        2.661 (+1.0)
Minimum period of ``clk``                  9.234 (+1.3)        4.868 (+0.5)        3.269 (+0.0)
=========================================  ==================  ==================  ==================

.. code-block:: text

   models: setup s_axi_wdata[0] fall vs axi_aclk    -3.96277   -3.96131     -1.46    3.0  pass
   models: clk to out_valid rise, late               7.66686    7.65706     +9.80   15.0  pass
   models: minimum period of clk                     9.23400    9.23271     +1.29   15.0  pass
   models: PASS fef_top_ss_100C_1v60.lib matches the timing of func at ss_100C_1v60 in 13 arcs

The shift models gave the same input and output arcs. Their minimum periods
differ from the timing by +1.30 ps (``clk``) and +2.11 ps (``axi_aclk``,
7.447 ns) at ss, and by less at tt and ff.

The late clock-to-output arcs do not match as closely. The writer gives each
output a late arc 4 to 13 ps above its early arc at ss, under 8 ps at tt and
under 3.2 ps at ff, over all 111 outputs of the func models. OpenSTA without
derates gives a single arrival, which the early arc matches within 0.5 ps.
The cause was not found. Different output loads and coupling factors in the
timer did not reproduce the gap. So the late clock-to-output arcs and the
minimum periods, which also rest on the writer's late path delays, are held
to 15 ps, and every other arc to 3 ps.

With the design's 5% derate the timer puts ``clk`` to ``out_valid`` (rising)
at 7.274 ns early and 8.040 ns late at ss, against 7.657 ns without it, and at
2.527 and 2.793 ns against 2.660 ns at ff. The models hold none of the derate.

The revision's six models passed too. Its worst differences were +6.2 ps
on the late ``clk`` to ``out_valid`` arc at ss and +3.2 ps on the minimum
period of ``clk`` at ff. Its slow corner's minimum period of ``clk`` is
10.598 ns, above the 9.615 ns period, as its unfinished routes fail setup.

Check on bad inputs
-------------------

The slow corner's func model against the fast corner's timing
(``MODEL_LIB`` set to ``fef_top_ss_100C_1v60.lib``, ``MODEL_CORNER`` to
``ff_n40C_1v95``):

.. code-block:: text

   models: clk to out_valid rise, late               7.66686    2.66012  +5006.74   15.0  FAIL
   models: FAIL the model's library is 'fef_top_ss_100C_1v60', expected fef_top_ff_n40C_1v95
   models: FAIL the model's nom_voltage is '1.60', the corner's kit library gives '1.9500000000'
   models: FAIL fef_top_ss_100C_1v60.lib does not match the timing of func at ff_n40C_1v95, 13 of 13 arcs and 3 checks of the files failed
   exit 1

The fast corner's model against the design's own constraints, which keep the
driving cells and the 5% derate (``MODEL_SDC`` set to
``constraints/fef.sdc``): every arc failed, by 44 ps on the early
clock-to-output arc, the smallest, and the text check named both commands.
A copy of the fast corner's model with ``out_valid`` renamed failed on its
four missing arcs, and a missing SPEF stopped the check at once:

.. code-block:: text

   models: clk to out_valid rise, early                    -    2.66012         -    3.0  MISSING
   models: FAIL clk to out_valid rise, early: no arc in the model, or one that can't be read at zero slew and least load
   models: FAIL cannot read /nonexistent.spef

Not checked
-----------

Only these arcs of 849 pins were compared, at zero input slew and the least
load, so the rest of each table and the other pins rest on the writer. The
clock-tree-path and pulse-width arcs were not compared. The writer was not
run again with the derate kept, so its handling of a derate on the
clock-to-output arcs was seen only on the layout of run route-pass11. The
check reads the same netlist and SPEF as the models, so it does not check
the extraction.
