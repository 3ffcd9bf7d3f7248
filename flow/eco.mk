# ECO settings

# Repair slew and capacitance to these margins in percent, setup at the slow corner and hold at both
# corners to these margins in ns
ECO_SLEW_MARGIN  ?= 10
ECO_CAP_MARGIN   ?= 10
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN  ?= 0.03

# Extract with the kit's rules, as sign-off does
ECO_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Wire capacitance at each corner, as sign-off's corners take it: maximum RC at the slow corner and
# minimum RC at the fast one, 12% either side of the kit's rules
ECO_WIRE_CAP_SCALE ?= slow 1.12 fast 0.88

# Route every signal net again on its global route after the repairs (all), or only the changed nets
# and those with extension points (changed), which left 22 router faults in run e01
ECO_REROUTE ?= all

# The cell of the link's data, valid and last output registers, which drive their pads
ECO_OUTPUT_REGISTER ?= sg13g2_sdfrbpq_2

# Buffer a stage on a path under the setup margin when the stage (its cell and the wire after it)
# takes longer than ECO_ISOLATE_STAGE ns, on the worst paths of up to ECO_ISOLATE_ENDPOINTS endpoints
# A stage's one load gets ECO_ISOLATE_BUFFER, the loads off the path ECO_ISOLATE_OFFPATH_BUFFER.
# 0.3 ns: on run f16's routes stages of 0.38 and 0.39 ns sat on a path of -0.037 ns.
ECO_ISOLATE_STAGE           ?= 0.3
ECO_ISOLATE_ENDPOINTS       ?= 500
ECO_ISOLATE_BUFFER          ?= sg13g2_buf_8
ECO_ISOLATE_OFFPATH_BUFFER  ?= sg13g2_buf_4
# Loads are taken off a path only when every one of them has this much slack above the margin (ns)
ECO_ISOLATE_OFFPATH_SLACK   ?= 0.4
