eco-antenna-read
================

Run eco-skew with two additions. The stage checks antennas as sign-off reads
them: a second session of the layout tool reads the stage's DEF with the
platform's technology and cell abstracts that sign-off reads, and each pin
that breaks a rule there gets a buffer beside it (or a diode, under 0.25 ns of
slack), in up to three rounds. A leaf clock buffer at the largest size whose
registers are slow at tt is split: a copy fed from the same net drives the
slow registers from their middle.

The cause of the antenna misses of runs release and eco-skew was found by
reading the same DEF both ways with the layout tool:

.. code-block:: text

   net10727 at u_matcher.earliest_frontier[55]/D, met4 side-area ratio
     kit's abstracts (this flow)        800.64   (limit 3130.28)
     platform's abstracts (sign-off)   3217.56   (limit 3130.28)  VIOLATED

==============================  ====================  =====================
Figure (sign-off)               eco-skew              eco-antenna-read
==============================  ====================  =====================
Setup at ss                     -0.047 ns, 4 ends     -0.047 ns, 4 ends
Hold at ff                      +0.014 ns             +0.0005 ns
Slew over 1 ns at ss            12 pins (1.040 ns)    12 pins (1.038 ns)
Clock-pin slew at tt            7 pins (154.7 ps)     pass (138.4 ps)
Antenna nets                    1                     0
==============================  ====================  =====================

Antennas and clock-pin slew now pass. The stage's check found one pin in its
first round and none in its second. Two leaves were split
(``clkbuf_leaf_3__000657_``, 7 registers of lane 1's second counter, and
``clkbuf_leaf_2__000775_``, 6 registers). Setup and slew are as in run
eco-skew. Hold at ff is held by one path of lane 1's refusal ranges
(``window_frame_q[2]`` to ``extra_frame_q[2]``), which the stage's hold repair
read at +0.12 ns. Read with sign-off's SPEF in the layout tool, the path gives
sign-off's figure, so the gap is in the extraction: sign-off's clock arrivals
at ff on this path are 0.12 to 0.23 ns later than the stage's.
