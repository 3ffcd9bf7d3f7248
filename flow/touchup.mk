# Touch-up settings

# Every signal net still over TOUCHUP_SLEW ns at the slow corner on the ECO stage's extraction after
# its route gets TOUCHUP_BUFFER beside its driver, and those nets alone are routed again
# (flow/touchup.tcl). 0.8 ns leaves 0.05 ns under the own check's 0.85 ns
TOUCHUP_SLEW   ?= 0.8
TOUCHUP_BUFFER ?= sg13g2_buf_4

# Setup at the slow corner and hold at both corners are repaired to these margins in ns on the ECO
# stage's extraction after its route, as the ECO stage repairs on the route stage's
TOUCHUP_SETUP_MARGIN ?= 0.05
TOUCHUP_HOLD_MARGIN  ?= 0.03

# A gate on a net that the stage routes again gets a diode beside it when it lies over this many um
# (Manhattan) from its driver: the shortest wire of one layer at 0.2 um width over the ratio of 200 at
# the library's smallest input (0.0975 um2 of gate) is 97.5 um long
TOUCHUP_DIODE_DISTANCE ?= 90

# Rounds of diodes at the gates that eco/route_changed.py leaves over an antenna ratio, each followed
# by a route of their nets (flow/touchup.tcl, step antenna)
TOUCHUP_ANTENNA_ROUNDS ?= 2

# Passes of repair, route and check: a pass whose check misses (a net that the route moved over the
# slew bound, in run f26) is followed by another on the check's extraction
TOUCHUP_PASSES ?= 3
