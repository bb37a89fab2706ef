False-event filter specification
================================

The false-event filter (``fef_top``) is the event filter of a geostationary
lightning imager's on-board processor. It takes candidate events from the
threshold stage on four lanes, drops radiation hits, jitter artefacts and
isolated events, and sends the rest to the downlink formatter as one 64-bit
stream. It is one flat sky130hd block, hardened as the level ``fef``, with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The ports, records and registers
are given in the interface description (doc/interface.rst). This document
gives the behaviour, the floorplan and the clocking.

Focal plane and lanes
---------------------

The focal plane is 1,040 rows by 1,000 columns at 1,000 frames per second.
Lane ``i`` carries the events of columns ``250*i`` to ``250*i + 249``. Every
lane carries the same row scan in raster order, so on one lane the pair
(frame, row) never decreases. A frame tag is 3 bits and wraps from 7 to 0.

Raster order
   Positions are pairs (frame, row). Frames are compared by their difference
   modulo 8, read as a signed number from -4 to +3, and rows by value within
   one frame. ``(f, r) + k rows`` is the position ``k`` rows later, and it
   moves into frame ``f + 1`` past row 1039. The frame limit (below) keeps
   every pair of frames that the block compares within three frames of each
   other. Every comparison of positions
   below is in this order.

Normal operation
----------------

An event accepted on a lane passes through three stages.

1. The lane tests (radiation hit and jitter) drop the event or let it pass.
   Both tests are computed on every event. A hit drop takes precedence over a
   jitter drop when both apply, and only one counter counts the event.
2. A passing event is packed into a 64-bit stored record, written to the
   lane's frame-delay queue and inserted into the lane's window. These are
   the live record and its live copy.
3. About one frame later the queue replays the record twice. The first
   replay (replay A) inserts it into the window as a candidate, and the
   candidate is judged once the raster has passed far enough. The second
   replay (replay B), about one frame after that, inserts it once more as a
   neighbour for the candidates of the following frame. A judged candidate
   that passes is sent to the output merge.

At the stated load (one event offered on each lane every two cycles, half of
them passing the lane tests) the queue and window see 0.75 operations per
cycle on each lane and the merge receives at most one record per cycle.

Radiation-hit test
------------------

Let ``p[k]`` be the nine signed 12-bit patch amplitudes, ``p[4]`` the centre,
``S`` the signed sum of the other eight and ``K`` the unsigned 8-bit hit
multiple register (four integer and four fraction bits). The event is dropped
as a radiation hit when ``16 * p[4] > K * S``. A patch whose neighbours sum to
zero or less and whose centre is positive is always a hit.

Jitter test
-----------

Let ``gx`` and ``gy`` be the signed 10-bit gradient, ``mx`` and ``my`` the
signed 12-bit motion vector of the event's frame, ``D = gx*mx + gy*my`` and
``F`` the unsigned 16-bit jitter fraction register (eight integer and eight
fraction bits). The event is dropped as jitter when
``256 * |D| >= F * p[4]``. Note that a centre amplitude of zero or less is
then always dropped as jitter.

The block keeps one motion vector for each of the eight frame tags, with a
valid bit. A vector accepted on the attitude port is visible to every event
accepted in the same cycle or later, and to no event accepted before it, even
one that still waits in its lane's input register. An event whose frame has no valid vector
is not jitter-tested. It is marked ``no vector`` in its stored record, takes
part in the matcher as a neighbour, and passes unfiltered with cause
``no vector`` when it is judged as a candidate. When the newest position
enters frame ``g``, the vector of tag ``g + 4`` (the one four frames old) is
invalidated, and so is the vector of tag ``h + 4`` for every frame ``h`` that
the newest position passes over.

Positions
---------

Each lane keeps a position, the point of the raster up to which its window
has seen every live record. The position never decreases. Each cycle it moves
to the greatest of its own value and the following bound:

- the (frame, row) of the oldest event between the lane input register and
  the live insertion into the window, when there is one,
- else the (frame, row) of the event at the lane input while ``valid`` is
  high, or the bound that the frame limit gives for it (see Frame limit),
- else, for an idle lane, the block's newest position less ``MAX_LAG_ROWS``
  (2) rows, or the frame floor if that is later.

