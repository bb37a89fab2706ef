reset-limit
===========

The frame limit after a reset, on the bench and in layout. Seven new parts
of ``test=frames_apart`` (commits 60ce3c4 and the reset-spread part), the
mend of the limit (commit 935a173), and the layouts that the mend needed.

Cause
-----

The limit counted only once the first input after a reset had reached the
newest position, two cycles after a vector and four after an event. Inputs
taken in those cycles were neither parked nor held. Each may lie three
frames after the one before, as the source rule allows, so a chain of them
ran past the range of the 3-bit frame compare: an event of ``f + 4`` read
as four frames before ``f``, an event of ``f + 8`` carried the tag of ``f``,
and the ports could stop for good once a waiting input read as already
passed.

Mend
----

The position block notes each port's handshake. In the cycle after the
first inputs it compares their frames side by side and takes the latest as
the limit, held in a register until the limit settles eight cycles after
the first position. The interface gains the rule that the inputs offered
before the first one is accepted lie within three frames of each other.

A first form took the limit from the registers that feed the newest
position (the accepted events' and the vector's), one cycle after a vector
but three after an event. It passed the three parts of the vector-first
cases and failed the event-first and together parts, which were added for
it, so it was not kept.

Bench
-----

Each part alone, seed 1, with ``scripts/run_bench.sh``:

=======================  ===================================  =================
Part                     RTL of commit 638da64                RTL of 935a173
=======================  ===================================  =================
``reset_chain``          7 errors, no input taken for 20,000  pass, seeds 1 to 4
                         cycles
``reset_burst``          16 errors, seven of eight events     pass, seeds 1 to 4
                         never leave
``reset_steps``          7 errors, events of ``f + 6`` and    pass, seeds 1 to 4
                         ``f + 8`` never leave
``reset_event_chain``    7 errors, no input for 20,000 cycles pass, seeds 1 to 4
``reset_event_steps``    8 errors, events of ``f``, ``f + 6`` pass, seeds 1 to 4
                         and ``f + 8`` never leave
``reset_together``       7 errors, no input for 20,000 cycles pass, seeds 1 to 4
``reset_spread``         (added later)                        pass, seeds 1 to 4
=======================  ===================================  =================

.. code-block:: text

   reset_chain (638da64): ERROR cycle 20100: events three frames apart after a reset: the block took no input for 20000 cycles while inputs were offered
   reset_burst (638da64): ERROR cycle 612: event 1 lane 2 frame 11 row 10 column 683 never left, expected cause 4 count 0
   reset_steps (638da64): ERROR cycle 614: event 3 lane 0 frame 17 row 10 column 137 never left, expected cause 4 count 0

Sign-off's function checks on the mend (lock, design, bench, coverage,
mutants) passed, with one new surviving mutant: the compare of the first
inputs' frames always reading "not after", which turns the limit into the
bitwise OR of their tags. ``reset_spread`` (lane 0's event of frame ``f``,
tag 2, and lane 1's of ``f + 3``, tag 5, taken in one cycle) catches it:
on the mutated RTL the limit reads ``f + 5``, the event of ``f + 5`` is taken
the cycle after the one of ``f + 4``, and lane 0's event of ``f + 6`` leaves
as late, so ``test=wrap`` seed 9 fails with 3 errors.

The group-energy revision's bench and a copy at ``WINDOW_DEPTH`` 12 pass the
reset parts, seeds 1 to 4. The workload test still gives 500 events and
1,000 records per 1,000 cycles, since no port is held in normal use.

Layouts
-------

Each layout ran ``make gds views`` in a clone of its own with 8 threads,
from synthesis unless the table says otherwise. The mend changes about
2,400 cells of the synthesized netlist against commit 638da64's (cell
types counted), not only those of the position block, so the placement
and the routed knots differ from release 1.5's. Figures are the flow's own
(its routed extraction reads about 0.2 ns slower than sign-off's).

=====  =======================================  ============  ===============  ====================================
Run    RTL and flow                             CTS setup     Global route     Outcome
=====  =======================================  ============  ===============  ====================================
1      first form of the mend                   +0.317 ns     -4.780 ns        the global route's setup repair was
                                                                               taken back whole for the hold it
                                                                               cost; engineering change ended at
                                                                               -0.786 ns; not kept
A      second form, every use of the limit      -0.102 ns     -1.771 ns        worst path from the vector register
       through the first inputs' compare                                       through the compare into the newest
                                                                               position; held vectors now read the
                                                                               limit from registers; stopped
B      as A, hold repaired before setup at      -0.102 ns     -3.406 ns,       worse; stopped
       global route                                           TNS -781 ns
C      commit 935a173                           +0.236 ns     -1.624 ns,       router: 5,227 violations after its
                                                              27 tracks over   first call, 1,284 in one patch of
                                                                               window 0's selects; 2,100 to 2,950
                                                                               after; stopped
D      C, setup repair at global route without  from C        -1.638 ns        router down to the 31 west pin
       pin swaps                                                               faults after three calls of 17
                                                                               rounds; engineering change
                                                                               -0.678 ns; stopped for F
E      D, global-route capacity halved over     from C        -1.500 ns        faults spread round the patch
       the patch                                                               (2,087); stopped
F      D, the patch's 391 cells padded a site   from C        -1.702 ns        router at the 31 pin faults after
       each side (commit ca1acd5)                                              4 rounds and one more call;
                                                                               engineering change -0.669 ns;
                                                                               sign-off below
=====  =======================================  ============  ===============  ====================================

The 31 met3 spacing faults between neighbouring west lane pins are the
ones that the engineering change's pin step moves, as in run north-pins.

Sign-off of layout F (run signoff-reset)
----------------------------------------

``signoff run signoff/fef.toml --record`` in the clone of layout F, whose
files equal commit ca1acd5's:

.. code-block:: text

   FAIL  slack        43 of 45 items passed
           fail recovery/func/ss_100C_1v60: -0.53918 ns, u_core_reset_sync.stage2$_DFF_PN0_/Q to u_regs.g_lane[1].u_counter_reset.stage$_DFF_PN0_/RESET_B; 3 of 3541 endpoints miss
           fail setup/func/ss_100C_1v60: -0.34628 ns, u_lane1.u_jitter_test.product_y_q[0]$_DFF_P_/Q to u_lane1.u_stage3.q[38]$_DFF_P_/D; 57 of 33010 endpoints miss
   FAIL  clocks       15 of 16 items passed (port skew 0.635 ns, 2 of 1077 port registers over)
   FAIL  electrical   13 of 19 items passed (20 pins over slew at ss, worst rebuffer9854/A 1.946 ns)
   SIGNOFF FAIL fef (not signed off): 26 passed; failed: slack, clocks, electrical

DRC, LVS, routing, antennas, hold (+0.017 ns at ff), power (172.9 mW), IR
(0.51%), equivalence, gate-level simulation, coverage and mutants (93.3%
and 85%) passed. Mutant 15 (one compare of the first inputs' frames) and
17 (lane 0's counter reset bypass) survive beside the three control
mutants. The project checks then passed on this layout (equiv in 40 s,
scan-flush, reset-x, capture skew +0.678 ns at ss, bench-quiet-gap) but
the listed check-floorplan and check-cells. No engineering change was run
on the misses, and the group-energy revision was not built on this RTL.
