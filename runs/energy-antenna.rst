energy-antenna
==============

The group-energy revision's antenna faults. A measurement of the GDS of
commit 9fa87d8's revision layout, counting the metal and gates inside the
macros and a driver or diode only from the metal that joins it, found at
least four nets over the technology LEF's side-area ratio of 400:

.. list-table::
   :header-rows: 1

   * - Pin (net)
     - Layer
     - Ratio
   * - ``u_lane0.lane_jitter_frac[5]$_DFF_P_/D`` (net6830)
     - met2
     - 739
   * - ``_128303_/B`` (net23291)
     - met1
     - 476
   * - ``u_matcher.g_lane[0].u_judge.threshold_q[10]$_DFF_P_/D`` (net6577)
     - met3
     - 452
   * - ``_150773_/A`` (net23310)
     - met1
     - 449

No project run measures the GDS in that way; these four figures are not
from a run of this project. What this run did is below.

Gate areas in the abstracts
---------------------------

Antenna repair and ``check_antennas`` protect only the gates that an
abstract states (``signoff help closing``, section "sky130hd"). The layout
reads the kit's cell abstract and a run-time copy of the SRAM abstract
that gives each of its 59 inputs 0.06 um2 of gate area. The kit's cell
abstract states a gate area on each of its 1,311 cell inputs. So no input
pin of the layout lacked one, and nothing was added.

Commit 6b154ec makes this a check: ``scripts/check_gate_areas.py`` runs
where make writes the SRAM abstract's copy, on the copy and the cell
abstract, and make stops and deletes the copy on an input pin without a
gate area. Supply pins, body pins drawn on a well alone and diode pins are
passed over. It passed on both revisions' copies in this run, and was seen
to fail on the kit's own SRAM abstract (59 pins) and, through make, on a
copy of it whose first ``DIRECTION INPUT`` line the copy step does not
match (1 pin; make deleted the copy).

The revision rebuilt on the current RTL
---------------------------------------

``make final`` (the base, as the revision's frozen start) and then ``make
energy-gds`` ran in the main working copy at commit 6b154ec, whose layout
inputs equal commit 9fa87d8's, from an empty build folder. The revision
synthesized to 97,670 cells. Its global route ended with 45,468 tracks of
overflow, and its routing stage ended with 188,884 router violations. The
flow's three antenna rounds there found 1,132, 439 and 447 nets over the
ratio with the kit's abstracts. ``check_antennas`` with sign-off's
abstracts (the platform's technology and cell LEF and the SRAM copy), run
in a session of its own on ``route.def``, found 486 nets and 513 pins over
the ratio.

The four nets carry the same names in this build. On ``route.def`` one of
them is over the ratio as sign-off reads it: the ``threshold_q[10]``
register's input at 712.5 on met3. The other three read 12.2 to 292.2 on
the measured layers, under 400. The engineering change, which reroutes
these nets again, ran for 14 minutes into its first route and was stopped
at the session's time limit, so the
run has no final layout or GDS of its own, and sign-off was not run on it.

Cause and result
----------------

The revision does not fit the frozen outline (design review C3), and its
routes do not close. The flow's rounds took the nets over the ratio from
1,132 to 439 and then 447: repair stalls while the routes short and detour.
This run did not measure the GDS. With 188,884 router violations, shorts
that join several nets' metal onto one gate are a likely reason why the
GDS reads higher than ``check_antennas`` on the same nets; this is
reasoning, not a measurement. The gate areas are complete, so the flow
repairs every net that the abstracts expose, and what is left is listed in
``signoff/pending`` as ``fef_energy:antenna`` with the figures above. The
base's routes close, and sign-off's antenna check passed on it in run
signoff-reset; the base's GDS was not measured in the stricter way.

Commands of the probe on ``route.def`` (in ``openroad -threads 4``):
``read_lef`` of the platform's ``sky130_fd_sc_hd.tlef`` and
``sky130_fd_sc_hd_merged.lef`` and the SRAM copy, ``read_def``,
``check_antennas -net NET -verbose`` for the four nets, and
``check_antennas -report_file``. The excerpts stand in
runs/excerpts/energy-antenna.txt.
