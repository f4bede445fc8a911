# Canceller top level under memory BIST
include = "signoff/tormentil.toml"

# Power over the first test of the bench's BIST run, as for the partition
# (signoff/rxlink_bist.toml). Each partition draws the power of its own BIST
# run on the same layout.
[power]
workload = "test=mbist,seed=2"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
macro_mw.rxlink = 30.55
