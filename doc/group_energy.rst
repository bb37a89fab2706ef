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
standard cells are placed anew. Its sign-off runs with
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
   the base. The bits are captured at the same edge at which the window
   shifts, so they describe the slots as they were before that edge. The
   window registers that shift as ``moved_q``, and ``moved_q[k]`` is set in
   the cycle after an edge at which the entry of slot ``k + 1`` moved down
   into slot ``k``. In every cycle the aligned match vector takes bit
   ``k + 1`` of the register into bit ``k`` wherever ``moved_q[k]`` is set,
   and 0 into the top bit, so its bit ``k`` belongs to the entry now in slot
   ``k``. The window realigns its eviction compare in the same way. While
   the candidate is held, the register loads the aligned vector at every
   edge.
2. Count cycle. Each slot's operand is its amplitude, taken as zero when it
   is not positive, and gated by its bit of the aligned vector. Group ``g``
   holds slots ``6g`` to ``6g + 5``, so a window of depth ``D`` has
   ``ceil(D/6)`` groups of at most six slots. At the default depth that is
   six groups, the last of them slots 30 and 31. Each group's operands are
   reduced to two in carry-save form in three levels, and a carry adder gives
   the group sum, which is registered beside the count.
3. Sum cycle, in the judge. The group sums, the candidate's own amplitude,
   which the judge already carries, and ``~T``, the ones' complement of the
   judge's copy of ``T`` at 17 bits, are reduced to two in four carry-save
   levels. ``E >= T`` exactly when ``E + ~T + 1`` reaches
   2\ :sup:`17`. The sum is kept at 18 bits, so that no carry is lost, and
   the ``+ 1`` enters as the carry into the last adder. That adder forms
   only bit 17, a carry chain without sum bits, and the bit is registered as
   the energy result beside the summed count.
4. Outcome cycle. The outcome follows the order of the specification, with
   one more gate and one more cause than the base.

No entry that matches the held candidate can arrive after its release, and a
matched entry is never evicted while its candidate is undecided. The aligned
vector therefore equals a fresh compare of the held candidate against the
current window. A bench assertion checks that equality in every cycle in
which the count stage holds a candidate, and a second one checks that no set
bit leaves the register. The count does not depend on the order of the bits.

===============================  ========  ===========  ==================
Quantity                         Count     Width        Largest value
===============================  ========  ===========  ==================
Slot operand                     32        11 bits      2,047
Group sum (six slots)            5         14 bits      12,282
Group sum (slots 30 and 31)      1         12 bits      4,094
Candidate's own amplitude        1         11 bits      2,047
``E``                            1         17 bits      67,551
``T`` (``ENERGY_MIN``)           1         16 bits      65,535
===============================  ========  ===========  ==================

The candidate's own A copy never matches, so at the default depth at most 31
slots add and ``E`` reaches 65,504 at the most. The 17 bits hold the 67,551
that the adders can form, so the sum never wraps. A 16-bit sum that
saturates would give the same outcomes, but the wider sum has no special
case to verify. At depth 40 there are seven groups, the last of four slots,
and the sum cycle takes nine operands, which still need four levels. Every
depth from 12 to 40 keeps three levels in the count cycle and at most four in
the sum cycle, and ``E`` stays below 2\ :sup:`17`.

Judging still takes six cycles from the head to the output register, and a
judge still starts one candidate in every cycle. At the stated load a lane
gives its judge at most one candidate in four cycles, so the sustained
workload keeps its figures, and its run with the test on confirms them.

Timing
------

At ss_100C_1v60 a path has the 9.615 ns period less 0.3 ns of uncertainty and
the capturing flip-flop's setup, about 9.0 ns including the launching
flip-flop's clock-to-output. 5% OCV takes about 0.4 ns more, which leaves
about 8.6 ns. The estimate below counts 1.2 ns for each full adder or
multiplexer level at ss and 2.0 to 2.8 ns for a carry over 14 to 18 bits
(about six gate levels). Both cycles get 0.5 ns of wire, because both take
their operands from another region. The window's amplitudes and move bits
reach the own array in the count cycle, and the group sums reach the judge
in the sum cycle.

=======  ===========  ============  ==========  ==========  ======  ==============
Cycle    Clock to     Multiplexer   Carry-save  Carry       Wire    Arrival
         output       and gate      levels
