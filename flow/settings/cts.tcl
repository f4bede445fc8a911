# Clock tree and timing repair settings

# Tree
# The slow Liberty allows a fanout of 8 on every net, clock nets too, so
# the leaf clusters may hold no more sinks than that.
set fanout_limit 8
set cts_cluster_size $fanout_limit

# Skew bound
# Without one the tree builder spends skew on timing (0.8 ns across the
# partition), but sign-off holds port registers within 300 ps of the mean
# arrival, and skew tuned at the slow corner does not carry over to the
# fast one. No buffer distance is given, because one of 150 um or more
# strung the partition's root into a chain of 35 levels with 4.4 ns of
# latency.
set cts_max_skew 0.20

# Buffer for a clock that the tree builder leaves bare
set small_clock_buffer sg13g2_buf_4

# Repair margins
# Setup is repaired past zero, because the partition lost about 0.1 ns of
# it from the tree to the global routes. Hold keeps 0.15 ns at both
# corners. With 0.1 ns in hand at the slow corner alone, sign-off's fast
# corner had left 26 input port paths of the partition short by up to
# 6 ps; and with both corners in one session the flow reads the hold of
# input port paths up to 0.12 ns better than sign-off, which times one
# corner a session (flow-to-sign-off correlation record).
set setup_margin 0.10
set hold_margin 0.15

# Cells the repairs may not use
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
