# ==============================================================================
# route_electrical.tcl
# Slew and capacitance on the routed database, on extracted parasitics at
# the slow corner, with an incremental route of the changed nets only
# ==============================================================================

# Runs after the fast-corner round (route_hold) and before the last antenna
# round (route_antennas), which reads its database. In R12 (sign-off run
# R12b) the routed database missed the slew limit on 283 pins and the
# capacitance limit on 83, all at ss with maximum RC:
# - 83 SRAM read outputs (dout1) whose capture register stands 15 to 25 um
#   from the pin. After the detailed route these 83 nets had 1,549 um of
#   wire in all; after the slow-corner round's whole-block route 26,212 um,
#   and in the final database 34,042 um (up to 923 um on one net), with up
#   to 32 antenna diodes that the longer wires called for.
# - 176 pins on nets of the repair's wire buffers and other long nets
#   (1.1 to 1.5 mm, largely on met1), most of them antenna diodes.
# - 79 pins on clock nets, 0.75 to 0.9 ns.
# Here each such net loses its diodes; an SRAM output net loses its wires
# and is routed again on its own; any other data net is buffered by length
# (ELECTRICAL_WIRE_LENGTH) with every other net held; a clock net is routed
# again only with ELECTRICAL_CLOCK_NETS = 1. The antenna round that follows
# gives diodes back where the new wires need them.
set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] diodes.tcl]
set input $::env(ELECTRICAL_INPUT)
open_stage $input
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set spef [file join $::env(BUILD_DIR) ${input}_electrical_slow.spef]
exec env EXTRACT_STAGE=$input EXTRACT_SPEF=$spef EXTRACT_RULES=$::env(RCX_RULES_MAX) \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef -corner slow $spef

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  puts "Slew violations         [sta::max_slew_violation_count]"
  puts "Capacitance violations  [sta::max_capacitance_violation_count]"
}
report_state "Before the electrical repair (extracted, slow corner)"

# Pins over the slew or capacitance limit, from the violator report. A line
# that is neither a header nor a violation stops the stage.
proc limit_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set pins {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|max capacitance|Pin\s+Limit|-+$)} $line]} {
      close $file
      error "unparsed line in $report: $line"
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set violators [limit_violators $::env(BUILD_DIR)/reports/route_electrical_before.rpt]
set reroute [dict create]
set rebuffer [dict create]
set clock_nets [dict create]
set skipped 0
foreach name $violators {
  set pin [get_pins $name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "no signal net at $name"
  }
  set driver [driver_inst $net]
  set loads_macro 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set loads_macro 1
    }
  }
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
  } elseif {$driver ne "" && [[$driver getMaster] isBlock]} {
    dict set reroute [$net getName] $net
  } elseif {$loads_macro || $driver eq ""} {
    # SRAM input pins keep the limit of the SRAM pin buffers (global_route.tcl),
    # and port nets their port buffers
    incr skipped
  } else {
    dict set rebuffer [$net getName] $net
  }
}
puts "Violating pins: [llength $violators]; nets: [dict size $reroute] SRAM outputs to route again,\
      [dict size $rebuffer] to buffer, [dict size $clock_nets] clock nets, $skipped pins on SRAM inputs or ports left"
foreach {title nets} [list "SRAM outputs" $reroute "Data nets" $rebuffer "Clock nets" $clock_nets] {
  puts "$title:"
  dict for {name net} $nets {
    set driver [driver_inst $net]
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
        incr diodes
      }
    }
    puts [format "  %-44s %-28s %3d pins, %3d diodes" $name \
      [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}] [llength [$net getITerms]] $diodes]
  }
}
if {$::env(ELECTRICAL_CLOCK_NETS)} {
  set reroute [dict merge $reroute $clock_nets]
}

# The incremental route follows every edit from here on.
global_route -start_incremental

# The nets named lose their antenna diodes, and the diodes left are
# numbered again (diodes.tcl)
set diodes_removed [remove_diodes [concat [dict values $reroute] [dict values $rebuffer]]]
puts "Antenna diodes removed: $diodes_removed"

# Every cell's place and master before the other edits. Taken after the
# diodes are numbered again: taken before, in R13, the renamed diodes
# counted as new cells, and 840 nets were routed again where about 140
# needed it.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Data nets: buffered by length on placement estimates, every other net held
set new_buffers 0
if {[dict size $rebuffer] > 0} {
  set held_before {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held_before $net
    } elseif {![dict exists $rebuffer [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  # repair_design stops with RSZ-3006 on a net in front of a dont_touch SRAM
  # pin buffer, so their hold is lifted (as in route_repair.tcl)
  set pin_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] pinbuf_*]
  foreach name $pin_buffers {
    [$block findInst $name] setDoNotTouch 0
  }
  set_dont_use $::env(ROUTE_REPAIR_DONT_USE)
  estimate_parasitics -placement
  set count [llength [$block getInsts]]
  repair_design -max_wire_length $::env(ELECTRICAL_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(TOUCHUP_CAP_MARGIN)
  set new_buffers [expr {[llength [$block getInsts]] - $count}]
  foreach name $pin_buffers {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach net $held_before {
    $net setDoNotTouch 1
  }
}
puts "Buffers added on long data nets: $new_buffers"

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::env(TIE_CELL_PADDING) \
  -right $::env(TIE_CELL_PADDING)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Nets on a new, moved or resized cell, and the nets named above, lose their
# wires and are routed again
set touched [dict merge $reroute $rebuffer]
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr cells_changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Cells new, moved or resized: $cells_changed; nets routed again: [dict size $touched]"
# On R12's fast-round database the incremental global route of these 140
# nets stopped with GRT-0232 (congestion too high) after 8 minutes: the
# whole-block route left little room where the SRAM read outputs leave
# their pins. Its guides may cross full cells here; the detailed router
# decides, and its bounded passes keep the input database if it cannot.
global_route -end_incremental -allow_congestion

# Bounded router passes; if they leave violations, the input database goes
# on unchanged, with the reason in the log.
set drc_report $::env(BUILD_DIR)/reports/route_electrical_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) -verbose 1
set left [llength [drc_markers $drc_report]]
puts "Router violations left: $left"
if {$left > 0 || ![design_is_routed]} {
  puts "Electrical repair: $left router violations left after $::env(ROUTE_REROUTE_ITERATIONS) passes;\
        the database of $input goes on unchanged"
  file copy -force [stage_path $input] [stage_path route_electrical]
  file mtime [stage_path route_electrical] [clock seconds]
  file copy -force $drc_report $drc_report.electrical
  file copy -force $::env(BUILD_DIR)/reports/${input}_drc.rpt $drc_report
  exit
}
# The touched nets have no extracted parasitics here; sign-off extracts the
# whole block again.
puts "Antenna nets after the router: [check_antennas -report_file $::env(BUILD_DIR)/reports/route_electrical_antennas.rpt]\
      (repaired in a session of its own)"
report_design_area
save_stage route_electrical
