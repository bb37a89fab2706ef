threads-twelve
==============

``make gds`` in a scratch clone of commit dd93861 with ``flow_threads`` at 12
in ``flow/settings.tcl`` in place of 8, on an otherwise idle machine, and
sign-off's routing check on the result. The run was to find whether more
threads shorten CI's flow without changing the layout.

Every stage's database came out bit for bit that of run signoff-rounds,
which ran at 8 threads: ``place.odb``, ``cts.odb``, ``groute.odb``,
``route.odb``, ``route.def``, ``final.def`` and ``final.gds`` all compare
equal. Placement, the tree and global routing had already been seen equal at
4, 6 and 8 threads, and this run adds detailed routing and the engineering
change at 12.

=========================  ==================================  =========================
Stage                      signoff-rounds, 8 threads (loaded)  This run, 12 threads (idle)
=========================  ==================================  =========================
Synthesis to global route  4 min 22 s                          3 min 37 s
Detailed routing           16 min 20 s                         13 min 12 s
Change, final layout, GDS  5 min 59 s                          4 min 5 s
Whole flow                 26 min 41 s                         20 min 54 s
=========================  ==================================  =========================

The 8-thread times were taken while sign-off's function checks of the same
run shared the machine, so the table overstates the gain. CI's detailed
routing took 13.7 minutes at 8 threads on an idle machine, against 13.2 here,
because its last rounds repair a few dozen violations in small areas that
gain nothing from more threads. Sign-off's routing check, which CI runs on
the final layout, took 9 min 50 s with ``-j 8``. Its tiles ran one after
another whatever the job count.

The setting was not changed. The gain in CI is about two minutes, which
leaves CI over its 30-minute aim, while the revision's layout, which was not
rebuilt at 12 threads, would then rest on an unchecked assumption.
