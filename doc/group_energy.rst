Group-energy revision
=====================

The group-energy revision adds one test to the judges. A coherent candidate
is dropped unless its own amplitude plus the amplitudes of the entries that it
matched in its own lane's window reaches ``ENERGY_MIN``. The behaviour is
specified in doc/specification.rst ("Group-energy test") and the register in
doc/interface.rst. This page is the implementation plan.

The revision is an ECO on the base's routed database. Its RTL and bench
changes are patches in ``eco/`` that make applies to a copy of the sources.
The outline, pins, macro placement and power grid stay frozen, and the
standard cells are placed anew. It is signed off with
``signoff/fef_energy.toml``, which holds the base's limits and a
``[frozen]`` table.

Data path
---------

The sum is formed in each lane's own compare array (``u_compare0_1`` to
``u_compare3_1``), the one that compares the lane's candidate with its own
window. The arrays that serve the adjacent lanes' candidates do not change,
and no new signal crosses between lane regions. The window gives its own
array the entries' amplitudes and the move bits that it already registers for
its eviction compare (``moved_q``).

The sum takes the count and sum cycles that judging already has, so no stage
is added:

1. Compare cycle. The own array registers a match bit for each slot, as in
   the base. While the register holds, it is shifted down with the window's
   entries in every cycle in which they move, so that bit ``k`` always
   belongs to the entry now in slot ``k``. The count does not depend on the
   order of the bits. A matched entry is never evicted while its candidate is
   undecided, so no set bit leaves the register, and an assertion checks
   this.
2. Count cycle. Each slot's operand is its amplitude, taken as zero when it
   is not positive, and gated by its match bit. Four groups of eight
   consecutive slots are added into four 14-bit sums, which are registered
   beside the count.
3. Sum cycle, in the judge. The four group sums and the candidate's own
   amplitude, which the judge already carries, are added into the 17-bit
   ``E`` and compared with the judge's copy of ``T``. The one-bit result is
   registered with the summed count.
4. Outcome cycle. The outcome follows the order of the specification, with
   one more gate and one more cause than the base.

===============================  ========  ===========  ==================
Quantity                         Count     Width        Largest value
===============================  ========  ===========  ==================
Slot operand                     32        11 bits      2,047
Group sum (eight slots)          4         14 bits      16,376
Candidate's own amplitude        1         11 bits      2,047
``E``                            1         17 bits      67,551
``T`` (``ENERGY_MIN``)           1         16 bits      65,535
===============================  ========  ===========  ==================

The candidate's own A copy never matches, so at the default depth at most 31
slots add and ``E`` reaches 65,504 at the most. The 17 bits hold the 67,551 that the adders can
form, so the sum never wraps. A 16-bit sum that saturates would give the same
outcomes, but the wider sum has no special case to verify. At depth 40 the
groups hold ten slots (15-bit sums) and the count cycle gains one adder level.

=============  ==========  =============================================  ==============
Cycle          Where       Logic                                          Adder levels
=============  ==========  =============================================  ==============
count          own array   shift multiplexer, gate, eight operands to     4, then a
                           two in carry-save form, 14-bit carry           14-bit carry
sum            judge       five operands to two, 17-bit carry, compare    3, then carry
                           with ``T``                                     and compare
=============  ==========  =============================================  ==============

Judging still takes six cycles from the head to the output register, and a
judge still starts one candidate in every cycle. At the stated load a lane
gives its judge at most one candidate in four cycles, so the sustained
workload keeps its figures, and its run with the test on confirms them.

If the revision's placement leaves the count or sum cycle short after
repair, ``E`` and its compare get a cycle of their own after the sum cycle.
Judging then takes seven cycles, the judged frontier and the output slot of
window-full passes move to the new last stage, and the throughput does not
change.

Timing
------

