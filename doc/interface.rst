False-event filter interface
============================

This is what you see at the ports and registers of ``fef_top``. The
behaviour behind them is in the specification (doc/specification.rst).

Ports
-----

============= ======= ====== ========= ================================================
 Port          Dir     Width  Clock     Meaning
============= ======= ====== ========= ================================================
 clk           in      1                core clock, 104 MHz
 rst_n         in      1      async     core reset, active low
 test_mode     in      1      static    1 in scan test, 0 in use
 scan_en       in      1      clk       scan shift enable
 scan_in       in      16     clk       scan chain inputs, bit 15 on ``axi_aclk``
 scan_out      out     16     clk       scan chain outputs, bit 15 on ``axi_aclk``
 laneN_valid   in      1      clk       lane N (0 to 3) offers an event
 laneN_ready   out     1      clk       lane N accepts
 laneN_data    in      152    clk       input record
 out_valid     out     1      clk       a filtered record is offered
 out_ready     in      1      clk       the formatter accepts
 out_data      out     64     clk       output record
 att_valid     in      1      clk       a motion vector is offered
 att_ready     out     1      clk       the vector is accepted
 att_frame     in      3      clk       frame tag of the vector
 att_motion_x  in      12     clk       signed motion, x
 att_motion_y  in      12     clk       signed motion, y
 axi_aclk      in      1                AXI clock, core clock divided by 2
 axi_aresetn   in      1      async     AXI reset, active low
 s_axi_aw*     in/out         axi_aclk  write address (8 bits), valid, ready
 s_axi_w*      in/out         axi_aclk  write data (32 bits), strobes (4), valid, ready
 s_axi_b*      in/out         axi_aclk  write response (2 bits), valid, ready
 s_axi_ar*     in/out         axi_aclk  read address (8 bits), valid, ready
 s_axi_r*      in/out         axi_aclk  read data (32 bits), response, valid, ready
============= ======= ====== ========= ================================================

Every valid/ready link transfers in a cycle in which both are high. A
``valid`` that has risen stays high, with its data unchanged, until the
transfer. ``axi_aclk`` rises on every other rising edge of ``clk``, 0 to
1.0 ns after it at the block's pins.

Input record
------------

============= ======== ==================================================
Bits           Field    Meaning
============= ======== ==================================================
2:0            frame    frame tag, wraps 7 to 0
13:3           row      0 to 1039
23:14          column   0 to 999, within the lane's 250 columns
33:24          gx       signed background gradient, x
43:34          gy       signed background gradient, y
151:44         patch    nine signed 12-bit amplitudes, ``p[k]`` at
                        ``44 + 12*k``, row-major, ``p[4]`` the centre
============= ======== ==================================================

Rules for the source of the lanes:

- On one lane, (frame, row) never decreases.
- An event is at most two rows (``MAX_LAG_ROWS``) behind the newest
  (frame, row) accepted on any lane. An event further behind its lane's
  position is late and passes unfiltered.
- A pixel carries at most one event per frame.
- A vector or an event is offered at least once in every three consecutive
  frames, and no vector or event is offered more than three frames after the
  newest frame accepted on any port (a vector, or an event that waits in its
  lane included). Until the first input after a reset is accepted, the
  inputs offered in one cycle lie within three frames of each other. Frame
  tags compare modulo 8, read from -4 to +3, so an input four frames after
  the newest one that the block knows would read as four frames behind it.
  The block holds its ports so that this rule also keeps every input that it
  takes within three frames of its frame limit.

A lane's ready is low while its direct-pass buffer is full, which is how a
full output buffer holds the lanes. It is also low from the cycle after the
lane accepts an event of a frame beyond the frame limit, two frames after
the oldest frame still being judged (specification, "Frame limit"), until
two cycles after the limit reaches that frame. The limit counts from the
cycle after the first inputs following a reset are accepted, at the latest of
their frames. From the cycle after any port accepts an input beyond the
limit until the limit reaches it, every lane's ready and ``att_ready`` are
low, except for an input that was offered before, while no input waited, and
lies within the limit. Frames of any length are accepted in this way, and no
record is lost while the block holds its sources.

Attitude port
-------------

