# CLOCK DOMAIN CROSSINGS
# Strides reach the core as held data behind a request that passes a two-flop synchroniser. The bound
# keeps the data well ahead of its request, and it ignores latency because the two trees are unrelated.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]

# Counter snapshots and the acknowledges reach the ring the same way, held until the ring has taken them.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
