# Pad ring after the power grid

source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] pad_ports.tcl]

# Diodes fixed in front of the SRAM inputs (flow/macro_diodes.tcl)
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes_floorplan
