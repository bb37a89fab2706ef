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