At ss_100C_1v60 a path has the 9.615 ns period less 0.3 ns of uncertainty and
the capturing flip-flop's setup, about 9.0 ns including the launching
flip-flop's clock-to-output, and 5% OCV takes about 0.4 ns more. The table
gives two estimates of each new path. The first counts 1.2 ns for each full
adder or mux level at ss. For the count cycle that is 0.65 ns of
clock-to-output, 1.0 ns for the shift multiplexer and the gate, 4.8 ns for
four adder levels and 2.0 ns for the 14-bit carry. For the sum cycle it is
0.65 ns, 0.5 ns of wire, 3.6 ns for three levels and 2.2 ns for the carry and
the compare. The second comes from a sketch of one lane's energy path alone
(moving match bits, gates, group sums, sum and compare, with registers
standing for the window and the judge), synthesized at ss without placement,
once for a 5.5 ns clock and once at 104 MHz. At 104 MHz synthesis trades the
spare time for area, so the arrival lies near the period. The base count
path, synthesized the same way, is given for comparison. It placed with
+0.26 ns after repair (runs/rtl-timing.rst).

=================================  ==============  ==============  ==============
Path, arrival at ss                By 1.2 ns a     Sketch for      Sketch at
                                   level           5.5 ns          104 MHz
=================================  ==============  ==============  ==============
count cycle, to the group sums     about 8.5 ns    6.05 ns         9.34 ns
sum cycle, to the result bit       about 7.0 ns    5.38 ns         8.88 ns
base count cycle, for comparison                   4.94 ns         8.45 ns
=================================  ==============  ==============  ==============

The count cycle is the tight one. Built for speed it has about 3 ns in hand,
which placement repair can draw on by sizing. The level estimate leaves it
about 0.1 ns after OCV. At 104 MHz the sketch's count path arrives 0.33 ns
after the 9.01 ns that it requires, by the wire estimate of synthesis. The
sum cycle carries the group sums over the own lane's region only. The
threshold copy in each judge keeps the wire from the register block out of
the compare, as the lanes' copies of ``K`` and ``F`` do. The outcome cycle gains one gate on a path that had more than 1.4 ns of
slack, and the compare cycle gains one multiplexer in front of the match
register.

Area and utilization
--------------------

The figures come from the sketch at 104 MHz and from the register block
synthesized alone, with and without the new registers. Flip-flops are counted
before the scan swap, as utilization counts them.

=======================================================  ============  ==================
Part                                                     Cells         Area (um\ :sup:`2`)
=======================================================  ============  ==================
Energy path of one lane, with 73 flip-flops              about 1,170   about 12,300
Energy paths of the four lanes                           about 4,660   about 49,300
Register block (``ENERGY_MIN``, four counters, reads)    838           6,386
Outcome gates and energy pulses of the four judges       about 40      about 400
Revision in all                                          about 5,540   about 56,100
Base netlist                                             88,520        823,818
=======================================================  ============  ==================

The revision adds about 6.8% of cell area, against about 8% in the
requirements. In the frozen outline (1,548,554 um\ :sup:`2`
placeable) utilization goes from 53.2% to about 56.8%, and the full 8% would
give 57.5%. With the revision's planned utilization at 57% and the cell
report's band of 0.5 points, the estimate lands in the lower half of the
band, and the full 8% would land on its upper edge.

The trees and judges are placed in the band west of the east block, beside
each lane's window. At the base's ratio of placed to synthesized area (1.21) they add
about 60,000 um\ :sup:`2` to the about 900,000 um\ :sup:`2` that the band's
1,180,000 um\ :sup:`2` of rows holds, which takes the band from 0.76 to about
0.81 of its rows. The four counters join the register block in the north
strip. Over the whole core the routed cell area would go from 68.8% of the
placeable area to about 73.5%, at the base's routed ratio of 1.29.

Registers and resets
--------------------

========================  ===============  ============  ===================  ===================
Register                  Where            Bits          Reset                Clock
========================  ===============  ============  ===================  ===================
group sums                own array        56 a lane     none                 count-cycle gate
energy result             judge            1 a lane      none                 sum-cycle gate
threshold copy            judge            16 a lane     none                 every cycle
energy pulse              judge            1 a lane      ``rst_n``            every cycle
``ENERGY_MIN``            register block   16            ``rst_n``, to 0      like the others
energy-drop counters      register block   4 x 32        block reset          like the others
========================  ===============  ============  ===================  ===================

The data registers carry no reset, because the stage valid bits beside them
say when they hold data. The threshold copies load in every cycle, so they
hold 0 by the end of a core reset, and the minimum reset lengths do not
change. The own array's match register gets no new bits, but its clock gate
also opens in every cycle in which the window moved. About 440 flip-flops
join the 15 scan chains of the core domain, about 30 a chain.