The newest position moves to ``(f, 0)`` when a vector for frame ``f`` takes
effect, unless it already lies beyond that, and to any later (frame, row) of
an event accepted on any lane. A vector takes effect when it is accepted, or
later if the frame limit holds it. The frame floor is ``(f, 0)``
while the newest position lies in the frame ``f`` of the last vector that
took effect, and has no effect otherwise. Setting the newest position from
the vector keeps it within a frame of the lane positions through quiet
frames. The interface requires that an event offered on any lane is at
most ``MAX_LAG_ROWS`` rows behind the newest position, and that the vector
for frame ``f + 1`` is offered only after every lane's last frame-``f`` event
has been accepted. An attitude vector of a new frame therefore moves idle
lanes to row 0 of that frame, so that a quiet frame still lets its
predecessor be released.

An event that is behind its lane's position when it is accepted is late. A
late event still takes the lane tests. If it passes them, it goes straight
to the merge unfiltered with cause ``late``, and it is recorded as refused.

Frame limit
-----------

Frame tags compare modulo 8, so two frames can be compared only while they
lie less than four frames apart. The block keeps every pair that it compares
within that range by holding its inputs at a frame limit.

A lane's open frame is the earlier of the frame of its judged frontier (see
Eviction) and the frame after its replay B progress, whose records still
serve the candidates of that frame. The block's open frame ``O`` is the
earliest open frame of the lanes that hold a position, and the frame limit
is ``O + 2``. While nothing passes the limit, the positions, the replays'
progress, the judged frontiers, the window entries' target frames, the
queue's frame share and the refusal ranges in use all lie from ``O - 1`` to
``O + 2``, at most three frames apart.

- An accepted event of a frame after the limit waits in the lane's input
  register. The lane's later stages go on, and the lane's ready is low until
  the limit reaches the event's frame. The event takes the vector that was
  valid when it was accepted, never one accepted while it waits.
- An accepted vector of a frame after the limit is written into the vector
  table at once. Its move of the newest position waits until the limit
  reaches its frame, and ``att_ready`` is low meanwhile.
- While an event or a vector waits, every lane's ready and ``att_ready`` are
  low as well, except for an input that was already waiting at its port in
  a cycle in which nothing waited, and that lies within the limit. An input
  offered while another one waits may lie up to six frames beyond the
  limit (see the source rules in the interface description), where its tag
  reads as a frame before the limit, so it is taken only once nothing waits
  and its tag again lies within three frames of the limit. Such an input
  bounds its lane's position at ``(L, 1038)``, where ``L`` is the limit of
  the cycle before, because the interface puts it at most ``MAX_LAG_ROWS``
  rows before a waiting event, or in or after the frame of a waiting
  vector.
- While an event or a vector waits, the newest position is set to the last
  row of the limit frame, ``(O + 2, 1039)``. A waiting event or vector of a
  later frame shows that every lane has passed the earlier frames, less the
  ``MAX_LAG_ROWS`` by which a lane may trail, so that the frames before can
  be released and judged.

A frame's last candidates are released a few rows into the frame two later
(see Judging a candidate), so at 1,000 frames per second the limit is
reached only when judging falls more than about a frame behind: when the
output is held, when the lanes are offered more than the stated load, or
when frames are far shorter than the block's work. The block then holds its
sources instead of losing records.

The open frames are registered on their way to the limit, so the limit
follows ``O`` about three cycles late, which only holds the inputs longer.
The limit never falls. From the cycle after the first inputs following a
reset are accepted, it is the latest of their frames, so that an input
accepted beyond it waits from then on, before the newest position has moved.
It stays at that frame until eight cycles after the first position, when the
lanes' open frames have come through their registers.

Frame-delay queue
-----------------

Each lane has a circular buffer of 512 stored records in two macros, addressed
together on their read-write port 0. There are one write pointer and two read
pointers. Replay A and replay B each read every record once, in the order in
which it was written, and never skip one. Replay B never passes replay A,
and a queue entry is free again once replay B has read it.

The queue takes at most ``FRAME_SHARE`` (128) records of one frame. A record
that finds its frame's share used, or no free entry, is refused by the queue.
It passes unfiltered with cause ``queue full``, goes straight to the merge and
is recorded as refused. It is not inserted into the window.

