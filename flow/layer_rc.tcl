# Wire parasitics per layer and corner

# Capacitance fitted by scripts/rc_fit.py to sign-off's extraction of run f14, on the nets of 50 um
# and more. The platform's table reads Metal5 at half its extracted capacitance and TopMetal1 at
# none, so every repair underestimated long nets (109 fF at global route against 188 fF at sign-off
# on the worst net of run f14). Resistance is the platform's, with TopMetal1 from the kit's sheet
# resistance.
set layer_capacitance {
  slow {Metal2 1.5639e-04 Metal3 1.7603e-04 Metal4 1.5127e-04 Metal5 1.7010e-04 TopMetal1 1.3800e-04}
  typ  {Metal2 1.3964e-04 Metal3 1.5717e-04 Metal4 1.3506e-04 Metal5 1.5188e-04 TopMetal1 1.2322e-04}
  fast {Metal2 1.2288e-04 Metal3 1.3831e-04 Metal4 1.1885e-04 Metal5 1.3365e-04 TopMetal1 1.0843e-04}
}
set layer_resistance {
  Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04 TopMetal1 1.28E-05
}
# Placement estimates: the fitted layers weighted by their routed length in run f14
set signal_capacitance {slow 1.637e-04 typ 1.462e-04 fast 1.286e-04}

# A session with one corner loaded names it 'default'; TIMING_CORNER then says which it is
foreach name [get_scenes] {
  set fit $name
  if { $name eq "default" } {
    set fit [expr { [info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow" }]
  }
  if { ![dict exists $layer_capacitance $fit] } {
    error "layer_rc: no fitted capacitance for corner $fit"
  }
  set_layer_rc -corner $name -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  dict for {layer capacitance} [dict get $layer_capacitance $fit] {
    set_layer_rc -corner $name -layer $layer -resistance [dict get $layer_resistance $layer] \
      -capacitance $capacitance
  }
  set_wire_rc -corner $name -signal -resistance 2.07259E-03 -capacitance [dict get $signal_capacitance $fit]
  set_wire_rc -corner $name -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Vias, as the platform gives them
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