Changes
-------

==========================  ======================================================
File                        Change
==========================  ======================================================
``fef_window.sv``           entry amplitudes and ``moved_q`` out to the own array
``fef_compare_array.sv``    a parameter for the own array: moving match register,
                            gates and group sums
``fef_matcher.sv``          group sums and ``T`` to the judges
``fef_judge.sv``            threshold copy, sum and compare, outcome order, energy
                            pulse
``fef_axi_regs.sv``         ``ENERGY_MIN`` and the cause-9 counters
``fef_top.sv``              ``ENERGY_MIN`` to the matcher, ten counter causes
``tb/``                     the model's ``E`` and outcome order, the cases below
==========================  ======================================================

Test plan
---------

Every case is scored against the reference model, which forms ``E`` from the
records that the lane accepted and the block did not refuse. Each case must be
seen to fail once on an RTL with a fault put in (the compare made strict, the
clamp of negative amplitudes removed, the moving match register held still).

========================  ===============================================  =============================================
Case                      Stimulus                                         Pass condition
========================  ===============================================  =============================================
test off                  every base case, ``ENERGY_MIN`` at its reset     records and counters equal to the base
                          value, except the register case that expects     model's, energy-drop counters at 0
                          ``ENERGY_MIN`` to ignore writes
boundary                  the specification's example, ``T`` = 750 and     passes at 750, energy drop at 751, counted
                          751                                              once in cause 9
clamp and lanes           the example with its ``no vector`` entry at      ``E`` stays 750
                          -2048 and its lane-1 neighbour at 2,047
refused neighbour         the example beside a refusal range, ``T`` =      passes with cause 5 and count 5, counted in
                          751                                              cause 8
full scale                a 3 x 3 flash at amplitude 2,047 in three        the centre candidate passes at 55,269 and is
                          frames running, alone on its lane, depth 32      dropped at 55,270 (26 matched entries if no
                                                                           copy is refused), and at 65,535 every
                                                                           coherent candidate without a refusal near
                                                                           is dropped
on and off                one flash stream with ``T`` = 0 and with a       coherent count at 0 equals coherent plus
                          ``T`` that drops about half                      energy drops plus cause-5 records with a
                                                                           count of ``N`` or more at ``T``
stall                     ``out_ready`` low so that the skid registers     ``E`` as the model while the window evicts
                          fill with candidates in the count cycle          under held candidates
changed in traffic        writes of both bytes and of one byte             each lane changes value once in raster order,
                          (``wstrb``) during a stream on four lanes        never a mix, and events accepted after
                                                                           ``BVALID`` use the new value
resets                    ``rst_n`` in traffic with ``T`` set,             ``T`` reads 0 and the test is off after
                          ``axi_aresetn`` alone, an access in the first    ``rst_n``, unchanged after ``axi_aresetn``,
                          cycle after each                                 energy-drop counters cleared by ``rst_n``
sustained workload        the base workload with ``T`` set to drop part    ``lane_events_per_kcycle`` at least 500,
                          of the coherent candidates                       ``out_records_per_kcycle`` at least 1,000
========================  ===============================================  =============================================

The assertion on the moving match register runs in every case.

Risks
-----

* Routing in the band. Each lane's window sends 416 more bits (amplitudes and
  move bits) to its own array, beside the 832 (26 an entry) that it already
  sends to each of its three arrays, in the region that is wire-bound below
  met5. A trial placement of the revision's netlist on the frozen outline
  comes first (doc/design_review.rst, C3).
* The register block. The four counters join counters whose enables and
  increments miss setup at sign-off by up to 0.59 ns in the north-east
  (runs/signoff-second.rst).
* The count cycle leaves synthesis with little slack at 104 MHz, as shown
  above.
* Utilization must land within 0.5 points of 57%. The netlist can grow by
  about 10,800 um\ :sup:`2` over the estimate, or shrink by about
  4,600 um\ :sup:`2`, before it leaves that band.
* The design review's item C9 names a saturating sum. This plan widens the
  sum to 17 bits instead, which gives the same outcomes.
