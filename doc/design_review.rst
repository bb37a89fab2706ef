Design review
=============

The plan was reviewed before the design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised on the plan
later. Each finding below gives the failing case, its severity, the fix that
the design carries, and the test or run that covers it. Bench runs are named
by their plusargs in ``design.json`` and run with
``signoff run signoff/fef.toml --only bench``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A candidate released on the raster position alone, after a quiet or
       sparse frame, was judged before the replays had inserted its frame-n and
       n-1 neighbours, so a 3x3 flash seen in three frames was dropped at N = 6.
     - high
     - Release needs the positions and both replays' progress of the lane and
       its neighbours beyond row r + 2 (specification, "Judging a candidate").
       Replays read every record in order.
     - ``test=flash`` (flash then a dark frame, flash then one event at row
       900, at N = 6; an adjacent pair across a quiet frame at N = 1), scored
       exactly against the model.
   * - R2
     - One block raster taken at the input let a lane four cycles behind miss
       its neighbour, and a denser lane fell three rows behind and passed
       everything as late.
     - high
     - Each lane keeps its own position, taken where events enter its window,
       and release and lateness use the lane and its neighbours.
     - ``test=light`` (lane 1 held back four cycles at a row boundary,
       unequal lane densities), exact outcomes.
   * - R3
     - A record refused by a full queue or window, or passed as late, was
       missing later as a neighbour, so real events were dropped as
       incoherent.
     - high
     - Refusal ranges per lane and frame. A candidate short of N within two
       rows of a range passes unfiltered with cause ``refused neighbour``.
     - ``test=refusals`` (queue share and window full while a flash arrives,
       N = 1 and 3): no incoherent drop where the ideal count reaches N.
   * - R4
     - With no per-frame limit the queue filled early, and one frame's
       releases and the next frame's overflow passes offered the merge two
       records per cycle.
     - high
     - A frame may take 128 queue entries. Direct passes have priority at the
       merge (second review, case 2).
     - ``test=workload`` (one frame past its share while the previous frame is
       released): both throughput figures.
   * - R5
     - The lane figure had no defined workload, so a short run could read 500
       with R4 present.
     - medium
     - The workload is defined (three frames or more, 100-cycle rows, half
       failing the lane tests), and the figure is the lowest lane over every
       frame after the first.
     - ``test=workload``, ``FIGURE lane_events_per_kcycle`` and
       ``FIGURE out_records_per_kcycle``.
   * - R6
     - The attitude port had no ready, so a vector offered in reset was lost.
     - high
     - ``att_ready``, low in reset; a vector table entry per frame tag with a
       valid bit; cause ``no vector``.
     - ``test=vectors`` (vector in the first cycle after ``rst_n`` rises,
       missing vector) and ``test=resets`` (mid-frame core reset).
   * - R7
     - An asynchronous reset of one domain near the other's edge could tear a
       register write or a handshake.
     - medium
     - Four-phase request and acknowledge through two-flop synchronizers,
       holding registers without reset, ready and response from flops,
       SLVERR for an access cut by a core reset.
     - ``test=crossing`` (each reset in each cycle of a write and a read:
       all old or all new, every handshake ends) and ``test=resets``.
   * - R8
     - Four macros do not fit in an edge row, and a north row of three left
       too little north edge for the 129 attitude and AXI pins.
     - high
     - Three macros per edge row and a 2 x 2 east block. At 53% the north row
       and the keep-out still left about 35 um, so the pins now stand over a
       strip of rows along the north edge (R12).
     - ``make check-floorplan`` on every placement (pin sides and spans,
       macro orientation and channels, keep-out), and the placement runs in
       runs/.
   * - R9
     - The AXI clock enters from a divider outside, and hold between the
       clocks looked positive only because the two pins were taken as
       coincident.
     - medium
     - The integration window (``axi_aclk`` 0 to 1.0 ns after ``clk``) is in
       the constraints as 1.0 ns of extra uncertainty on core-to-AXI hold and
       AXI-to-core setup, which covers both ends of it. Sign-off does not take
       a source latency on a generated clock.
     - Setup and hold between ``core_clk`` and ``axi_clk`` in the placement
       reports (run place-channels: ten core-to-AXI hold misses of up to
       0.27 ns before the clock tree, left for hold repair). After the tree
       the clock stage balances the two trees' mean arrivals at ss with
       delay cells at the earlier root (run route-corridor), and sign-off's
       slack check times every crossing path with the window at ss, tt and ff
       (run signoff-second).
   * - R10
     - The SRAM read data is captured half a cycle after the falling edge, and
       only a typical view exists.
     - medium
     - Open. The capture stays at the next rising edge, the only edge at
       which the data is valid (second review, S3). On the kit's SPICE
       netlist the read at ss 1.60 V 100 C leaves 0.89 ns of the 4.39 ns
       budget. With leaf cells extracted from the kit's layout it misses at
       tt by 0.64 ns and gives wrong data at ss, so the half-cycle read is not
       shown to work in silicon.
     - ``make sram-read`` (doc/sram_read_access.rst), and sign-off's slack
       check on the routed layout, which times every read into its capture
       register at ss, tt and ff on the macro's typical view derated by 10%
       (run signoff-second).
   * - R11
     - The plan waived the SRAM pins' 0.04 ns slew limit.
     - medium
     - A ``buf_12`` and two ``clkinv_16`` per pin that carries the limit in
       the kit's view (``addr0``, ``wmask0``, ``addr1``), the last within about
       14 um of the pin. ``din0``, ``csb0`` and ``web0`` fall under the view's
       0.5 ns default and get no chain.
     - The SRAM pin slew report of each placement (0.0368 ns worst in run
       place-channels), and sign-off's electrical check with the kit's view
       on the routed layout at every corner, where no macro pin is among the
       slew or load misses (run signoff-second).
   * - R12
     - At the first synthesis (803,368 um2 of cells) the outline left about
       35 um of north edge between the north row and the keep-out.
     - high
     - A north strip of rows carries the attitude and AXI pins over about
       1,100 um and holds part of the register block (doc/floorplan.rst). The
       south row moved to the east end, so that its free corner lies beside
       the matcher.
     - ``make check-floorplan``; runs place-strip and place-channels.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix or finding
     - Covered by
   * - S1
     - An idle lane took the newest position, so a candidate was judged before
       a neighbour from a lane one event behind arrived.
     - high
     - An idle lane's position trails the newest by ``MAX_LAG_ROWS`` (2) rows,
       which the interface states as the source's limit.
     - ``test=light +neighbours=1``: candidate lane 0 frame n row 10 column
       249 with its only neighbour in lane 1 frame n+1 row 12 column 250 must
       pass as coherent.
   * - S2
     - Overflow passes and releases together offered the merge two records
       per cycle.
     - high
     - Direct passes take priority at the merge; candidates wait in their
       windows.
     - ``test=workload``, frame 5 beyond its share while frame 4 is released.
   * - S3
     - A fallback capture at the following falling edge would sample read data
       after the macro had started its next cycle.
     - high
     - No such fallback. Read data is captured at the next rising edge.
     - doc/sram_read_access.rst; the SRAM model of the bench makes the data
       unknown after the next rising edge.
   * - S4
     - A vector that came early moved idle lanes into the next frame while
       events were still due.
     - medium
     - The interface allows the vector of frame f + 1 only after every lane's
       last frame-f event has been accepted.
     - The bench's attitude driver offers the vector of frame f + 1 in the
       cycle after the last lane's last frame-f event is accepted, once the
       least gap between vectors has passed, so every run over several
       frames (``test=workload``, ``test=light``, ``test=vectors``) offers
       vectors at that limit.
   * - S5
     - One remembered row per lane could not keep all refused neighbours, and
       an exact record would not fit.
     - medium
     - One row range per lane and frame tag, a superset of the refused rows.
     - ``test=refusals``; the coarseness is a listed weakness (specification,
       "Refusal ranges").
   * - S6
     - An asynchronous reset that cleared a crossing valid bit near the other
       clock's edge could load part of a register.
     - high
     - The request and acknowledge of each access cross through two-flop
       synchronizers, and the data stays stable while they do.
     - ``test=crossing``.