=======  ===========  ============  ==========  ==========  ======  ==============
count    0.65 ns      1.0 ns        3, 3.6 ns   2.0 to      0.5 ns  7.75 to
                                                2.8 ns              8.55 ns
sum      0.65 ns      none          4, 4.8 ns   2.0 to      0.5 ns  7.95 to
                                                2.8 ns              8.75 ns
=======  ===========  ============  ==========  ==========  ======  ==============

The sum cycle is the tighter one, and with the slowest carry it misses the
8.6 ns by 0.15 ns. The level count is pessimistic, though. The four-group tree
of an earlier draft was sketched alone, as one lane's energy path with
registers standing for the window and the judge, synthesized at ss without
placement. Built for a 5.5 ns clock, its count cycle arrived at 6.05 ns where
the level count gave about 8.5 ns. Built at 104 MHz it arrived at 9.34 ns
against the 9.01 ns that it required, because synthesis trades spare time for
area. The base count path, synthesized the same way, arrived at 8.45 ns and
placed with +0.26 ns after repair (runs/rtl-timing.rst), so it lost about
0.3 ns between synthesis and placement. The six-group tree has not been
synthesized yet.

Before the trial placement, the revision's synthesized netlist must show at
least +0.3 ns of setup slack at ss on both the count and the sum cycle,
against the unchanged clock. To get there, synthesis times the paths into
the group-sum and energy-result registers against a clock 0.3 ns shorter, so
that it does not trade that margin for area. This is a synthesis setting
only. Sign-off times the revision with the base's constraints and no
exception for these paths, and its setup check at ss decides. The setting
was not made: the revision's synthesis reads the base's constraints
unchanged, and on the unfinished routes sign-off reads the count cycle at
-0.727 ns and the sum cycle at up to -0.593 ns (run signoff-bench,
doc/design_review.rst E1).

The threshold copy in each judge keeps the wire from the register block out
of the sum cycle, as the lanes' copies of ``K`` and ``F`` do. The outcome
cycle gains one gate on a path that had more than 1.4 ns of slack, and the
compare cycle gains one multiplexer in front of the match register.

If the trial placement or the routed repair leaves either cycle short, the
count cycle is split in two, with the partial sums of its first levels
registered. That adds a cycle to judging. The judged frontier and the output
slot of window-full passes then move one cycle later, and a frontier held a
cycle longer delays eviction. With the window full, as in the sustained
workload, a copy that the base accepts could then be refused, so at
``T = 0`` the revision would no longer give the base's records. Any change of
latency therefore goes back into the specification and through a review of
its own before its RTL is written. A stage added after the sum cycle would
not help, because it leaves the count cycle as it is.

Area and utilization
--------------------

The area is estimated from the four-group sketch at 104 MHz and from the
register block synthesized alone, with and without the new registers. The
change to six groups adds 26 group-sum flip-flops and two carry adders a
lane. It takes four full adders a bit out of the count cycle and puts three
into the sum cycle, which then needs no separate compare. Flip-flops are counted before the
scan swap, as utilization counts them.

=======================================================  ============  ==================
Part                                                     Cells         Area (um\ :sup:`2`)
=======================================================  ============  ==================
Energy paths of the four lanes, four-group sketch        about 4,660   about 49,300
Change to six groups, 104 more flip-flops                about 300     about 3,400
Register block (``ENERGY_MIN``, four counters, their     about 842     about 6,490
pulse registers, reads)
Outcome gates and energy pulses of the four judges       about 40      about 400
Revision in all                                          about 5,840   about 59,600
Base netlist                                             88,520        823,818
=======================================================  ============  ==================

The revision adds about 7.2% of cell area, against about 8% in the
requirements. In the frozen outline (1,548,554 um\ :sup:`2` placeable)
utilization goes from 53.2% to about 57.0%, and the full 8% would give
57.5%. These are estimates. The figure of record comes from the netlist that
the revision's RTL builds, the same one that gives the timing margins above,
and it is checked at synthesis against 57% with a band of 0.5 points.

