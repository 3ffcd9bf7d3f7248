# ECO settings

# Repair slew and capacitance to these margins in percent, setup at the slow corner and hold at both
# corners to these margins in ns. The repair reads the route stage's extraction, with estimates for the
# nets that it creates, and the stage's own route then moves the slack: in run f26 a calibrator path
# repaired to about +0.06 ns ended at -0.16 to -0.18 ns, and SRAM address pins of u_ifg1 repaired to
# at least +0.07 ns of hold ended at -0.07 ns, with these margins and with 0.2 and 0.12 ns alike
# (run f25: +0.0006 ns of hold at an SRAM enable pin). Larger margins do not cover that drift, which
# the touch-up stage repairs on the extraction after the route (flow/touchup.tcl).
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

# Buffer every signal net with a pin over this fraction of its slew limit, ahead of the reroute; in
# run f16 the reroute took one net from 84% to 109% of its limit
ECO_ISOLATE_SLEW ?= 0.8

# Buffer also every signal net whose slew at the slow corner is over ECO_WEAK_SLEW ns, a driver too
# weak for its load (flow/eco_isolate.tcl), with ECO_WEAK_BUFFER beside the driver. The own check
# weak-drivers holds the final database to a tenth of the clock period (0.85 ns); the stage buffers
# from 0.7 ns, since its reroute moves the slew of a long net. On run f23's routes that buffers 645
# nets, most of them from 1x drivers: a sg13g2_buf_4 there is four times the drive, with half the
# input capacitance and power of a sg13g2_buf_8
ECO_WEAK_SLEW   ?= 0.7
ECO_WEAK_BUFFER ?= sg13g2_buf_4

# Jumpers on the global routes before the stage's detailed route, for wires over the antenna ratios
# less this margin in percent
ECO_ANTENNA_MARGIN ?= 30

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