Review of the changed plan
--------------------------

The specification, the floorplan with its north strip, and the sizing were
reviewed again once the first placement had run, by a reviewer who had only
the requirements, the plan and those documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix or finding
     - Covered by
   * - C1
     - The same-pixel exclusion also dropped the copies of a pulse that stays
       on one pixel in frames n - 1 and n + 1, so a three-frame pulse at N = 2
       counted 0 and was dropped.
     - high
     - Only the candidate's own A copy is excluded (specification, "Judging
       a candidate"), in the RTL and in the model.
     - Every exact run counts same-pixel copies across frames (``test=light``,
       ``test=flash``): before the fix 11 of 12 runs showed counts one apart
       between the RTL and the corrected model.
   * - C2
     - After three quiet frames the newest position lay four frames back and
       read as later than every new frame, so releases stopped for about four
       frames.
     - high
     - Every accepted vector raises the newest position to row 0 of its
       frame and invalidates the vector four frames old. The interface asks
       for a vector or an event in every three frames. It asked for one in
       every four until a later run showed that the lane positions cannot
       follow a jump of four frames, which reads as four frames back.
     - ``test=wrap``: frames 5 to 7 are quiet, and only their vectors carry
       the newest position to the next flash. Before the fix the run lost 13
       records in frames 8 and 9. ``test=wrap +quiet_gap`` offers three
       frames with neither a vector nor an event, outside the interface, and
       runs as ``make bench-quiet-gap``, since sign-off allows twelve bench
       runs. It failed with 60 errors, and with 16 once the frame limit
       came, until the model also invalidated the vectors of the frames that
       the newest position passes over, as the specification says (run
       frame-hold). It now passes on the RTL before and after the frame hold, and
       the case stays outside the interface.
   * - C3
     - The group-energy revision adds about 74,700 um2 of placed cells to a
       band that is already at 0.76 of its rows.
     - high
     - Open. The trial placement of the revision's netlist in the frozen
       outline gave 42,442 tracks of overflow at 58.10% against 1 for the
       base, so the revision does not fit this floorplan. Three more
       placements aimed at the causes (the register block fenced into the
       strip, with the placer's routability mode, and with the strip's west
       end open to it) placed with 33,571 to 37,455 tracks but gave 66,846
       to 81,030 after the tree, against 53,869 for the unchanged script
       (52,212 in run signoff-closure). The revision is built with the
       unchanged script and routed to the best that the router reaches, and
       it is not signed off. In an outline sized by the same floorplan script
       for the revision's own area (2.8% more die, 53.4%) it placed with 114
       tracks and 1,176 after the tree, and routed to 44 violations, 35 of
       them at crowded lane pins that the engineering change moves. So the
       cause is the outline's size, which the lock holds, and not the
       floorplan's plan. That layout's engineering change ground in its
       antenna rounds and was stopped, and its timing was not closed.
       Rebuilt on the current RTL, the revision's routing stage ended at
       188,884 router violations with 486 nets over the antenna ratio by
       sign-off's abstracts, with a gate area on every input pin, so its
       antenna faults also follow from the outline (run energy-antenna).
     - Runs energy-place, energy-attempts, release, signoff-closure,
       signoff-bench, energy-outline and energy-antenna.
   * - C4
     - The sizing record gave a stale floorplan limit, and depth 28 fits.
     - medium
     - Depth 28 was placed: 96,262 cells and 14,466 tracks of overflow against
       100,050 and 1,149 at depth 32, so the depth stays at 32
       (doc/sizing.rst).
     - run trial-depth28
   * - C5
     - The strip west of the north pins is held to 20% while placing, so about
       30% of the register block lands below the keep-out and its nets cross
       the corridor, where the overflow sits.
     - medium
     - The corridor is held to 15% while placing globally, so that its
       cells move into the strip and the pocket. Spreading the pins over the
       strip moved the overflow into the north row's channels and was not
       kept.
     - run route-corridor (placed overflow 2,182 to 122 tracks, detailed
       route 9,127 to 2 violations)
   * - C6
     - A write accepted in the gap after a core reset, with BREADY held low,
       kept its request up past the reset, and the core performed it.
     - medium
     - The core-reset flag withdraws the request at once, and after its reset
       the core serves a request only once it has seen it low.
     - ``test=crossing`` (run reset-request-fault). Its phase of 36
       accesses after ``rst_n`` falls in test mode, where the reset reaches
       the core without its synchronizer, fails on the RTL before the fix
       (the parent of commit 1f9783f): a write at offsets 0 and -2 is
       performed after the reset, and JITTER_FRAC reads the written value in
       place of its default. In func mode the fault was not reached: a
       scratch sweep of 480 writes with ``rst_n`` falling at 24 offsets and
       10 phases of a cycle, with BREADY held low for 10 and for 3 AXI
       cycles, passed on that RTL, so no such sweep was added to the bench.
       The directed run that first showed the fault at offset 1 is not in the
       project. Each half of the fix alone (the withdrawal, or the wait for a
       low request) keeps the bench passing. Mutant 4 of sign-off's mutant check (``request_low`` stuck at
       1) stands for the same gap. After a reset it is out of reach at the
       specified reset lengths, but it repeats an access while the core still
       sees the request high. ``test=axi`` now writes only the upper three
       bytes of lane 0's hit counter eight times while hits arrive back to
       back, and byte 0 may lose at most one increment for each write. The
       RTL loses 8 and the mutant 32, so the mutant is caught.

       Mutant 100 (``share_left`` of lane 0's queue) is caught by the last
       phase of ``test=refusals``. Lane 0 takes an event of frame 0, and the
       vectors of frames 1 to 4 follow in consecutive cycles while the event
       is still in the lane's tests. The lane position then stays in frame 0,
       and the modulo frame compare reads frame 4 neither as ahead of it nor
       as behind it. Of the 140 passing events of frame 4 that follow, the 12
       beyond the queue share must leave as queue full, and lane 0's
       queue-full counter must read 12. The mutant forgets the share in every
       cycle without a write and passes none of them. Its earlier proof at
       the outputs of the queue assumed that the lane position lies at most
       three frames behind every record that the queue writes, which this
       legal sequence breaks, so the proof was taken out of ``make
       mutant-proofs``.

       Mutants 95 and 98 (``extra_ahead`` of the refusal ranges of lanes 2
       and 0) are caught by the last phase of ``test=refusals``. Lanes 0 and
       2 fill the queue share of frame 2 with rows 0 and 1, so that their
       records at rows 1035 and 1039 are refused by the queue. Every lane
       then takes an event at row 1039, and the vectors of frames 3 to 6
       follow in consecutive cycles, which holds every lane position in
       frame 2. The A copies of rows 0 and 1 are then due, but lanes 0 and 2
       take 134 passing events of frame 6 back to back, whose live copies
       fill the window and take the slot first. The A copy that waits when
       the first frame-6 record beyond the share leaves the commit stage is
       refused in the same cycle as that queue refusal, so the range of
       frame 2 takes a window refusal of the position's own frame beside a
       lane refusal of another frame. The RTL widens the range, while both
       mutants clear it and start it afresh at row 0 or 1, which loses the
       queue refusals. A probe (1, 1036) in each lane has no neighbour and is
       held back by twenty replay-B records until after that cycle. It must
       leave as refused neighbour, and each mutant drops its own lane's
       probe. The phase builds only the own-frame half of mutant 98, because
       a window copy ahead of the position can't occur while replays wait
       for it. The case rests on the arbitration's timing (live copies ahead
       of replay A, about 60 cycles of margin for the probe), so an RTL
       change there can leave the RTL passing and the mutants no longer told
       apart, which only a mutant run shows. The earlier proofs of 95 and 98
       at the outputs of their module assumed that such a copy lies one to
       four frames behind the lane position, which this legal sequence
       breaks, so ``make mutant-proofs`` and ``tb/formal`` were taken out.
       Lines 93 to 97 of the refusal ranges (a lane refusal and a window
       refusal of the same frame in one cycle) stay unreached.

       Run own-frame-refusal (``signoff run --only bench,coverage,mutants``
       on the RTL of commit 5df5c0f with the new phase): 12 bench runs pass,
       coverage reaches 99.49% of lines and 98.67% of branches, and the
       mutant check catches 30 of 30 in the whole draw (3 more proved
       equivalent) and 20 of 20 in control logic. The revision's bench patch
       still applies, and the revision's ``test=refusals`` passes with the
       new phase. The earlier runs function-remnants and
       function-remnants-energy had left 95 and 98 surviving.
   * - C7
     - The AXI gap after a core reset was stated one edge short.
     - low
     - The interface now says the readies are low from the fourth
       ``axi_aclk`` edge after ``rst_n`` falls.
     - ``test=crossing``
   * - C8
     - The merge might overflow the output buffer if free entries did not
       count records in flight.
     - low
     - No fault: the merge counts granted records that are not yet written,
       so the buffer fills to exactly 512 with ``out_ready`` low.
     - ``test=wrap`` (output held low for a long time)
   * - C9
     - The energy sum of the revision can exceed 16 bits, the floorplan check
       holds utilization to 52 to 54% only, and the strip is fed from the west
       alone under the keep-out.
     - low
     - Open for the revision and the IR run. The energy sum is formed at 17
       bits and never wraps at any allowed depth, so it needs no saturation (E1,
       E14). The revision's check gets a window of its own, and the drop is
       measured at the strip.
     - In run signoff-bench ``test=flash energy=examples`` passes the
       full-scale flash at ``T`` = 55,269 and drops it at 55,270, and the
       worst IR drop (0.53%) lies in the strip west of the keep-out. ``make
       energy-check-cells`` fails, listed, at 58.10% against 57% +- 0.5
       points (run signoff-closure).

