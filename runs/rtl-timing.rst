rtl-timing
==========

The RTL of commit 32e67d5 placed with WNS -3.20 ns on core-clock data paths
(run place-strip, reset tree excluded), and synthesis's own layout estimate
left 0.13 to 0.22 ns on the first cycle of the lane tests. The long paths
were fixed in the RTL before any further layout work (commit 624a953), and
the design was placed again with the same flow.

================================  ======================================  ==========  ==========
Path                              Change                                  Before      After
================================  ======================================  ==========  ==========
compare array count               match bits registered, balanced count   -3.20 ns    +0.26 ns
                                  tree in the next cycle
window eviction compare           limit compared one cycle ahead          -3.18 ns    +0.55 ns
head search into the judge        oldest candidate chosen a cycle early   -2.88 ns    met
hit test product                  S, then K*S, then compare (3 cycles)    -0.43 ns    +0.17 ns
jitter test product               lookup, products, sum and compare       -0.35 ns    +0.07 ns
judge refusal check               row bounds formed a cycle early         -0.23 ns    +0.67 ns
judge outcome                     summed count registered                 -0.21 ns    > +1.4 ns
counters                          prefix-AND incrementer                  -0.20 ns    +0.29 ns
output buffer room                registered count, margin 3              -0.21 ns    > +1.5 ns
================================  ======================================  ==========  ==========

All figures are worst slacks at ss_100C_1v60 with 5% OCV and 0.3 ns
uncertainty. The first three "before" figures come from placements of the
earlier RTL without setup repair, the other "before" figures and every
"after" figure from the flow with setup repair. The head search was met in
both flows after the change, with no separate figure kept.
The reset bypass became an instantiated ``mux2_1``, so that ``test_mode`` at
0 cuts the raw reset in timing: the 4.0 ns bound on ``rst_n`` went from
-0.63 ns through the whole reset tree to +1.45 ns, ending at the mux.

Placed WNS of the whole design went from -3.20 ns to +0.227 ns (run
place-repair) and +0.466 ns after the congestion fixes (run
place-channels). The window's one-cycle insert-and-evict loop was not
changed. The lane tests now take three cycles each and judging six, which
the specification states.
