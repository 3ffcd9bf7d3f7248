# Worst setup path of each unit

set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(LAYER_PARASITICS_FILE)
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Group the worst endpoints by the unit of their end register
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [get_property $path endpoint]]
  if { ![regexp {^u_core[./](u_[a-z0-9_]+)} $pin -> unit] } {
    set unit top
  }
  set slack [get_property $path slack]
  if { ![dict exists $worst $unit] } {
    dict set worst $unit [list $slack 1 $pin]
  } else {
    lassign [dict get $worst $unit] best count first
    dict set worst $unit [list $best [expr { $count + 1 }] $first]
  }
}

# Print one line per unit, then the worst path of each
puts "units: corner $corner, stage $stage"
puts [format "%-22s %10s %10s  %s" unit "wns (ns)" endpoints "worst endpoint"]
dict for {unit entry} $worst {
  lassign $entry slack count pin
  puts [format "%-22s %10.3f %10d  %s" $unit $slack $count $pin]
}
dict for {unit entry} $worst {
  puts "=== unit $unit"
  report_checks -path_delay max -to [lindex $entry 2] -format full -digits 3
}
