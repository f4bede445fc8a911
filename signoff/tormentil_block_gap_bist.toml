# Canceller top level with the block interval ECO, under memory BIST
include = ["signoff/tormentil_block_gap.toml", "signoff/rxlink_bist_power.toml"]

# Power over the first test of the bench's BIST run, as for the partition
# (signoff/rxlink_bist.toml). Each partition draws the power of the
# partition's own BIST run, which signoff/rxlink_bist_power.toml holds.
[power]
workload = "test=mbist,seed=2"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