Writes take priority over reads on the port, and the replays use the free
cycles, replay A before replay B. Read data appears after the falling edge
and is captured at the next rising edge, one cycle after the read was issued.

Replay A inserts the record ``(f, x)`` into the window once the lane position
has reached ``(f + 1, x) - 2 rows``, and replay B once it has reached
``(f + 2, x) - 2 rows``. Each replay reads ahead into a small buffer, so
that the next record's position is known.

Window
------

Each lane's window holds ``WINDOW_DEPTH`` entries (default 32, allowed 12 to
40). An entry holds a valid bit, its target frame, row, column, centre
amplitude, a candidate bit, a judged bit, the ``no vector`` bit and an
evictable bit. The target frame is the frame of the candidates that the copy
serves:

========= ==================== ============================
Copy       Inserted by          Target frame
========= ==================== ============================
live       the lane pipeline    record frame - 1
A          replay A             record frame (a candidate)
B          replay B             record frame + 1
========= ==================== ============================

So each record meets each candidate frame through exactly one copy, and a
candidate is never counted twice.

The window accepts one insertion per cycle. The live copy has priority, then
replay A, then replay B, which takes every cycle in which replay A is not
taken. A copy that finds the window full is refused. A refused A copy needs
the candidate output, so while the window is full replay A waits for a cycle
in which that output can take it, and replay B goes ahead meanwhile. A
refused live or B copy is recorded as refused. A refused A copy is also a
candidate that can't be judged, so it passes unfiltered with cause
``window full`` and is recorded as refused.

In every cycle, at most one evictable entry leaves the window, the one
nearest the bottom, and the entries above it move down by one. An insertion
in the same cycle is written into the first free slot, which moves down with
the others. Entries therefore stay in order of insertion. A copy is refused
only when every entry is valid and none is evictable. Note that the insertion
request never enters the one-cycle loop, which is only the evictable bits, a
prefix OR over them and a two-way shift multiplexer per entry.

Judging a candidate
-------------------

Each lane presents its oldest unjudged candidate. A frame-``n`` candidate at
row ``r`` in lane ``i`` is released when, for each existing lane ``j`` of
``i - 1``, ``i`` and ``i + 1``:

