# Router settings

# Bound the tree's skew
# The tree builder trades skew for slack unless bounded. With macros in the block, the port
# registers must stay within 500 ps of their clock's mean arrival at sign-off, or 3% of the
# period where that is more. Neither tree waits for the other to save hold cells, since the
# flow balances their mean arrivals itself.
# Sink clusters are left unbounded. On the placement of the strip at half density, clusters of at
# most 60 um took 4,935 clock buffers against 3,052 without a bound, and 100 um took 4,124 with a
# mean arrival of 5.08 ns at ss against 4.61 ns, for no less overflow (run north-pins).
set cts_extra_args {-max_skew 0.2 -no_tree_balance}

# Keep registers where the placer puts them
# Its timing-driven mode can spread registers along paths that long wires make late. In one run
# that moved 1,172 registers and left 17,400 tracks of overflow, after one pin had moved a track.
set place_extra_args {-skip_register_spreading}