At most one motion vector is offered for each frame, and a frame may have
none. A vector is offered before the first event of its frame and only after
every lane's last event of the previous frame has been accepted.
``att_ready`` is high whenever the core is out of reset, except from the
cycle after it accepts a vector of a frame beyond the frame limit until the
limit reaches that frame, and while a lane holds an event beyond the limit
(see the lanes' ready above). Such a vector is written into the table at once,
so events of its frame that are accepted after it use it. A vector for a tag
that already holds one replaces it. A vector and an event of the same frame
accepted in the same cycle: the event uses the vector.

Stored and output records
-------------------------

============= ============ ======================================================
Bits           Field        Meaning
============= ============ ======================================================
2:0            frame        frame tag
13:3           row          row
23:14          column       column
35:24          amplitude    centre amplitude ``p[4]``
37:36          lane         lane number
40:38          cause        output: pass cause (below); stored: bit 38 is
                            ``no vector``, bits 40:39 zero
47:41          count        output: neighbour count for causes 0 and 5, else 0
63:48          reserved     zero
============= ============ ======================================================

===== ==================== ===============================================
Cause  Name                 Meaning
===== ==================== ===============================================
0      coherent             judged, with at least N neighbours, and in the
                            group-energy revision a group energy of at
                            least ``T``
1      window full          the window refused the candidate
2      queue full           the queue refused the record (share or space)
3      late                 the event was behind its lane's position
4      no vector            its frame had no motion vector
5      refused neighbour    judged short of N, or in the group-energy
                            revision short of ``T``, but a neighbour was
                            refused
===== ==================== ===============================================

Causes 1 to 5 are unfiltered passes.

Register map
------------

Addresses are byte addresses on 32-bit words. An address that the map does
not list reads as zero and ignores writes, with response OKAY.

======== ============ ===== ========= ============================================
 Address  Name         Bits  Reset     Meaning
======== ============ ===== ========= ============================================
 0x00     ID           31:0  constant  read only, FEF00001 in the base revision
                                       and FEF00002 in the group-energy revision
 0x04     NEIGHBOURS   6:0   3         N, the least neighbour count that passes
 0x08     HIT_MULT     7:0   0x20      K, hit multiple, 4.4 fixed point (2.0)
 0x0C     JITTER_FRAC  15:0  0x0100    F, jitter fraction, 8.8 fixed point (1.0)
 0x10     ENERGY_MIN   15:0  0         T, group-energy threshold, 0 turns the test
                                       off (revision only, below). The base
                                       revision reads 0 and ignores writes
 0x20+    counters     31:0  0         lane ``l``, cause ``c`` at
                                       ``0x20 + 0x28*l + 4*c``
======== ============ ===== ========= ============================================

Counter causes ``c``: 0 radiation hit, 1 jitter, 2 incoherent drop,
3 coherent pass, 4 window full, 5 queue full, 6 late, 7 no vector,
8 refused neighbour, 9 energy drop (revision only, reads 0 and ignores
writes in the base revision). The counters take 0x20 to 0xBF.

A write to a counter loads it with the written bytes (``wstrb``). Register
writes take the written bytes too. Bits above a register's width read zero and
ignore writes. A write to ``ID`` is ignored, with response OKAY.

Group-energy revision
   The following holds for the group-energy revision only. ``ENERGY_MIN``
   holds ``T``, written bytewise like the other registers. A coherent
   candidate is dropped, or passes unfiltered with cause 5 beside a refusal,
   when its group energy is below ``T`` (specification, "Group-energy test").
   ``T`` resets to 0 with ``rst_n``, which turns the test off. Each drop
   counts in the lane's energy-drop counter, which behaves like every other
   counter. The record format does not change. Cause 0 then also means that
   the candidate passed the test, and a cause-5 record whose count is at
   least ``N`` fell short of ``T``. You can tell the revisions apart by their
   ID (FEF00002 in this revision), which leaves the test off.

   ====== ==============================
   Lane    Energy-drop counter (cause 9)
   ====== ==============================
   0       0x44
   1       0x6C
   2       0x94
   3       0xBC
   ====== ==============================

Where requests meet
-------------------

================================================ ===========================================
Case                                              Outcome
================================================ ===========================================
AXI write and a counter increment, one cycle      the write wins, the increment is lost
AXI read and a counter increment, one cycle       the read returns the value before it
AXI read and write offered together               the read is served first, then the write
a new access while one is in flight               waits; one access at a time
register write and an event in the tests          the event uses the old or the new value,
                                                  never a mix; events accepted after
                                                  BVALID rises use the new value
ENERGY_MIN write and a candidate in judging       in the revision, the candidate uses the
                                                  old or the new value, never a mix; in each
                                                  lane the value changes once in raster
                                                  order; candidates of events accepted
                                                  after BVALID rises use the new value
queue write and replay read, one cycle            the write is served, the read waits
window live, A and B insertions, one cycle        live, then A, then B; one per cycle;
                                                  at a full window A waits for the
                                                  candidate output and B is refused
window insertion and eviction, one cycle          both take effect
a vector and an event of its frame, one cycle     the event uses the vector
direct passes and candidates at the merge         direct passes first, each kind round-robin
several lanes' candidates at the merge            round-robin, order between lanes free
================================================ ===========================================

Resets
------

===================== ===================================================
Reset                  Minimum length
===================== ===================================================
rst_n                  8 cycles of clk
axi_aresetn            4 cycles of axi_aclk
===================== ===================================================

These cover the two-flop reset synchronizers, the four-phase handshake
between the clocks and the output buffer's read pipeline. While ``rst_n`` is
low, or for two cycles of ``clk`` after it rises, every lane's ready,
``att_ready`` and ``out_valid`` are low. While ``axi_aresetn`` is low, and
from the fourth rising edge of ``axi_aclk`` after ``rst_n`` falls (the
flag rises at the second or third, and a ready raised at that edge falls at
the next) until the core-reset flag has cleared in the AXI domain, ``awready``, ``wready`` and
``arready`` are low. An access that has not been answered when the flag
rises is answered with SLVERR and leaves the registers alone. An access
accepted after both resets have ended is served normally.

On an idle slave a ready rises in the cycle after its valid. A valid that
rises in the cycle after the previous response handshake gets its ready up to
two cycles later, in the third cycle after the valid, while the core's
acknowledge clears. The slave takes AW and W together once both are valid,
and serves one access at a time.