- lane ``j``'s position is beyond ``(n + 1, r + 2)``,
- replay A of lane ``j`` has inserted every record up to ``(n, r + 2)``, so
  its next record is beyond that point (or it has caught up with the write
  pointer and lane ``j``'s position is beyond it),
- replay B of lane ``j`` has inserted every record up to ``(n - 1, r + 2)``
  in the same sense.

The released candidate is compared with every entry of the windows of lanes
``i - 1``, ``i`` and ``i + 1``. An entry counts as a neighbour when it is
valid, its target frame equals the candidate's frame, ``|row - r| <= 2``,
``|column - c| <= 2``, and it is not the candidate's own A copy (a
candidate entry at the candidate's row and column). Copies of the same pixel
from frames ``n - 1`` and ``n + 1`` count as neighbours, so a pulse that stays
on one pixel for three frames counts two. The three counts are added. Each lane's window has three compare
arrays beside it, for its own candidate and those of its two adjacent lanes,
so that only the candidate (about 40 bits) and the count (7 bits) cross
between lane regions.

The outcome, in this order:

1. a ``no vector`` candidate passes unfiltered with cause ``no vector``,
2. a count of at least ``N`` (the neighbour register) passes as coherent,
3. a candidate within two rows of a refusal range (below) in frame ``n - 1``,
   ``n`` or ``n + 1`` of lane ``i - 1``, ``i`` or ``i + 1`` passes unfiltered
   with cause ``refused neighbour``,
4. otherwise it is dropped as incoherent.

So no candidate is ever dropped for want of a neighbour that the block
refused. A ``no vector`` candidate is released and judged like the others, so
it leaves in raster order among its lane's judged candidates.

Pipeline latencies
------------------

Each lane test takes three cycles. The hit test forms ``S``, then ``K*S``,
then compares. The jitter test looks up the vector in its first cycle (so the
same-cycle vector rule holds), forms the products and ``F*p[4]`` in the
second, and sums and compares in the third. Each lane reads ``K`` and ``F``
from its own copy of the registers, one cycle after the register is written.
From the input handshake to the live insertion and the queue write is five
cycles.

The position bound of the lane input is the event that was at the input in
the previous cycle, the newest position moves one cycle after the event or
vector that sets it, and an idle lane takes the new bound two cycles after
that. The matcher uses positions and replay progress three cycles
after they change, so releases come up to three cycles later than the rules
above allow, never earlier. A change of a judged frontier reaches the
evictable bits four cycles later, and the frontier holds while candidates
wait behind an empty head. A refusal reaches the ranges two cycles after the
commit stage. The window chooses its oldest unjudged candidate in one cycle
and loads it into the head in the next. Judging then takes a broadcast
cycle, a receive cycle, a compare cycle, a count cycle, a sum cycle and an
outcome cycle, six cycles from the head to the output register, and a new
candidate can start in every cycle. Ranges are read in the third judging
stage. The merge takes three to four cycles from a handshake to the output
buffer write, and it is held when fewer than three buffer entries are free.

Eviction
--------

An entry with target frame ``t`` and row ``x`` can be needed only by
candidates ``(t, x - 2)`` to ``(t, x + 2)``. Each lane has a judged frontier:
the position of its oldest candidate not yet decided (judging counts as not
decided until the outcome is known), or, with none in the window, replay A's
progress. The entry becomes evictable once the judged frontiers of lanes
``j - 1``, ``j`` and ``j + 1`` are all beyond ``(t, x + 2)``. Once evictable,
an entry stays evictable.

Refusal ranges
--------------

A record that the block refuses (late, refused by the queue, or any copy
refused by the window) is missing as a neighbour. Each lane keeps, for each
of the eight frame tags, one row range (valid, first row, last row). A
refusal of a record ``(f, x)`` widens the range of tag ``f`` to include
``x``. When the lane's position enters a frame ``g``, the range of tag ``g``
is cleared first, and so is the range of every frame that the position passes
over, so a range never outlives its frame. A refusal can come before the
position has entered its frame (the first event of a new frame refused at the
commit stage, for example). Such an early refusal clears the range and starts
it afresh, and the later entry of the position into that frame then leaves
the range alone. The range is a superset of the refused rows, so it can only
add unfiltered passes, never remove a rightful one.

Note that one range per frame is coarse. A few refusals spread over a frame
make the range cover most of it, and the candidates of the neighbouring
frames then pass unfiltered with cause ``refused neighbour`` although only a
few of them lost a neighbour.

Output merge and buffer
-----------------------

Each lane offers two kinds of record to the merge: direct passes (late and
queue full), from a two-entry buffer, and judged or refused candidates. The
merge writes at most one record per cycle into the output buffer, a 512 x 64
FIFO in two macros (write on port 0, read on port 1). Direct passes take
priority over candidates, so that a frame whose queue share is full keeps the
lanes moving while the previous frame's releases wait in the windows.
Within each kind, lanes are served round-robin. A full output buffer holds
the merge, which is the only way the output backs up into the lanes.

The output stream keeps the order in which the merge wrote. Within one lane,
judged candidates leave in raster order. A candidate that the window refuses
leaves when it is refused, so it can overtake older candidates of its lane
that are still waiting for release. Between lanes, between direct passes and
candidates, and between refused and judged candidates, the order is free.

Registers and counters
----------------------

The AXI4-Lite slave runs on ``axi_aclk``. The registers and the counters live
in the core domain. Each access crosses by a four-phase request and
acknowledge handshake whose request and acknowledge are each passed through
a two-flop synchronizer on the receiving clock, while the address and data
registers, which have no reset, stay stable. Each accepted event is counted
once, in its lane's counter for its outcome, so a refused live or B copy is
not counted. Every counter wraps at 2^32 and is cleared by ``rst_n``. The
register map is in the interface description.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Each is
asserted asynchronously and released through a two-flop synchronizer on its
own clock. In ``test_mode`` the synchronizers are bypassed.

The register block's own core registers (the counters, the access handshake
and the source of the core-reset flag) take a registered copy of the core
reset, which is placed with them and bypassed in ``test_mode`` like the
synchronizers. It is asserted together with the core reset and released one
cycle of ``clk`` later. No event can be counted in that cycle, because no lane
has accepted one yet, and an assertion in the register block checks this in
every bench run. The minimum reset lengths do not change, since they are set by
the assertion of the resets.

