check-floorplan-fault
=====================

``scripts/check_floorplan.tcl`` holds the placed layout to the floorplan
targets in CI. It was run on placed DEFs damaged on purpose, to see it fail.

A lane pin moved to the east edge (``sed`` on the placed DEF, then the check
on the copy):

.. code-block:: text

   check: FAIL pin lane0_valid on the east edge, planned west
   exit 1

The north-row macro of lane 1 moved 40 um east:

.. code-block:: text

   check: FAIL macro u_lane1.u_queue.u_sram_lo.u_macro stands 16.96 um from the keep-out
   exit 1

On the undamaged DEF of each run the check passes, and the utilization rule
failed as expected on the layout of the first trial, which was sized for
1.0 mm2 of cells instead of the synthesized area (40.9%). The chain count is
not judged while the chains are not stitched, and the check says so.
