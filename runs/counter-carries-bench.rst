counter-carries-bench
=====================

``signoff run signoff/fef.toml --only bench,coverage,mutants`` on the RTL of
commit 689ddc3 with a new phase of ``test=axi`` that checks the drop
counters' byte carries at the AXI ports (doc/design_review.rst, K1). The
phase was written after run synth-draws, where a form of the carries that
was not kept left a mutant of its carry logic alive (``&next[7:0]`` with one
bit stuck at 1), because no counter passed a low byte of 0xBF and was read
after its next increment.

Each of four rounds starts with a core reset, writes every counter address
with a start value just below a byte boundary (one cleared bit with every
lower bit set, or bytes 0 to 2 all ones, or byte 0 at 0x7F so that the count
carries into byte 1), by a full write or by byte strobes over another value,
reads it back, runs traffic in which every lane counts every cause 0 to 8,
flushes, and reads each counter against its start value plus the model's
count.

=====================  ===========================  ===========================
Figure                 Run own-frame-refusal        This run
=====================  ===========================  ===========================
Bench runs             12 of 12 pass                12 of 12 pass
Coverage               99.49% lines, 98.67%         99.49% lines, 98.67%
                       branches                     branches
Mutants, whole draw    30 of 30 (3 equivalent)      30 of 30 (3 equivalent)
Mutants, control       20 of 20                     20 of 20
``test=axi`` cycles    23,619                       72,307
=====================  ===========================  ===========================

Carry faults made by hand in copies of the RTL, with the assertion
``ones_match`` removed, were run through ``test=axi``. Twelve of thirteen
failed on the new read-back check, in the round that the stimulus aims at:
bits of both polarities in the written-word and increment carry logic of the
committed RTL (eight cases), and four in the form of run synth-draws, the
surviving mutant among them. The thirteenth, a write-side stuck-at-1 at the
surviving mutant's bit position on the committed RTL, passes as expected,
because each counter sees only 3 or 4 of the 24 write-side stuck-at-1 faults.
A model of the carry logic puts the write-side stuck-at-1 coverage at 51, 35
and 35 of the 288 counter and bit pairs of bytes 0, 1 and 2.

The revision's patches still apply without fuzz, and its ``test=axi``
passes. Its energy counters (cause 9) are written and read back there but
never incremented, so their carries are not checked. Only seed 10 of
``test=axi`` runs in sign-off, and writes with no strobe set are not
exercised.

Every byte-0 position
---------------------

A later change of the phase (run counter-carries-rounds, ``signoff run
signoff/fef.toml --only design,bench,gatesim,coverage,mutants`` on the
base RTL at 3 cores) answers the gap above. A fifth round was added, and the
rounds after the first no longer rotate fixed patterns. The bench marks, for
each counter, every loaded value with one bit clear that an increment
followed (position 8 x byte + bit, and bytes 0 to 2 all ones), and starts
each counter in the next round from the positions that it still misses,
using the count that it took in the round before. The incoherent and
refused-neighbour counters start byte 0 at 0xDC in round 0, so that their 36
or more events pass 0xDF to 0xFE. The phase fails as a bench fault if any
counter misses a byte-0 position.

A position is met when a load leaves a byte with only that bit clear (and
the bytes below it all ones) and an increment follows. This is the case
that an input of a carry's AND stuck at 1 needs, counted over increments as
well as writes, so it differs from the write-side model's figures above.

=====================================  ==================  ==================
Figure                                 Four rounds         Five rounds
=====================================  ==================  ==================
Byte-0 positions met                   243 of 288          288 of 288
Byte-1 and byte-2 positions met        52 and 50 of 288    67 and 45 of 288
Bytes 0 to 2 all ones                  6 of 36 counters    32 of 36 counters
``test=axi`` cycles                    72,307              84,479
Bench time (sign-off's figure)         not recorded        20.1 s
Coverage                               99.49%, 98.67%      99.49%, 98.67%
Mutants, whole draw and control        30 of 30, 20 of 20  30 of 30, 20 of 20
=====================================  ==================  ==================

Hand-made faults in copies of the first form of run synth-draws, with
``ones_match`` removed:

=================================================  ==================  ==================
Fault                                              Four rounds         Five rounds
=================================================  ==================  ==================
lane 1 cause 3, byte 0 bit 6 (the old survivor)    caught (round 0)    caught (round 0)
lane 1 cause 2 (incoherent), byte 0 bit 5          missed              caught
lane 0 cause 8 (refused), byte 0 bit 7             caught by workload  caught by axi
lane 0 cause 0 (hit), byte 1 bit 3                 missed              caught (round 4)
lane 2 cause 7 (no vector), byte 1 bit 3           missed              missed
=================================================  ==================  ==================

Sign-off's mutant check on that form with the new bench (scratch copy)
caught 30 of 30 and 20 of 20. Bytes 1 and 2 stay thin, at 112 of 576
positions: each round adds about one of them for each counter, so full
cover would take about 16 more rounds, which the bench's time does not
allow. The start values of rounds 1 to 4 assume that each round counts as
the one before, which holds for seed 10; if the traffic changes, the phase
fails as a bench fault rather than losing cover silently.