============ ======================================== ==================================
 Reset        Clears                                   The other domain meanwhile
============ ======================================== ==================================
 rst_n        lanes, queues, windows, matcher, merge,  AXI slave answers an access in
              output buffer pointers, vectors,         flight with SLVERR and accepts no
              thresholds (to defaults), counters       new one until the core is out of
                                                       reset
 axi_aresetn  AXI handshake state and responses        core keeps filtering; an access
                                                       already taken by the core
                                                       completes there, all or nothing
============ ======================================== ==================================

No port accepts a transfer while the logic behind it is in reset:
``laneN_ready`` and ``att_ready`` are low and ``out_valid`` is low while the
core is in reset, and the AXI ready signals are low while the AXI domain is
in reset or sees the core in reset. The AXI domain sees the core reset
through a two-flop synchronizer, as the core-reset flag, which rises at the
second or third rising edge of ``axi_aclk`` after ``rst_n`` falls. The AXI
ready and response signals come from flops and are never cleared
asynchronously by ``rst_n``, because a ready that fell between the master's
sampling edge and the slave's would leave the two sides disagreeing about a
transfer. So in that gap of at most three ``axi_aclk`` edges an access can
still be accepted. It is answered with SLVERR and never reaches the
registers. The request to the core is withdrawn at the first ``axi_aclk``
edge at which the flag is set, and after its own reset the core serves a
request only once it has seen it low. An access whose response was given before the
flag rose keeps its normal response, and a write that it made is then
cleared by the reset like every other register. The minimum reset lengths
are given in the interface description.

Group-energy test
-----------------

This section holds for the group-energy revision only. The base revision
ships without the test, and there ``ENERGY_MIN`` and the energy-drop counters
read zero and ignore writes. The revision's ID register reads 0xFEF00002, and
the base's reads 0xFEF00001.

In the revision a coherent candidate must also be bright enough. Its group
energy ``E`` is its own amplitude plus the amplitudes of the entries that it
matched in its own lane's window:

.. math::

   E = a(c) + \sum_{e \in M} a(e)

Here ``a(x)`` is the centre amplitude ``p[4]`` of the record, as the stored
record holds it (bits 35:24, signed), taken as zero when it is zero or
negative. The window and the stored record hold only the centre amplitude,
so the rest of the patch never counts, for the candidate or for an entry.
Only a ``no vector`` record can have a centre amplitude of zero or less,
because the jitter test drops every other such event.

The clamp departs from the requirements, which add the amplitudes as they
are. It was chosen so that an entry that counts as a neighbour never lowers
``E``, just as it never lowers the count, and a ``no vector`` neighbour below
the background can't turn a pass into a drop. In the example below, at
``T = 740``, the literal sum is 710 and would drop the candidate, while the
clamped sum is 750 and passes it.

``M`` is the set of entries of lane ``i``'s own window that count as
neighbours of the candidate by the rule of "Judging a candidate": valid,
target frame ``n``, ``|row - r| <= 2``, ``|column - c| <= 2``, and not the
candidate's own A copy. So ``M`` is the own-lane part of the neighbour count,
and its size is that part of the count. It contains:

- the copies of records from frames ``n - 1`` and ``n + 1``, including the
  same pixel in those frames,
- the A copies of the other frame-``n`` candidates, whatever their own
  outcome,
- ``no vector`` entries, with their amplitude taken as zero when it is not
  positive.

Entries in the windows of lanes ``i - 1`` and ``i + 1`` count towards ``N``
but never towards ``E``. An event dropped by a lane test never reaches the
window, and a record that the block refused (late, refused by the queue, or a
copy refused by the window) has no entry, so neither adds to ``E``.

``E`` is formed at 17 bits. Its largest value is 2,047 times
``WINDOW_DEPTH`` (65,504 at the default depth, 81,880 at depth 40), so it
never wraps and needs no saturation. The candidate passes the test when
``E >= T``, compared as unsigned 17-bit numbers, where ``T`` is the 16-bit
``ENERGY_MIN`` register.