Review of the group-energy plan
-------------------------------

The revision's plan (doc/group_energy.rst and the specification's
"Group-energy test") was reviewed by a reviewer who had only the
requirements and the plan, and the findings below are cases worked through
the plan by hand, not failing runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With four groups of eight slots and 0.5 ns of wire, the count cycle
       arrives at about 8.95 ns against about 8.6 ns left at ss after OCV.
       The plan's own sketch at 104 MHz missed by 0.33 ns before placement,
       and the base count path lost 0.3 ns from synthesis to placement.
     - high
     - Six groups of at most six slots, ``ceil(D/6)`` at depth ``D``, give
       the count cycle three adder levels. The sum cycle adds the six group
       sums, the candidate's own amplitude and ``~T`` in four levels and
       forms only bit 17 of the sum. The planned synthesis setting that
       times these paths 0.3 ns tighter was not made, and the sign-off
       constraints do not change.
     - No run reports the two cycles after synthesis, and the placed
       netlist had +0.807 ns (run energy-place). Sign-off at ss on the
       unfinished routes gives -0.727 ns on the count cycle (39 of 328
       group-sum bits) and -0.037 to -0.593 ns on the sum cycle of every
       judge (run signoff-bench).
   * - E2
     - The fallback stage after the sum cycle left the count cycle as it was
       and delayed eviction. With the window full at ``T = 0``, a copy that
       the base accepts would be refused and a record would leave as cause 1.
     - medium
     - The fallback splits the count cycle. Any change of latency goes back
       into the specification and through a new review.
     - The base phases of the revision's twelve bench runs at ``T = 0``,
       where the model gives the base's outcomes. In ``test=workload`` the
       phase "sustained workload, test off" gives 500 and 1,000 per 1,000
       cycles and no energy drop (run signoff-bench). No stage was added.
   * - E3
     - Utilization came from the 104 MHz sketch, which missed timing, and
       the margin from the 5.5 ns sketch, of unknown area. An energy path 21%
       over the estimate leaves the 57% band.
     - medium
     - Utilization is taken from the netlist that the revision's RTL builds,
       the one that also gives the timing margins.
     - ``make energy-check-cells`` fails and is listed. The revision's
       synthesis gives 96,856 cells and 58.10%, against 57% with a band of
       0.5 points (runs energy-place, signoff-closure and signoff-bench).
   * - E4
     - With ``moved_q`` a cycle late, the held match bits stay put while the
       window evicts slot 3, so ``E`` adds the entries of the wrong slots.
       No set bit leaves the register, so the planned assertion passes.
     - medium
     - The plan states that ``moved_q`` in a cycle is the shift made at the
       edge that starts it. An assertion checks that the aligned match vector
       equals a fresh compare against the current window in every held
       cycle.
     - Phase "output stall in judging" of ``test=light energy=traffic``
       passes, and so do both assertions, which all twelve runs build in
       (run signoff-bench). Coverage counts lines and branches only, so the
       cover point is not counted.
   * - E5
     - The cases "``E`` stays 750" and "``E`` as the model" named an internal
       value that neither the records nor the counters show.
     - medium
     - Each case that depends on ``E`` runs at ``T = E`` and ``T = E + 1``,
       both from the model.
     - The phases "group-energy examples at E = 750" and "at E + 1 = 751"
       of ``test=flash energy=examples`` pass (run signoff-bench). The stall
       phase runs at ``T`` = 383 alone, not at ``E`` and ``E + 1`` of its
       held candidates, so that part is not run.
   * - E6
     - Routing in the band had no pass criterion and no fallback, with the
       rows going from 0.76 to about 0.81 and 416 more bits leaving each
       lane's window.
     - medium
     - The trial passes only with global-route overflow in the band no
       worse than the base's at the same stage. Otherwise the operands are
       clamped in the window (32 bits a lane fewer), or the gates and group
       adders move beside the window's amplitude registers.
     - Run energy-place failed the criterion (42,442 tracks against 1), and
       neither fallback was tried. Three other placements gave 66,846 to
       81,030 tracks after the tree (run energy-attempts), and the routes
       stop at 280,950 violations (run signoff-closure).
   * - E7
     - Lane 3's energy pulse runs from its judge in the south of the band to
       counter 0xBC in the north strip, beside counters that already miss
       setup by up to 0.59 ns (run signoff-second).
     - high
     - The pulse ends at the register block's pulse register, as the base's
       pulses do. The counters are placed by the base's unchanged script,
       which does not gather counters (run counter-placement).
     - Sign-off at ss on the unfinished routes (run signoff-bench) gives the
       energy-drop counters of lanes 1 to 3 at least +0.745 ns, and lane 0's
       -0.285 ns on one bit, from the access request. The pulses reach the
       pulse register with at least +5.62 ns (lane 3 +7.77 ns).
   * - E8
     - The resets case left out both resets together, the minimum lengths, a
       random start state and ``rst_n`` in each cycle of an ``ENERGY_MIN``
       write between the clocks.
     - medium
     - All four are in the resets case. The cut write gets SLVERR or its
       normal response, as the specification says, and ``T`` reads 0 with
       the test off afterwards.
     - ``test=resets`` (seeds 6 and 7, the second from a random start state)
       in "AXI reset in traffic", "core reset in traffic" and "minimum
       resets", and ``test=crossing`` in "core reset swept over an ENERGY_MIN
       write" and "traffic after a cut ENERGY_MIN write" (run signoff-bench).
   * - E9
     - The test-off case excepted only the ``ENERGY_MIN`` register case, so
       a base case that expects 0x44, 0x6C, 0x94 and 0xBC to read 0 after a
       write fails on correct RTL.
     - medium
     - The reads of ``ENERGY_MIN``, the cause-9 counters and ID (E16) are
       excepted and expected as the revision gives them.
     - The base phases of the revision's twelve bench runs, with no energy
       drop, and phase "registers" of ``test=axi``, which reads ID,
       ``ENERGY_MIN`` and the 40 counters at reset, writes every register and
       sets ``ENERGY_MIN`` back to 0 (run signoff-bench).
   * - E10
     - The same records with the test on and off do not follow from correct
       RTL. Dropped candidates no longer compete at the merge, so holds,
       evictions and window-full refusals can differ.
     - medium
     - Each run is compared with the model candidate by candidate.
     - Phases "flash stream, test off" and "flash stream at the median group
       energy 20476" of ``test=light energy=traffic``, each scored candidate
       by candidate against the model (run signoff-bench).
   * - E11
     - The write in traffic could not show a mix of bytes, because the
       values were not chosen for it.
     - low
     - ``T`` goes from 0x0100 to 0x00FF with candidates of ``E`` 256 to 510,
       which only the mix 0x01FF drops, and of ``E`` = 255 in every lane. A
       write of bytes 2 and 3 only leaves ``T`` as it was.
     - Phase "ENERGY_MIN written in traffic" of ``test=light energy=traffic``
       (run signoff-bench). In every lane 22 events of ``E`` = 255 drop
       before the write and 116 pass after it, none of ``E`` 256 to 510
       drops, and the write of bytes 2 and 3 leaves 0x00FF.
   * - E12
     - The sustained workload could pass with no energy drop, since most of
       its records pass as window full, and its activity would then leave out
       the adder trees.
     - low
     - Every lane's energy-drop counter must reach 20 in that run.
     - The bench checks it. Phase "sustained workload at the median group
       energy 5128" of ``test=workload`` counts 32 energy drops in every lane
       and gives 500 and 1,000 per 1,000 cycles (run signoff-bench).
   * - E13
     - No case ran ``T`` = 65,535 with window-full, ``no vector``, late and
       queue-full records, so a window-full pass gated by a stale energy
       result would be dropped unseen.
     - low
     - The sustained workload also runs at ``T`` = 65,535 against the model,
       with a ``no vector`` candidate added.
     - Phase "sustained workload at the highest threshold" of
       ``test=workload`` gives no coherent record and, in every lane,
       window-full, queue-full, late and ``no vector`` passes within the
       model's bounds. Phase "highest threshold beside refusals" of
       ``test=light energy=traffic`` scores them exactly (run signoff-bench).
   * - E14
     - Groups of ten at depth 40 need five levels (about 9.7 ns), and depths
       that are not a multiple of four had no grouping.
     - low
     - ``ceil(D/6)`` groups of at most six slots at every depth, so the count
       cycle keeps three levels and the sum cycle at most four.
     - Only depth 32 is built, so other depths are not run.
   * - E15
     - Two departures from the requirements had no recorded reason. At
       ``T = 740`` the literal sum with a -40 ``no vector`` entry is 710 and
       drops, where the clamp gives 750 and passes. A coherent candidate
       short of ``T`` beside a refusal passes as cause 5.
     - low
     - Both decisions and their reasons are in the specification
       ("Group-energy test").
     - Phases "group-energy examples at E = 750" and "at E + 1 = 751" of
       ``test=flash energy=examples`` (run signoff-bench). The example passes
       at 750, which its literal sum of 710 would drop, and beside a late
       event it passes at 751 with cause 5 and count 5.
   * - E16
     - Telling the revisions apart by writing a non-zero ``ENERGY_MIN``
       turns the test on, and both revisions read ID FEF00001.
     - low
     - The revision reads ID 0xFEF00002, and the base keeps 0xFEF00001.
     - ``test=axi`` reads 0xFEF00002 at reset and after its write sweep,
       and ``test=resets`` after the power-on reset (run signoff-bench). The
       base's own bench reads 0xFEF00001 in the same run.
   * - E17
     - C9 named a saturating sum, the plan spoke of skid registers that the
       specification does not define, the energy-drop counters' reset read
       "block reset", the interface's causes 0 and 5 ignored the revision,
       and the routed utilization read 68.8% to 73.5%.
     - low
     - C9 and the cause rows are updated, the stall case names the judge's
       output and skid registers, the counters reset with ``rst_n``, and the
       routed utilization reads 68.6% to about 73.6% with six groups.
     - Documents only, no run.

