# Routed parasitics for the ECO

# Extract in a session of its own, because extract_parasitics rewrites every wire in the database it
# reads: it reorders the paths and drops the router's patches, which the router then finds as some
# 160,000 minimum-area faults. Write one SPEF for each corner, with the wire capacitance scaled as
# sign-off's corners take it (ECO_WIRE_CAP_SCALE).
read_db $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set stem $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
write_spef $stem.spef
foreach { corner scale } $::env(ECO_WIRE_CAP_SCALE) {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $stem.spef > ${stem}_$corner.spef
  exec grep -q "^\\*C_UNIT $scale PF\$" ${stem}_$corner.spef
  puts "eco_extract: ${stem}_$corner.spef written"
}