The trees and judges are placed in the band west of the east block, beside
each lane's window. At the base's ratio of placed to synthesized area (1.21)
they add about 64,000 um\ :sup:`2` to the about 900,000 um\ :sup:`2` that
the band's 1,180,000 um\ :sup:`2` of rows holds, which takes the band from
0.76 to about 0.82 of its rows. The four counters join the register block in
the north strip. Over the whole core the routed cell area would go from
68.6% of the placeable area to about 73.6%, at the base's routed ratio of
1.29.

Registers and resets
--------------------

========================  ===============  ============  ===================  ===================
Register                  Where            Bits          Reset                Clock
========================  ===============  ============  ===================  ===================
group sums                own array        82 a lane     none                 count-cycle gate
energy result             judge            1 a lane      none                 sum-cycle gate
threshold copy            judge            16 a lane     none                 every cycle
energy pulse              judge            1 a lane      ``rst_n``            every cycle
counter pulse             register block   1 a lane      ``rst_n``            every cycle
``ENERGY_MIN``            register block   16            ``rst_n``, to 0      like the others
energy-drop counters      register block   4 x 32        ``rst_n``, to 0      like the others
========================  ===============  ============  ===================  ===================

The data registers carry no reset, because the stage valid bits beside them
say when they hold data. The threshold copies load in every cycle, so they
hold 0 by the end of a core reset, and the minimum reset lengths do not
change. The counter pulse is the revision's bit of the register block's
pulse register (``pulse_q``), which already holds one bit for each of the
base's counters. The own array's match register gets no new bits, but its
clock gate also opens in every cycle in which the window moved. About 550
flip-flops join the 15 scan chains of the core domain, about 37 a chain.

Changes
-------

==========================  ======================================================
File or step                Change
==========================  ======================================================
``fef_window.sv``           entry amplitudes and ``moved_q`` out to the own array
``fef_compare_array.sv``    a parameter for the own array: aligned match
                            register, gates and group sums
``fef_matcher.sv``          group sums and ``T`` to the judges
``fef_judge.sv``            threshold copy, sum and compare, outcome order, energy
                            pulse
``fef_axi_regs.sv``         ``ENERGY_MIN``, the cause-9 counters and their pulse
                            registers, ID 0xFEF00002
``fef_top.sv``              ``ENERGY_MIN`` to the matcher, ten counter causes
``tb/``                     the model's ``E`` and outcome order, the register
                            values of the revision, the assertions and the cases
                            below
ECO placement               the base's placement script, unchanged (the plan
                            gathered each new counter with its pulse register,
                            clock gate and increment, which was not done)
==========================  ======================================================

Test plan
---------

