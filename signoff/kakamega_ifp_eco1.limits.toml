# Kakamega-IFP ECO 1, configuration read-back: every limit of the release, and the ECO's own targets
include = "signoff/kakamega_ifp.limits.toml"

# the change: about 850 cells (159 snapshot flops, the status word multiplexers, long-net, fanout,
# clock and hold buffers), twice that as the ceiling
[[goal]]
figure = "cells_added"
max = 1700

# new cells go into free sites around locked start cells; only resized cells may move
[[goal]]
figure = "cells_moved"
max = 100

# the changed nets (about 3,500) and the nets with extension points at SRAM and pad pins (2,242),
# not the whole chip's 76,000
[[goal]]
figure = "nets_rerouted"
max = 8000
