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
source [file join [file dirname [info script]] guides.tcl]
# Each round runs in a session of its own and reads the last one's database
set round [expr {[info exists ::env(ELECTRICAL_ROUND)] ? $::env(ELECTRICAL_ROUND) : 1}]
set input [expr {$round == 1 ? $::env(ELECTRICAL_INPUT) : "route_electrical"}]
puts "Electrical round $round of $::env(ELECTRICAL_ROUNDS) on $input"
open_stage $input
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set spef [file join $::env(BUILD_DIR) ${input}_electrical_slow.spef]
if {$round > 1} {
  set spef [file join $::env(BUILD_DIR) route_electrical_round${round}_slow.spef]
}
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

set suffix [expr {$round == 1 ? "" : "_round$round"}]
set violators [limit_violators $::env(BUILD_DIR)/reports/route_electrical_before$suffix.rpt]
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
# SRAM read outputs that still carry antenna diodes from their earlier,
# longer routes go too: in R14 sign_bank_3 dout1[8] had 18 diodes and
# 28.16 fF at sign-off against the pin's 27.56 fF, with 10 fF of wire.
set diode_outputs 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
    continue
  }
  set driver [driver_inst $net]
  if {$driver eq "" || ![[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
      dict set reroute [$net getName] $net
      incr diode_outputs
      break
    }
  }
}
puts "SRAM outputs with antenna diodes: $diode_outputs"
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
if {$::env(ELECTRICAL_CLOCK_NETS) == 1} {
  set reroute [dict merge $reroute $clock_nets]
}
if {$::env(ELECTRICAL_CLOCK_NETS) != 2} {
  set clock_nets [dict create]
}
if {[dict size $reroute] + [dict size $rebuffer] + [dict size $clock_nets] == 0} {
  puts "Electrical round $round: nothing to repair"
  if {$round == 1} {
    save_stage route_electrical
  }
  exit
}

# The nets named lose their antenna diodes, and the diodes left are
# numbered again (diodes.tcl)
# The incremental route follows every edit from here on.
global_route -start_incremental

set diodes_removed [remove_diodes [concat [dict values $reroute] [dict values $rebuffer] [dict values $clock_nets]]]
puts "Antenna diodes removed: $diodes_removed"

# Every cell's place and master before the other edits. Taken after the
# diodes are numbered again: taken before, in R13, the renamed diodes
# counted as new cells, and 840 nets were routed again where about 140
# needed it.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Two groups of loads ({iterm x y} each) by nearest centre, seeded with the
# two loads farthest apart
proc two_groups {loads} {
  set far -1
  foreach a $loads {
    foreach b $loads {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $far} {
        set far $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set groups [list {} {}]
    foreach load $loads {
      set best 0
      set best_d -1
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set d [expr {abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy)}]
        if {$best_d < 0 || $d < $best_d} {
          set best $index
          set best_d $d
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set centres {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set count [expr {max([llength $group], 1)}]
      lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
  return $groups
}

# Clock nets (ELECTRICAL_CLOCK_NETS = 2): the loads are split in two by
# place, and again while a group has more than ELECTRICAL_CLOCK_FANOUT;
# the group nearest the driver stays, and each other group gets a twin of
# the driver beside it. The five clock nets over the slew limit in R13b
# each ran from one clkbuf_16 to two groups of buffers 1 to 1.5 mm apart,
# with 2 mm or more of wire; split once, clknet_tree_6_240 kept 17 loads
# and 0.9 ns of slew in T14c.
proc split_clock_net {net suffix} {
  set block  [ord::get_db_block]
  set driver [driver_inst $net]
  if {$driver eq ""} {
    error "no driver on clock net [$net getName]"
  }
  set input_net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$input_net eq "" || [llength $loads] < 2} {
    puts "Clock net [$net getName] left as it is"
    return {}
  }

  set groups [two_groups $loads]
  while 1 {
    set largest 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
      if {[llength [lindex $groups $index]] > [llength [lindex $groups $largest]]} {
        set largest $index
      }
    }
    if {[llength [lindex $groups $largest]] <= $::env(ELECTRICAL_CLOCK_FANOUT)} {
      break
    }
    set halves [two_groups [lindex $groups $largest]]
    set groups [concat [lreplace $groups $largest $largest] $halves]
  }

  # The group whose centre lies nearest the driver stays on its net
  lassign [$driver getLocation] dx dy
  set nearest 0
  set nearest_d -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set sx 0
    set sy 0
    foreach load [lindex $groups $index] {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set count [llength [lindex $groups $index]]
    set d [expr {abs($sx / $count - $dx) + abs($sy / $count - $dy)}]
    if {$nearest_d < 0 || $d < $nearest_d} {
      set nearest $index
      set nearest_d $d
    }
  }
  set changed [list $net $input_net]
  set counts [llength [lindex $groups $nearest]]
  set twins 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    incr twins
    set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_${suffix}_$twins"]
    $twin setOrient [$driver getOrient]
    $twin setLocation $dx $dy
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block "[$net getName]_${suffix}_$twins"]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $twin_net
      }
    }
    foreach load [lindex $groups $index] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    lappend counts [llength [lindex $groups $index]]
    lappend changed $twin_net
  }
  puts "Clock net [$net getName] split: loads by driver [join $counts {, }] ($twins twins)"
  return $changed
}
set clock_touched [dict create]
dict for {name net} $clock_nets {
  foreach changed [split_clock_net $net twin$round] {
    dict set clock_touched [$changed getName] $changed
  }
}

