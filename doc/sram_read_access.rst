SRAM read access
================

Every SRAM read in the block is captured by a register at the rising edge
that follows the read, placed against the macro's data pin by the placement
script (commit 98a06b2). Before that the placer put the registers anywhere,
and in the layout of run signoff-third the worst read passed four buffers and
inverters and reached its register 2.30 ns after the pin at ss, which would
have missed the half cycle by about 1.4 ns on the estimates below. This document
estimates the read access time of ``sky130_sram_2kbyte_1rw1r_32x512_8`` with
ngspice on the kit's SPICE netlist, and checks the capture against the core
clock (104 MHz, 9.615 ns period, 50% duty cycle) at ss, 1.60 V, 100 C. It
covers finding R10 of the design review. All figures here are estimates.

How the macro reads
-------------------

The macro registers its address and controls at the rising edge of its clock.
The word line and the sense amplifier work while the clock is low:

1. The falling edge enables the word line drivers (``wl_en``) and the replica
   word line.
2. The replica bitline discharges, and a chain of nine inverters, each loaded
   by four more, delays it into the sense enable (``s_en``).
3. The sense amplifier drives ``dout`` directly. There is no output latch.
4. The next rising edge drops ``s_en`` and starts the precharge, and ``dout``
   returns to 0.

So ``dout`` holds a read word only from the moment it becomes valid until
shortly after the next rising edge. Data can be captured at that rising edge
and at no later edge, so the capture at the following falling edge that the
plan once held in reserve is not possible (second review, S3). A read that
does not finish within the low phase is lost, because ``s_en`` cannot rise
once the clock is high again.

Budget
------

The time from the falling edge at the macro's clock pin to valid data must
fit in the low phase less the capture register's needs:

=====================================================  ========
Item                                                   ns
=====================================================  ========
Low phase of the core clock                            4.81
Setup uncertainty (specification)                      -0.30
Setup of ``dfxtp_1`` at ss_100C_1v60, allowance        -0.10
Wire from the pin to the register beside it            -0.02
Available from the falling edge to ``dout`` valid      4.39
=====================================================  ========

The register's view gives a setup below 0.1 ns for the slews seen here.
Duty-cycle distortion in the clock tree and on-chip variation of the macro's
clock latency are not included. Both shorten the budget.

Method
------

The script ``sim/sram_read/sram_read.py`` builds a flat netlist from the
kit's netlist (``sky130_sram_2kbyte_1rw1r_32x512_8.spice``), runs ngspice 45
with the kit's combined model library (``sky130.lib.spice``), and measures the
waveforms. ``sim/sram_read/run.sh`` runs every case below and writes the
results to ``build/sram_read``.

The kit models every transistor as a subcircuit whose model cards depend on
the instance parameters, and ngspice copies those cards for each transistor.
It was still parsing the whole macro (277,250 transistors) after 25 minutes.
Even with the reduced array described below, the deck grew to 1.6 million
lines, and ngspice took 10 minutes to parse it and 16 minutes for the
operating point. The script therefore writes one model card for each device
size and places the transistors at the top level
(``sim/sram_read/flat_netlist.py``). Each run first compares a slice of the
macro (control logic, replica, bitcell, precharge, sense amplifier and decoder
gates) in both forms. The crossings agree within 3.2 ps at every corner.

The array is reduced. The four rows that the test reads are kept cell by cell
with their word lines. The other 124 rows of each column are replaced by one
cell multiplied by 124, with its word lines grounded, which loads the bitlines
and leaks into them exactly as the unselected cells do. Each run checks this
on one column read through 127 single cells and through one multiplied cell,
and the bitlines agree within 0.01 mV for both netlists. Decoders, word line
drivers, replica columns, dummy rows, precharge, column multiplexers, sense
amplifiers, write drivers, control logic and registers are kept whole, for
both ports.

The kit's netlist carries no wiring capacitance and no source or drain areas.
Its bitlines are therefore nearly free of load. To see what that hides, every
case is also run with the leaf cells taken from the kit's layout. Magic
extracts each of the 41 cells that hold only transistors (bitcell, replica and
dummy cells, sense amplifier, precharge, column multiplexer, write driver,
register and gates) with its junction areas and the capacitance of its own
wiring. A cell replaces the kit's only where its ports and transistor widths
match, which 38 cells do. The three others do not occur in the layout. This
netlist is called *extracted* below and the kit's own *kit*.

The testbench reads with both ports from one clock. The cells of the read
rows start with known data, and the transient starts from the operating point
with that data forced into the cells.

=======  ============================================  ===============================================
Cycle    Port 0                                        Port 1
=======  ============================================  ===============================================
0        address 257, random word (settles the logic)  address 254, random word
1        address 511, all ones                         address 0, all zeros
2        address 0, all zeros                          address 511, all ones
=======  ============================================  ===============================================

