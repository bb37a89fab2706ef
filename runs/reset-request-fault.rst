reset-request-fault
===================

``test=crossing,seed=8`` on RTL with the request fault of design review
finding C6 put back, in scratch copies of commit dd93861 with
``scripts/run_bench.sh``. The run was to show that the bench fails on the
fault that the finding describes, and to look for it in func mode, where
``rst_n`` reaches the core through its synchronizer.

========================================  ======================  =============================
RTL                                       test=crossing           Where it failed
========================================  ======================  =============================
dd93861, as signed off                    BENCH PASS              -
Before the fix (parent of 1f9783f)        fails, 4 errors         test-mode phase, write at
                                                                  offsets 0 and -2
dd93861, withdrawal and low-request       fails, 4 errors         test-mode phase, the same
wait both taken out                                               writes
dd93861, withdrawal taken out             BENCH PASS              -
dd93861, ``request_low`` stuck at 1       BENCH PASS              -
========================================  ======================  =============================

.. code-block:: text

   cycle 13835: register accesses after rst_n falls in test mode
   ERROR cycle 13905: core reset at offset 0 of a write: JITTER_FRAC reads 0000abcd
   ERROR cycle 14385: core reset at offset -2 of a write: JITTER_FRAC reads 0000abcd

The write is answered before the reset and its request stays high across
it, so the core performs it again once the reset ends, and JITTER_FRAC
reads the written value in place of its default. Each half of the fix is
enough alone within the bench's reach.

A scratch phase added to the two RTL copies that fail swept ``rst_n`` over
a write at 24 offsets and 10 phases of a cycle, with BREADY held low for 10
and for 3 AXI cycles (480 writes). None of them failed, so in func mode the
synchronizer's two cycles close the gap for this master, and the phase was
not added to the bench. The older directed run that showed the fault at
offset 1 is not in the project and was not repeated.
