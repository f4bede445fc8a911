# Receive link partition under memory BIST
include = "signoff/rxlink.toml"

# Power over the first test of the bench's BIST run, from the TAP update that
# starts it to the last status read that still shows it running. The bench
# prints both times, so the window follows each run of the netlist.
[power]
workload = "test=mbist,seed=2"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