# Data nets: buffered by length on placement estimates in the first round,
# and on the extracted parasitics of the last round's routes after it, with
# every other net held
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
  # The first round's routes left detours that the placement estimate does
  # not see (the buffers of R13b's first round drove 1.0 to 1.2 ns of slew)
  if {$round == 1} {
    estimate_parasitics -placement
  }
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
set touched [dict merge $reroute $rebuffer $clock_touched]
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

# Short nets go last, on guides of their own
set short [short_nets [dict values $touched] $::env(ELECTRICAL_GUIDE_SPAN)]

# Data nets still over the limit after the first round detour round the
# SRAM cluster: _16822_ (a nor2_8) had 0.13 pF of wire for loads 220 um
# away in trial T15a, and no larger driver or buffer mends that. From the
# second round on, those that span at most ELECTRICAL_DETOUR_SPAN um go on
# guides of their own too.
if {$round > 1} {
  set detoured {}
  dict for {name net} $rebuffer {
    if {[$block findNet $name] ne "NULL" && $net ni $short} {
      lappend detoured $net
    }
  }
  set detoured [short_nets $detoured $::env(ELECTRICAL_DETOUR_SPAN)]
  puts "Data nets on guides of their own: [llength $detoured]"
  set short [concat $short $detoured]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  mark_for_route $net
}
puts "Cells new, moved or resized: $cells_changed; nets routed again: [dict size $touched],\
      [llength $short] of them on guides of their own"
# On R12's fast-round database the incremental global route of these 140
# nets stopped with GRT-0232 (congestion too high) after 8 minutes: the
# whole-block route left little room where the SRAM read outputs leave
# their pins. Its guides may cross full cells here; the detailed router
# decides, and its bounded passes keep the input database if it cannot.
global_route -end_incremental -allow_congestion
set drc_report $::env(BUILD_DIR)/reports/route_electrical_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) -verbose 1
set left [reroute_marked $drc_report $::env(ROUTE_REROUTE_ITERATIONS)]
puts "Router violations left: $left"

# The global route sends an SRAM read output round the rows above the
# macro's top edge even when it is routed alone (270 to 760 um of wire in
# R13 for a register 15 to 25 um from its pin, and 0.14 pF against the pin's
# limit of 27.56 fF). Given a guide of the gcells that hold its two pins on
# every routing layer, the detailed router alone took each of the 21 left
# in trial T14a in 16 to 27 um, with no violation. Every net whose pins
# span at most ELECTRICAL_GUIDE_SPAN is routed so; with the clock and long
# data nets too, the router went from 1,563 violations to 649 in eight
# passes in trial T14d and was stopped.
if {$left == 0 && [llength $short] > 0} {
  set left [route_on_own_guides $short \
    $::env(BUILD_DIR)/reports/route_electrical_guides$suffix.txt $drc_report]
  puts "Router violations left after the short nets: $left"
}
if {$left > 0 || ![design_is_routed]} {
  puts "Electrical round $round: $left router violations left after $::env(ROUTE_REROUTE_ITERATIONS) passes;\
        the database of $input goes on unchanged"
  file copy -force $drc_report $drc_report.round$round
  if {$round == 1} {
    file copy -force [stage_path $input] [stage_path route_electrical]
    file mtime [stage_path route_electrical] [clock seconds]
    file copy -force $::env(BUILD_DIR)/reports/${input}_drc.rpt $drc_report
  } else {
    file copy -force $drc_report.round[expr {$round - 1}] $drc_report
  }
  exit
}
file copy -force $drc_report $drc_report.round$round
# The touched nets have no extracted parasitics here; sign-off extracts the
# whole block again.
puts "Antenna nets after the router: [check_antennas -report_file $::env(BUILD_DIR)/reports/route_electrical_antennas.rpt]\
      (repaired in a session of its own)"
report_design_area
save_stage route_electrical

if {$round < $::env(ELECTRICAL_ROUNDS)} {
  set ::env(ELECTRICAL_ROUND) [expr {$round + 1}]
  exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
}
