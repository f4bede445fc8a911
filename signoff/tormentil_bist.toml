# Canceller top level under memory BIST
include = "signoff/tormentil.toml"

# Power over the first test of the bench's BIST run, from the rise of the
# engines' run to DONE (72.63 to 113.67 us at 8 ns), so that the TAP set-up,
# the traffic block and the second test do not dilute it. Each partition
# draws the power of its own run over the same window (signoff/rxlink_bist.toml).
[power]
workload = "test=mbist,seed=2"
from_ns = 72700
to_ns = 113600
macro_mw.rxlink = 30.55
