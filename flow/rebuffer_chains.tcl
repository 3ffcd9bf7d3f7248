# Rebuffer chains

# Find rebuffer cells that drive or are driven by another rebuffer cell
proc rebuffer_chains { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match rebuffer* [$driver getName]] } {
        lappend names [$inst getName] [$driver getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Remove rebuffer chains. Setup repair strings dozens of them on some side paths and then fails there.
# An empty argument would make remove_buffers strip every buffer, the clock tree too.
proc remove_rebuffer_chains { } {
  set names [rebuffer_chains]
  puts "rebuffer_chains: [llength $names] rebuffer cells in chains"
  if { [llength $names] > 0 } {
    remove_buffers {*}$names
  }
  return [llength $names]
}