The unselected cells of the read columns hold the complement of the read bit,
which is the worst case for bitline leakage. Every data output is loaded with
6.89 fF (the middle load of the kit's Liberty view). The clock has 0.1 ns
ramps and the other inputs 0.05 ns. Valid means the last mid-supply crossing
of the slowest bit of the word of ones, because ``dout`` returns to 0 every
cycle and reaches 0 before the falling edge in every run. Invalid means the
first bit of that word to fall after the next rising edge.

The high phase stays at 4.81 ns in every run. The main runs stretch the low
phase to 10 ns so that a slow read can finish. Each event of the read is
timed from the falling edge, so the rising-edge figure for the core clock is
the falling-edge figure plus 4.81 ns. The runs at the core clock at ss confirm
this within 2 ps for the kit netlist.

Results
-------

All times in ns, worst bit of the word. Runs are named in the table after it.

=========  ======  ========  ==========  ==========  ========  ============  ==========
Netlist    Corner  Port      Falling to  Rising to   Margin    Next rising   Run
                             valid       valid       to 4.39   to invalid
=========  ======  ========  ==========  ==========  ========  ============  ==========
kit        ss      0         3.06        7.87        1.33      3.91          kit-ss
kit        ss      1         3.50        8.31        0.89      1.94          kit-ss
kit        tt      0         2.05        6.85        2.34      3.06          kit-tt
kit        tt      1         2.34        7.15        2.05      1.33          kit-tt
kit        ff      0         1.61        6.42        2.78      2.36          kit-ff
kit        ff      1         2.13        6.93        2.26      1.05          kit-ff
extracted  ss      0         wrong data  wrong data  fails     no data       extracted-ss
extracted  ss      1         8.60        13.41       -4.21     4.46          extracted-ss
extracted  tt      0         4.80        9.61        -0.41     3.49          extracted-tt
extracted  tt      1         5.03        9.83        -0.64     2.70          extracted-tt
extracted  ff      0         3.37        8.18        1.02      2.48          extracted-ff
extracted  ff      1         3.51        8.32        0.88      1.93          extracted-ff
=========  ======  ========  ==========  ==========  ========  ============  ==========

The kit's typical Liberty view gives 0.41 ns from the falling edge at this
load. The kit netlist at tt takes 5 to 6 times as long and the extracted
netlist 12 times.

At the core clock at ss (runs kit-ss-design and extracted-ss-design) the kit
netlist reads every word correctly. The extracted netlist gives no valid data
on either port before the next rising edge, because ``s_en`` has not risen
by then.

Port 0 at ss, from the falling edge (sense enable and bit 31 of the word of
ones):

=================================  =====  ==========
Event                              kit    extracted
=================================  =====  ==========
``wl_en`` rises (ns)               1.20   1.47
Word line rises (ns)               1.51   2.01
Replica bitline falls (ns)         1.69   3.87
``s_en`` rises (ns)                4.30   7.83
Bitline at ``s_en`` (V)            1.55   1.28
Bitline bar at ``s_en`` (V)        0.01   0.62
Sense input at ``s_en`` (V)        1.70   0.91
Sense input bar at ``s_en`` (V)    0.01   0.63
=================================  =====  ==========

These figures come from runs kit-ss and extracted-ss.

In the extracted netlist the replica bitline reaches mid-supply 3.87 ns after
the falling edge, the delay chain adds another 4 ns, and ``s_en`` rises 3 ns
after a 4.81 ns low phase would have ended. With a 10 ns low phase the port 0
read still returns wrong bits. The high sense input stops at 0.91 V, which is
as far as the column multiplexer's NMOS passes a high level after the previous
read pulled it low. The sense amplifier's PMOS pass gates carry the low input
only down to about the same level, so the amplifier starts almost balanced and
can resolve either way. This is a diagnosis from the levels above and from a
probe of the amplifier's internal nodes, not a measured margin. In the kit
netlist the bitline falls within 0.3 ns of the word line because it has no
load, the high input is lifted above the supply (1.70 V) by coupling, and the
data reaches ``dout`` before ``s_en`` rises.

======================  ================================================================================
Run                     Command
======================  ================================================================================
kit-ss                  ``sram_read.py --corner ss --netlist kit --low-phase 10``
kit-tt                  ``sram_read.py --corner tt --netlist kit --low-phase 10``
kit-ff                  ``sram_read.py --corner ff --netlist kit --low-phase 10``
kit-ss-design           ``sram_read.py --corner ss --netlist kit --allow-incomplete``
extracted-ss            ``sram_read.py --corner ss --netlist extracted --low-phase 10 --allow-incomplete``
extracted-tt            ``sram_read.py --corner tt --netlist extracted --low-phase 10 --allow-incomplete``
extracted-ff            ``sram_read.py --corner ff --netlist extracted --low-phase 10 --allow-incomplete``
extracted-ss-design     ``sram_read.py --corner ss --netlist extracted --allow-incomplete``
======================  ================================================================================

``sim/sram_read/run.sh`` makes every run in this table, with ``--out
build/sram_read``, and each run writes ``result.txt`` in
``build/sram_read/NETLIST/CORNER_low10`` or ``build/sram_read/NETLIST/ss_design``.
You can split the work with ``NETLISTS=kit`` or ``NETLISTS=extracted``, and
``THREADS`` sets the ngspice threads (4 by default). A run takes 5 to 8
minutes on two threads, and ``run.sh`` gathers the results in
``summary_*.txt``.

Capture scheme
--------------

On the kit netlist the read fits the capture at the next rising edge at every
corner, with 0.89 ns to spare at ss (port 1). The data stays valid for at
least 1.05 ns after the next rising edge (ff, port 1), which leaves room for
the clock skew between the macro and its capture registers that the next
section bounds. The capture therefore stays at the next rising edge.

That result rests on a netlist without capacitance on its bitlines, and you
should not take it as the read time of the macro. With only the layout's
leaf-cell capacitance added, the read takes 5.03 ns at tt, 0.64 ns more than
the budget, and at ss the macro returns wrong data even when the low phase is
stretched to 10 ns. Lengthening the low phase would need about 5.5 ns at tt
(a 4.1 ns high phase, not simulated here) and cannot help at ss, where the
read would need about 9 ns of low phase and port 0 fails regardless. The
kit's Liberty view shows none of this, so a timing report built on it passes
paths that these estimates say fail. R10 stays open until a read at ss is
shown to work.

Capture clock skew
------------------

The kit's Liberty view gives every ``dout`` arc from the falling edge. For
hold the timer compares that launch with the rising edge before it, about
half a period earlier, so its hold check of a read path passes on any layout.
The real limit is the time for which ``dout`` stays valid after the next
rising edge at the macro's clock pin. It is used up by the skew of the capture
register, which is the clock arrival at the register's clock pin less the
arrival at the clock pin of the macro port that it reads (``clk0`` for the
queues, ``clk1`` for the output buffer). A positive skew means that the
register is clocked later than the macro, which is the unsafe direction. The
capture banks (``u_capture``) are clocked through their own clock gates, while
the macros' clock pins are direct sinks of the tree, so the two arrivals can
differ by several stages of the tree.

===========================================================  ========
Item                                                         ns
===========================================================  ========
``dout`` valid after the next rising edge (kit, ff, port 1)  1.050
Hold uncertainty (specification)                             -0.050
On-chip variation of the read, 5%                            -0.053
Bound on the skew                                            0.947
===========================================================  ========

The constraints derate the early delay of every cell by 5%, so the data of any
of the ten macros can turn invalid that much sooner than in the simulation.
Their 10% on the macro's delays stands in for the corners that its typical
view lacks, and the simulation is made at the fast corner itself, so it is not
applied. The bound holds at every corner, because the window is longer at tt
(1.33 ns) and ss (1.94 ns), and on port 0 (2.36 ns at ff). No credit is taken
for the wire from ``dout`` to the register, which delays the change, or for
the hold time of the register, which is below zero in every entry of the kit's
tables at ff for the scan flip-flops that the capture registers use
(``sdfxtp_1`` to ``sdfxtp_4``).

``make check-capture-skew`` checks the bound on the final layout at ss, tt and
ff, each in a timer session of its own with that corner's parasitics, the
functional constraints and propagated clocks. ``make
energy-check-capture-skew`` does the same on the group-energy revision, and
``make signoff`` runs both. The script finds every register whose ``D`` pin a
macro's ``dout`` pin drives, through any buffers that repair has added. It
pairs the register's late arrival with the macro's early one and removes the
spread between early and late at the last clock pin that both paths share, as
the timer's own hold check does. It fails when a skew exceeds the bound, when
a macro has no capture register or a count other than the table below, or
when the layout or a corner's parasitics are missing. You can run it on
another build with ``CAPTURE_SKEW_FLOW`` set to that build's flow folder.

=============================  ====  =========
Macro                          Port  Registers
=============================  ====  =========
``u_lane*.u_queue.u_sram_lo``  0     32
``u_lane*.u_queue.u_sram_hi``  0     5
``u_out_buffer.u_sram_lo``     1     32
``u_out_buffer.u_sram_hi``     1     16
=============================  ====  =========

Each queue captures the 39 bits of its stored record, but nothing reads the
two lane bits (36 and 37) after the capture, so synthesis removes their
registers. The block holds 196 capture registers in all.

What was not simulated
----------------------

* Wiring in the cells that assemble the macro (bank, arrays, control block,
  routing to the pins). It adds load to ``wl_en``, ``s_en``, the clock, the
  replica bitline and ``dout``, so every extracted figure is optimistic.
* Coupling between neighbouring cells at their common edges, beyond what each
  cell's own extraction holds.
* Mismatch. The sense amplifier's offset, which matters once its inputs sit
  close together as at ss, was not simulated.
* Other data patterns, addresses and write-then-read sequences, and the
  simultaneous read of one row by both ports.
* A clock with a changed duty cycle at the core period, and the clock tree's
  own slew and duty-cycle distortion.
* The ss corner at -40 C and the ff corner at 100 C.
