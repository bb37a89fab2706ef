# Router settings

# Bound the tree's skew
# The tree builder trades skew for slack unless bounded. The port registers must stay within
# 300 ps of their clock's mean arrival at sign-off. Neither tree waits for the other to save
# hold cells, since the flow balances their mean arrivals itself.
set cts_extra_args {-max_skew 0.2 -no_tree_balance}