In the revision the outcome of a judged candidate is, in this order:

1. a ``no vector`` candidate passes unfiltered with cause ``no vector``,
2. a count of at least ``N`` with ``E >= T`` passes as coherent,
3. a candidate within two rows of a refusal range in frame ``n - 1``, ``n``
   or ``n + 1`` of lane ``i - 1``, ``i`` or ``i + 1`` passes unfiltered with
   cause ``refused neighbour``,
4. a count of at least ``N`` is dropped as an energy drop,
5. otherwise it is dropped as incoherent.

Step 3 is the base's refusal test, unchanged. A refused neighbour's amplitude
is missing from ``E`` just as it is missing from the count, so a coherent
candidate short of ``T`` beside a refusal passes unfiltered with cause
``refused neighbour``. This departs from the requirements, which drop every
coherent candidate short of ``T``. It was chosen because the block can't tell
whether the refused record would have lifted ``E`` to ``T``, and no
candidate is dropped for want of a record that the block refused. The test
covers three lanes although ``E`` covers one, which can only add unfiltered
passes.

==================================== ================= ===========================
Candidate                            Output cause      Counter cause
==================================== ================= ===========================
count >= N, E >= T                   0 coherent        3 coherent pass
count >= N, E < T, refusal near      5 refused         8 refused neighbour
                                     neighbour
count >= N, E < T                    dropped           9 energy drop
count < N, refusal near              5 refused         8 refused neighbour
                                     neighbour
count < N                            dropped           2 incoherent drop
==================================== ================= ===========================

Only judged candidates with a count of at least ``N`` take the test. Events
dropped by the lane tests, direct passes (``late`` and ``queue full``),
candidates refused by the window (``window full``), ``no vector`` candidates
and candidates with a count below ``N`` never do.

For example, take ``N = 3`` and a candidate in lane 0 at frame ``n``, row
100, column 248, with amplitude 300. Lane 0's window holds the same pixel in
frame ``n - 1`` (amplitude 250), a frame-``n`` candidate at row 101, column
249 (120), a frame-``n + 1`` event at row 99, column 248 (80) and a
``no vector`` frame-``n`` event at row 100, column 246 (-40). Lane 1's window
holds a frame-``n`` event at row 100, column 250. The count is 5 and
``E = 300 + 250 + 120 + 80 + 0 = 750``. The candidate passes as coherent for
any ``T`` up to 750 and is dropped as an energy drop at 751, unless a refusal
range lies near it.

Threshold
   ``ENERGY_MIN`` resets to 0, and 0 turns the test off. Every coherent
   candidate then passes it, and the revision gives the same records and
   counters as the base. A coherent candidate's own amplitude is at least 1,
   so 1 passes every coherent candidate as well. At the default depth ``E``
   never exceeds 65,504, so a larger ``T`` drops every coherent candidate
   that has no refusal near it. A core reset sets ``ENERGY_MIN`` back to 0,
   so you must write it again after every ``rst_n``. An AXI reset alone
   leaves it.

Writes in traffic
   A write changes both bytes of ``ENERGY_MIN`` in one core cycle. Each
   lane's judge keeps its own copy of the register, loaded one cycle after
   it, as the lanes do for ``K`` and ``F``. A candidate is compared in its
   sum cycle with the copy as a whole, so it uses the old value or the new
   one and never a mix of bytes. A lane judges its candidates in raster
   order, so in each lane the value changes once in that order. Every
   candidate whose event was accepted after ``BVALID`` of the write rose
   uses the new value. ``NEIGHBOURS`` follows the same rules, and takes
   effect at each candidate's outcome cycle.

Latency
   The energy is summed in the count and sum cycles that judging already
   has, so judging still takes six cycles from the head to the output
   register and can start a candidate in every cycle. The implementation
   plan is in doc/group_energy.rst.

The output record does not change. Cause 0 now also means ``E >= T``. A
record with cause 5 and a count of at least ``N`` is a coherent candidate
that fell short of ``T`` beside a refusal.

Floorplan and clocking
----------------------

The floorplan and the power grid are derived in doc/floorplan.rst and
doc/power_grid.rst, and the SRAM read timing in doc/sram_read_access.rst.
