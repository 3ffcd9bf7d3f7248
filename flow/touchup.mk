# Touch-up settings

# Every signal net still over TOUCHUP_SLEW ns at the slow corner on the ECO stage's extraction after
# its route gets TOUCHUP_BUFFER beside its driver, and those nets alone are routed again
# (flow/touchup.tcl). 0.8 ns leaves 0.05 ns under the own check's 0.85 ns
TOUCHUP_SLEW   ?= 0.8
TOUCHUP_BUFFER ?= sg13g2_buf_4
