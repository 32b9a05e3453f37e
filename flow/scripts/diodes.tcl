# ==============================================================================
# diodes.tcl
# Antenna diodes taken off nets on a routed database
# ==============================================================================

# The antenna repair names each new diode ANTENNA_<n>, counting up from the
# first free number without looking again, and a name that is taken stops it
# with a crash (signal 11 in its diode placement, seen on the first run of
# route_antennas.tcl after route_electrical.tcl had taken 945 diodes out).
# After diodes are taken out, the remaining ANTENNA_<n> are numbered again
# from 1 without gaps, in the order of their numbers; each new name is then
# either the diode's own or one freed before it.
proc renumber_diodes {} {
  set block [ord::get_db_block]
  set numbered {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend numbered [list $number $inst]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $numbered] {
    incr index
    set inst [lindex $entry 1]
    set name ANTENNA_$index
    if {[$inst getName] ne $name && ![$inst rename $name]} {
      error "cannot rename [$inst getName] to $name"
    }
  }
  puts "Antenna diodes numbered again: $index"
}

# Takes every diode off the nets given (dbNet objects) and returns how many
proc remove_diodes {nets} {
  set removed 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
        $iterm disconnect
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  renumber_diodes
  return $removed
}