Every case is scored against the reference model, which forms ``E`` from the
records that the lane accepted and the block did not refuse. Each record's
cause and count and every counter must equal the model's, candidate by
candidate. Only the outcome and the counters show ``E``, so a case that
depends on ``E`` runs at ``T = E`` and at ``T = E + 1`` of the candidate under
test, both taken from the model. Each case must be seen to fail once on an
RTL with a fault put in (the compare made strict, the clamp of negative
amplitudes removed, the match register held still, ``moved_q`` taken a cycle
late).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Case
     - Stimulus
     - Pass condition
   * - test off
     - Every base case, the sustained workload included, with ``ENERGY_MIN``
       at its reset value.
     - Records and counters equal to the base model's, energy-drop counters
       at 0. The reads of ID, ``ENERGY_MIN`` and the four cause-9 counters
       are excepted and expected as the revision gives them (0xFEF00002 and
       the written values). The register case writes 0 back to
       ``ENERGY_MIN`` after its write sweep.
   * - boundary
     - The specification's example at ``T`` = 750 and 751.
     - Passes at 750, energy drop at 751, counted once in cause 9.
   * - clamp and lanes
     - The example with its ``no vector`` entry at -2048 and its lane-1
       neighbour at 2,047, at ``T`` = 750 and 751 (``E`` and ``E + 1`` from
       the model).
     - Passes at 750 and is an energy drop at 751.
   * - refused neighbour
     - The example beside a refusal range, ``T`` = 751.
     - Passes with cause 5 and count 5, counted in cause 8.
   * - full scale
     - A 3 x 3 flash at amplitude 2,047 in three frames running, alone on its
       lane, depth 32.
     - The centre candidate passes at 55,269 and is dropped at 55,270 (26
       matched entries if no copy is refused), and at 65,535 every coherent
       candidate without a refusal near is dropped.
   * - on and off
     - One flash stream at ``T`` = 0 and at the model's median ``E`` of its
       coherent candidates.
     - Each run candidate by candidate as the model. The two runs need not
       agree with each other, because dropped candidates no longer compete at
       the merge.
   * - stall
     - ``out_ready`` held low until the output buffer is full and each
       judge's output register and its one-entry skid register are
       full, so that judging holds with a candidate in its count stage while
       the window evicts. Every record has its own amplitude. The run is
       repeated at ``E`` and ``E + 1`` of each held candidate.
     - Outcomes as the model's, and the cover point "window moved while the
       count stage holds" hit in every lane.
   * - changed in traffic
     - ``T`` written from 0x0100 to 0x00FF in one write during a stream on
       four lanes, with dense candidates of ``E`` from 256 to 510 and of
       ``E`` = 255 in every lane around the write. A second write of bytes 2
       and 3 only (``wstrb`` 0b1100).
     - No candidate of ``E`` 256 to 510 is dropped, which only the mix
       0x01FF would do. The ``E`` = 255 candidates show one change a lane in
       raster order, and every event accepted after ``BVALID`` uses the new
       value. The bytes-2-and-3 write leaves ``T`` as it was.
   * - resets
     - ``rst_n`` in traffic with ``T`` set, ``axi_aresetn`` alone, and both
       together, each at its minimum length (8 cycles of ``clk``, 4 of
       ``axi_aclk``), from a random start state. ``rst_n`` in each cycle of
       an ``ENERGY_MIN`` write crossing between the clocks. An access in the
       first cycle after each reset.
     - After ``rst_n``, ``T`` reads 0, the test is off and the energy-drop
       counters are cleared. ``axi_aresetn`` alone leaves ``T``. A write cut
       by ``rst_n`` is answered with SLVERR, or normally if its response came
       before the core-reset flag rose, and ``T`` reads 0 afterwards in both
       cases.
   * - sustained workload
     - The base workload with ``T`` at the model's median ``E`` of its
       coherent candidates.
     - ``lane_events_per_kcycle`` at least 500, ``out_records_per_kcycle``
       at least 1,000, records and counters as the model's, and every lane's
       energy-drop counter at 20 or more.
   * - highest threshold
     - The sustained workload at ``T`` = 65,535, with a ``no vector``
       candidate added.
     - Records and counters as the model's. Window-full, ``no vector``, late
       and queue-full records pass, and every coherent candidate without a
       refusal near is dropped.

Both assertions on the match register run in every case.

Risks
-----

* Routing in the band. Each lane's window sends 416 more bits (amplitudes and
  move bits) to its own array, beside the 832 (26 an entry) that it already
  sends to each of its three arrays, in the region that is wire-bound below
  met5. A trial placement and global route of the revision's netlist in the
  frozen outline comes first (doc/design_review.rst, C3). It passes only if
  the global-route overflow in the band is no worse than the base's in the
  band at the same stage, both read with the same report. Otherwise the bus
  is narrowed. Clamping in the window sends the operands at 11 bits, 32 bits
  a lane fewer. Placing the gates and group adders beside the window's
  amplitude registers instead leaves only the 32 aligned match bits going to
  the window and the six group sums (82 bits) going to the judge.
* The register block. The four counters join counters whose enables and
  increments miss setup at sign-off by up to 0.59 ns in the north-east
  (runs/signoff-second.rst). Lane 3's energy pulse starts in its judge in the
  south of the band and ends at counter 0xBC in the north strip. It is
  therefore registered in the register block's pulse register, like the
  base's pulses, so that the increment starts beside its counter. The plan
  gathered each counter with its pulse register, clock gate and increment,
  but the base's placement does not (run counter-placement), and the
  revision uses the base's script unchanged. Sign-off setup at ss on the
  revision's counter endpoints decides it: on the unfinished routes lane 0's
  energy counter misses by 0.285 ns on a path from the access request, and
  the pulses themselves keep 5.62 ns or more (run signoff-bench).
* Timing of the count and sum cycles, which must leave synthesis with at
  least +0.3 ns as shown above.
* Utilization must land within 0.5 points of 57%. The netlist can grow by
  about 7,000 um\ :sup:`2` over the estimate, or shrink by about
  8,500 um\ :sup:`2`, before it leaves that band.