Closure of the base layout
--------------------------

The whole sign-off of run signoff-second left setup, slew and load open in
the register block, and its layout was sensitive to small changes. Each class
below gives the cause found in the reports, the congestion map or the
layout, the fixes, and the run that measured them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Setup in the register block, -0.591 ns on 18 endpoints: the core
       reset from one synchronizer into the counters' clock gates, and the
       counters' carry chains, spread along the read multiplexer with one
       net of 864 fF.
     - high
     - The register block's reset goes through a registered copy released a
       cycle later (commit ff78a20), each counter has registered byte
       carries (commit c6b43b7), and the north pins start at the first
       macro's middle, so that the block spreads along the strip and leaves
       the corridor (commit cc1606e). The misses in the block fell from 18
       endpoints to 5 in run signoff-third and 2 in run signoff-fourth
       (-0.171 ns, the reset copy into two counters' clock gates, which now
       runs along 1.8 mm of strip). With the capture registers at their pins
       the whole design misses on 5 endpoints by -0.171 ns at worst. The
       engineering change then priced area lower in the routed setup repair
       and took out antenna load gates that later repair had left far from
       their nets (runs eco-antload to eco-near-gates): in run release the
       design misses on 7 endpoints by -0.107 ns at worst, the reset copy
       into a counter's clock gate. Moving the copy among its loads at
       placement made the layout worse (run reset-copy-place), and an earlier
       clock at the copy cut the removal slack of its near loads, which the
       hold repair then mended on the whole reset (run eco-reset-clock). The
       cause is the counters' gates, clocked 2.9 ns before the copy because
       the tree balances the registers behind a gate and not the gate. The
       engineering change now gives gates whose enable or inputs lack slack
       a later clock, for half the difference between their inputs' and
       outputs' slack (doc/clock_tree.rst, runs eco-skew to
       eco-skew-balance). Setup passed at +0.020 ns in run eco-skew-balance;
       the whole sign-off of run signoff-closure passed with it
       (SIGNOFF PASS). The frame limit's layout missed again by -0.622 ns
       (run signoff-limit): the copy stood beside the core reset synchronizer,
       where the place guide holds it, and reached the counters' gates along
       the strip through 13 buffers. Each lane's
       counters now take their reset from a copy of their own (commit
       4cf1cf1), which the placer puts among them, and setup at ss passed
       by +0.112 ns, a counter's clock gate, on the next layout (runs
       counter-reset and signoff-hold). On release 1.6's layout the reset
       copy of lane 1's counters missed recovery by -0.539 ns (run
       signoff-reset); the closure stage sized its path, and on the layout
       of commit 2b14395 recovery at ss passes by +0.061 ns (run
       base-closure). Setup there still misses at two of lane 2's counters'
       clock-gate enables (-0.12 and -0.08 ns by the closure stage's
       reading), beside the lanes' jitter logic, and is listed
       (``fef:slack``). Open.
     - Runs route-mouths, north-pins, signoff-third, eco-skew-balance and
       signoff-closure; assertions
       ``no_pulse_in_block_reset``, ``block_release_order`` and
       ``ones_match`` in every bench run. Sign-off's mutant check reads the
       RTL without its assertions, so ``block_release_order`` could not
       catch mutant 12 (the reset copy's bypass select inverted, which
       releases the block together with the rest of the core). The
       testbench now checks at the AXI ports that no ready rises before the
       core-reset flag can have cleared, that is before the third
       ``axi_aclk`` edge counted from the first one at or after the fourth
       ``clk`` edge after ``rst_n`` rises. ``test=resets`` releases ``rst_n``
       in both phases of ``axi_aclk`` with a read and a write waiting. In
       one phase the mutant raises ARREADY one ``axi_aclk`` cycle early, and
       it is caught by ``test=resets`` in runs function-remnants and
       function-remnants-energy (runs/function-remnants.rst), where the
       revision's draw numbers it 13.

       The byte carries are also checked at the ports. A phase of
       ``test=axi`` loads each drop counter in five rounds, by full and
       byte-strobed writes, with a start value whose lower bits are all ones
       but one, or all ones through byte 2, or just below a byte-0 carry.
       Traffic then makes every lane count every cause, and each counter
       must read its start value plus the model's count. The rounds after
       the first start each counter from the one-bit-clear values that it
       has not yet counted on from, so that every counter meets all 8 of
       byte 0's, but only 112 of the 576 of bytes 1 and 2 are met over all
       counters. Runs counter-carries-bench and counter-carries-rounds.
   * - K2
     - 83 pins over the 1 ns slew limit and 8 over their load limit on long
       register-block nets in the north-east.
     - high
     - The same spread of the block, then repair on the routed layout with
       the kit's maximum rules, hold repair with its minimum rules, and the
       limits again after the hold cells (commits 715d95e to 6af9112).
       Two clock-gate enable pins stay over, at 1.019 ns (run
       signoff-fourth). Both sat on a net that an antenna load gate 626 um
       away had lengthened; with such gates taken out, 4 pins of the routed
       repair's own buffers stayed at up to 1.010 ns in run release. The
       routed repair read those nets under the limit where sign-off's
       extraction read them up to 4% over, and its last rounds were undone
       for hold at -0.03 ns. The repairs now keep slews 8% under the limit
       and keep hold in those rounds (run eco-skew-hold). No pin is over a limit in runs eco-skew-hold,
       eco-skew-balance and signoff-closure. Closed.
     - Runs north-pins, signoff-third, signoff-fourth, eco-hold-limits and
       eco-skew-hold.
   * - K3
     - One pin moved by a track gave 17,400 tracks of placed overflow
       against 15.
     - high
     - One repair pass while placing and no register spreading (commit
       3d4856d) made that case hold (run place-stability). The same
       sensitivity came back on the present netlist: rounding the lane pins
       from a start on a track, which moved them by up to half a track, gave
       687 placed and 3,877 after the tree against 1 and 356. The lane pins
       stay as the floorplan rounds them, and the engineering change moves
       the 45 that stood one track apart. Run place-basins repeated both pin
       moves on the signed-off netlist (393 tracks after the tree nominal,
       3,383 and 5,292 moved) and on a second netlist of the same function
       (194 nominal, 287 and 4,191 moved). The thread count changes nothing.
       The runs part at the placer's first timing-driven step and settle in
       one of a few arrangements of the band, which the counters' mean
       position tells apart: east of about 1,650 um the overflow gathers in
       the corridor, the north row's first channel and the south row's
       channel by the clock pin. A hold under the south row, regions for the
       windows, and the AXI read pins moved west were tried and not kept
       (the last narrowed the spread to 443, 442 and 1,250 tracks but
       doubled the nominal). The frame limit's netlist placed in other
       arrangements in each of 13 cases, until synthesis built its operators
       as the release's synthesis did and the placement started the
       registers at their places in the release's placed layout (with the
       pocket below the keep-out held to 20%), which gave 351 tracks after
       the repair against 397. That holds the arrangement for small changes
       of the netlist, not the cause. Not closed.
     - Runs north-pins, place-basins and place-guide.
   * - K4
     - Mean clock insertion 4.2 ns at ss with 0.85 ns of skew, and the AXI
       root padded with delay cells.
     - medium
     - doc/clock_tree.rst derives about 4.9 ns as the least insertion this
       outline allows and what the skew costs. The 60 um bound on sink
       clusters doubled the clock buffers on the present placement and was
       dropped (commit 084686f). The trees of run signoff-third passed
       sign-off's clock check; in run signoff-fourth port skew passed
       (0.338 ns) but the clock-pin slew at tt reached 155.7 ps on 41
       counter registers. The engineering change sizes the clock cells of
       register clock pins over 140 ps at tt after the setup repair; in run
       release 7 registers stayed at 153 ps behind two ``clkbuf_16``, and
       port skew passed (0.346 ns). A leaf at the largest size is now split
       among its slow registers (run eco-antenna-read). The clock check
       passed in run signoff-closure (139.5 ps at tt, port skew 0.353 ns).
       The mean insertion there is 6.48 ns at ss with 0.80 ns of skew, about
       1.5 ns above the derived need. The latest path's trunk drives long
       wires with slow edges; a tree built for 0.25 ns of slew reached a
       routed mean of 5.08 ns, but with 1.35 ns of skew and 928 slow clock
       pins, and was not kept (run tree-slew). Not closed.
     - Runs clock-trees, north-pins, signoff-third, eco-antenna-read,
       signoff-closure and tree-slew; ``make timing-report``.
   * - K5
     - The SRAM read paths, the requirements' named risk, with ten
       ``dout0`` pins over the macro's load limit at placement.
     - medium
     - ``make timing-report`` reports each macro's ``dout`` capture at ss
       and ff, and the README gives the figures. None is within 0.5 ns of
       failing on the macro's Liberty view, but the placer had put the worst
       register 2.30 ns of buffers and wire from its pin, and with the
       ngspice read time at ss that read would miss by about 1.4 ns. The
       placement script now moves each capture register, with the buffers
       before it, to its pin (commit 98a06b2): the worst read is +3.624 ns
       at ss in run signoff-fourth and +3.620 ns in run signoff-closure (the
       output buffer's port 1), which leaves about 0.6 ns on the ngspice
       estimate (doc/integration.rst).
     - ``make timing-report`` on the layouts of runs signoff-third,
       signoff-fourth and signoff-closure.
   * - K6
     - Hold at every corner and mode with 50 ps uncertainty.
     - medium
     - Hold repaired at ss, tt and ff after the tree and on the global
       routes, and on the routed layout with the kit's minimum rules to
       0.10 ns, because sign-off read the held access into a counter 0.07 ns
       tighter than the repair did. Hold failed by 21 ps in run
       signoff-third, passed in run signoff-fourth (+0.025 ns at ff), and
       failed by 4 ps at ff on one path in run release. Read with sign-off's
       parasitics, that path's clocks arrive 0.12 to 0.23 ns later than with
       the flow's extraction, so the routed hold repair now aims at 0.15 ns
       (run eco-skew-hold). Hold passes at every corner and mode in run
       signoff-closure (+0.028 ns at ff). Closed.
     - Runs signoff-third, signoff-fourth, release, eco-antenna-read,
       eco-skew-hold and signoff-closure.
   * - K7
     - Antennas: one net into an SRAM data input (run release) and one into
       a matcher register (run eco-skew) over the met4 side-area ratio at
       sign-off, where the flow's own check passed them.
     - medium
     - The flow reads the kit's technology and cell LEF, sign-off the
       platform's, and with those the same wires read 4 to 8 times higher
       on met4. The engineering change buffers SRAM inputs driven from over
       100 um at the pin, and a second layout session reads the stage's DEF
       with sign-off's LEF and mends each pin that breaks a rule there
       (run eco-antenna-read). No net is over the ratio in runs
       eco-antenna-read to signoff-closure. Closed.
     - Runs release, eco-skew, eco-antenna-read and signoff-closure.
   * - K8
     - The synthesized netlist is 1.32% over the corrected plan of 88,520
       cells and fills 53.88% of the frozen outline, against 1% and
       53% +- 0.5 points, after the reset copy and the byte carries of K1.
     - low
     - None kept. Three attempts failed: other synthesis draws and options
       of the signed-off RTL (53.88% to 54.29%), a cheaper form of the
       carries that meets the plan (88,524 cells, 53.45%) but whose layout
       stalled twice in the engineering change, at -0.43 ns of setup and on
       a routing knot beside a macro, and a second form that placed with
       884 tracks of overflow and 5,148 after the tree. ``make check-cells``
       stays a listed miss. Not closed.
     - Runs synth-draws and carry-form-eco; ``make check-cells``.

Frame limit and SRAM capture
----------------------------

Cases worked through the specification and the RTL after release 1.3 showed
that legal input could bring frame tags four or more frames apart, which the
modulo compare misreads, and that two SRAM limits stood unchecked. The frame
limit changes the architecture: the block now holds its inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Two frames with neither a vector nor an event while lane 1's frame-f
       candidates wait: the vector of f + 4 moves the other lanes' frontiers
       four frames ahead, the eviction limit reads as later than lane 1's
       unjudged candidates, and two records leave the window unjudged.
     - high
     - The frame limit (specification, "Frame limit"): the inputs are held
       so that the newest position stays within two frames of the oldest
       open frame, and every compared pair lies within three frames.
     - ``test=frames_apart``, phase ``skipped``: before the mend 22 of 24
       lane-1 records come out and lane 1's counters miss 2 events (run
       frame-limit).
   * - F2
     - ``out_ready`` held low while frames go on: the judges can't put out
       their candidates while the lanes go on accepting, so records are lost,
       and in the revision a record comes out under another event's frame.
     - high
     - The frame limit holds the lanes and the attitude port until judging
       catches up.
     - Phase ``stalled``: 730 events unresolved before the mend.
   * - F3
     - Every lane offered an event in every cycle: direct passes take the
       merge while older candidates wait until a lane's position lies four
       frames beyond them.
     - high
     - The frame limit.
     - Phase ``overload``: 2,058 events lost before the mend.
   * - F4
     - The timer's hold check of each SRAM read path is against the rising
       edge before the falling-edge launch and can't fail, while read data is
       valid only about 1.05 ns after the next rising edge, and the capture
       registers are clocked through their own gates.
     - medium
     - ``make check-capture-skew`` holds each capture register's clock
       arrival to 0.947 ns after its macro's clock pin at ss, tt and ff
       (doc/sram_read_access.rst, "Capture clock skew"), in ``make signoff``
       for both revisions.
     - ``make check-capture-skew``; fails with a bound of 0 ns, a missing
       SPEF, a wrong register count or read port.
   * - F5
     - No layout stage held the kit's 0.04 ns slew limit on the macros'
       address and mask pins, because the flow's copy of the view drops it
       and the timer takes no slew limit on a pin.
     - medium
     - The placed and final stages stop on a pin over the limit, which they
       read from the kit's view. The routed layout can exceed it (0.269 ns on
       four of the output buffer's read-address pins) until the engineering
       change buffers the far pins, so the routed stage does not check it.
     - Flow stages; the check stops on 108 pins with a 0.030 ns limit.
