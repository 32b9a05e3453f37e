# ==============================================================================
# route_closing.tcl
# Closing ECO on the routed database: drivers sized, buffers on long nets
# ==============================================================================

# The antenna stage runs last of the routed repairs, and its diodes load the
# nets they sit on. In R15 sign-off read, on its final database, 23 slew
# pins over 0.75 ns at ss on two nets (a buf_2 driving 16 new diodes and a
# register 0.83 ns away, a nand3_1 driving a buffer and a diode, 0.79 ns)
# and setup -0.083 ns on u_coherence_unit.sign_csb0[0], where the timing
# stage ahead of it had read +0.10 ns. This stage repairs both without a new
# wire shape on any net but those of the cells it changes: the driver of
# each net over the slew limit is sized up within its family, a net whose
# driver is already the largest gets a buffer halfway along its route, a
# clock net whose registers see more than TOUCHUP_CLOCK_SLEW gets a larger
# driver, then setup is repaired by sizing and pin swaps alone; the changed
# cells are legalized with every other cell locked, their nets are routed
# again (incremental global and detailed route), and the antenna rule is
# checked and repaired once more in a bounded round. If the router leaves a
# marker, the input database goes on unchanged.
set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] guides.tcl]
set input $::env(CLOSING_INPUT)
open_stage $input
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set spef [file join $::env(BUILD_DIR) ${input}_closing_slow.spef]
exec env EXTRACT_STAGE=$input EXTRACT_SPEF=$spef EXTRACT_RULES=$::env(RCX_RULES_MAX) openroad -no_init -no_splash -exit \
  [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef -corner slow $spef
# Port budgets count from the register picked on extracted arrivals
# (route_timing.tcl)
read_sdc $::env(SDC_FILE)

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  puts "Slew violations         [sta::max_slew_violation_count]"
  puts "Capacitance violations  [sta::max_capacitance_violation_count]"
}
report_state "Before the closing repair"

proc finish {} {
  global input
  if {![design_is_routed]} {
    error "nets left unrouted"
  }
  report_design_area
  save_stage route_closing
}

# Pins over the slew limit, from the checker's own listing
proc slew_violators {} {
  set log [file join $::env(BUILD_DIR) logs route_closing_slew.txt]
  tee -file $log {report_check_types -max_slew -violators}
  set pins {}
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

# The net on a pin named by the checker, "" if none
proc pin_net {pin} {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# The next larger cell of the same family (sky130_fd_sc_hd__buf_2 to _4),
# none if the family has no larger one that the flow may use
proc larger_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> size]} {
        continue
      }
      if {$size <= $drive || [lsearch -exact [concat $::env(DONT_USE_CELLS) $::env(ROUTE_REPAIR_DONT_USE)] $name] >= 0} {
        continue
      }
      if {$best eq "" || $size < $best_drive} {
        set best $name
        set best_drive $size
      }
    }
  }
  return $best
}

# Place, cell and pin connections of every cell: a pin swap changes only the
# last
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set_dont_use $::env(ROUTE_REPAIR_DONT_USE)
# The resizer's moves mark the nets they change for the incremental global
# route, which must be open before them (a pin swap crashed in
# GlobalRouter::addDirtyNet without it)
global_route -start_incremental

# Slew: the driver of each violating pin's net, three steps at most. Clock
# nets stay with the tree, held cells (the SRAM pin buffers) as they are.
set sized 0
for {set step 0} {$step < 3} {incr step} {
  set drivers [dict create]
  foreach pin [slew_violators] {
    set net [pin_net $pin]
    if {$net eq "" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        if {![$driver isDoNotTouch] && ![[$driver getMaster] isBlock]} {
          dict set drivers [$driver getName] $driver
        }
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  set changed 0
  dict for {name driver} $drivers {
    set master [[$driver getMaster] getName]
    set larger [larger_master $master]
    if {$larger eq ""} {
      puts "Closing repair: $name ($master) has no larger cell"
      continue
    }
    replace_cell $name $larger
    puts "Closing repair: $name sized up from $master to $larger for slew"
    incr changed
    incr sized
  }
  if {$changed == 0} {
    break
  }
}
report_state "After sizing for slew ($sized cells)"

# Guide boxes of a net, each {x0 y0 x1 y1} in database units, once per place
proc guide_boxes {net} {
  set boxes [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  return [dict keys $boxes]
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# The box that holds a pin, or else the box whose centre is nearest to it
proc pin_box {boxes iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best -1
  set best_d -1
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes $index] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    lassign [box_centre [lindex $boxes $index]] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_d < 0 || $d < $best_d} {
      set best $index
      set best_d $d
    }
  }
  return $best
}

proc inside_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Where a buffer halves a net's route, and the loads behind that point. The
# guide boxes form a graph (boxes that touch are joined, at the distance
# between their centres); the path from the driver to the load farthest
# along it is cut at half its length, at the nearest box outside the SRAMs.
# Returns {x y iterms}, or {} if the guides do not join the pins.
proc route_midpoint {net driver_iterm} {
  set boxes [guide_boxes $net]
  set count [llength $boxes]
  if {$count == 0} {
    return {}
  }
  set centres [lmap box $boxes {box_centre $box}]
  set distance [lrepeat $count -1]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  set source [pin_box $boxes $driver_iterm]
  lset distance $source 0
  while 1 {
    set current -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $done $index] && [lindex $distance $index] >= 0 &&
          ($current < 0 || [lindex $distance $index] < [lindex $distance $current])} {
        set current $index
      }
    }
    if {$current < 0} {
      break
    }
    lset done $current 1
    lassign [lindex $boxes $current] ax0 ay0 ax1 ay1
    lassign [lindex $centres $current] ax ay
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $done $index]} {
        continue
      }
      lassign [lindex $boxes $index] bx0 by0 bx1 by1
      if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} {
        continue
      }
      lassign [lindex $centres $index] bx by
      set d [expr {[lindex $distance $current] + abs($ax - $bx) + abs($ay - $by)}]
      if {[lindex $distance $index] < 0 || $d < [lindex $distance $index]} {
        lset distance $index $d
        lset previous $index $current
      }
    }
  }

  set loads {}
  set far -1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [pin_box $boxes $iterm]
    if {[lindex $distance $box] < 0} {
      return {}
    }
    lappend loads [list $iterm $box]
    if {$far < 0 || [lindex $distance $box] > [lindex $distance $far]} {
      set far $box
    }
  }

  # Boxes on the path to the farthest load, nearest to half its length
  # first
  set half [expr {[lindex $distance $far] / 2.0}]
  set path {}
  for {set box $far} {$box >= 0} {set box [lindex $previous $box]} {
    lappend path [list $box [expr {abs([lindex $distance $box] - $half)}]]
  }
  set cut -1
  foreach entry [lsort -real -index 1 $path] {
    lassign [lindex $centres [lindex $entry 0]] x y
    if {![inside_macro $x $y]} {
      set cut [lindex $entry 0]
      break
    }
  }
  if {$cut < 0} {
    return {}
  }

  # Loads whose path from the driver passes the cut
  set behind {}
  foreach load $loads {
    lassign $load iterm box
    for {} {$box >= 0} {set box [lindex $previous $box]} {
      if {$box == $cut} {
        lappend behind $iterm
        break
      }
    }
  }
  lassign [lindex $centres $cut] x y
  return [list $x $y $behind]
}

# A net's guides as {layer via_layer x0 y0 x1 y1}, and the same laid on a
# net in place of its own, with boxes of its own on every routing layer
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}

proc lay_guides {net guides boxes} {
  set tech [ord::get_db_tech]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $guides {
    lassign $entry layer_name via_name x0 y0 x1 y1
    set via_layer [expr {$via_name eq "" ? "NULL" : [$tech findLayer $via_name]}]
    odb::dbGuide_create $net [$tech findLayer $layer_name] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  foreach box $boxes {
    foreach layer_name {met1 met2 met3 met4} {
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
    }
  }
}

# Slew on nets whose driver has no larger cell. In R21 three buf_16 nets
# from above sign_bank_3 to the rows below it went round the macro (0.27 to
# 0.37 pF of wire for loads 0.45 to 0.85 mm away) and gave 0.78 to 1.19 ns
# at ss; a buffer of the driver's own cell halfway along each route
# drives the rest.
set buffers_added {}
set new_cells {}
set splits {}
foreach pin [slew_violators] {
  set net [pin_net $pin]
  if {$net eq "" || [$net getSigType] eq "CLOCK" || [dict exists $buffers_added [$net getName]] ||
      [string match closing_net_* [$net getName]]} {
    continue
  }
  set driver_iterm ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver_iterm $term
    }
  }
  if {$driver_iterm eq ""} {
    continue
  }
  set driver [$driver_iterm getInst]
  set master [[$driver getMaster] getName]
  if {[$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [larger_master $master] ne ""} {
    continue
  }
  set cut [route_midpoint $net $driver_iterm]
  if {$cut eq "" || [llength [lindex $cut 2]] == 0} {
    puts "Closing repair: [$net getName] has no point to cut its route"
    dict set buffers_added [$net getName] ""
    continue
  }
  lassign $cut x y behind
  set old_guides [net_guides $net]
  set index [expr {[llength $new_cells] + 1}]
  set load_count [expr {[llength [$net getITerms]] - 1}]
  set pins [lmap term $behind {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name closing_buffer_$index -net_name closing_net_$index
  # The resizer appends a number to both names
  set buffer ""
  foreach term [$net getITerms] {
    set name [[$term getInst] getName]
    if {[string match closing_buffer_* $name] && $name ni $new_cells} {
      set buffer $name
    }
  }
  if {$buffer eq ""} {
    error "no buffer on [$net getName] after insert_buffer"
  }
  dict set buffers_added [$net getName] $buffer
  lappend new_cells $buffer
  set new_net [[[$block findInst $buffer] findITerm X] getNet]
  lappend splits [list [$net getName] [$new_net getName] $buffer $x $y $old_guides]
  puts [format "Closing repair: %s gets %s (%s) at %.1f %.1f for %d of its %d loads" \
    [$net getName] $buffer $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $behind] \
    $load_count]
}
report_state "After buffering long nets ([llength $new_cells] buffers)"

# Clock pins of registers over TOUCHUP_CLOCK_SLEW at ss, which stands for
# sign-off's limit at tt: their net's driver is sized up within its family.
# In R21 the touch-up's clkbuf_4 port tap clknet_port_12_0 gave 0.305 ns at
# ss (179.91 ps at tt) to a register 115 um away. Clock gates and tree
# buffers are left to the tree.
set clock_sized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set master [[$inst getMaster] getName]
    set skip [expr {[string match *clkbuf* $master] || $master eq $::env(DIODE_CELL)}]
    foreach pattern $::env(CLOCK_GATE_CELLS) {
      if {[string match $pattern $master]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$driver eq "" || $worst <= $::env(TOUCHUP_CLOCK_SLEW) || [$driver isDoNotTouch]} {
    continue
  }
  set master [[$driver getMaster] getName]
  set larger [larger_master $master]
  if {$larger eq ""} {
    puts "Closing repair: clock net [$net getName] at [format %.3f $worst] ns has no larger driver than $master"
    continue
  }
  replace_cell [$driver getName] $larger
  incr clock_sized
  puts "Closing repair: [$driver getName] sized up from $master to $larger for clock pins at [format %.3f $worst] ns"
}
report_state "After sizing clock drivers ($clock_sized cells)"

# Clock nets over the slew limit whose driver is the largest of its family
# are split at the same level of the tree: the loads are cut in two at the
# widest gap along the longer side of their spread, and the group farther
# from the driver moves to a twin of the driver beside it. In R22's first
# sign-off, clknet_tree_59_408_twin1_1, a clkbuf_16 beside
# u_output_stage.u_factor_gate, gave 0.762 ns at ss to clock buffers 1.2 to
# 1.3 mm away (384 fF of wire); a buffer halfway along it would have put a
# stage more in that branch alone.
set twins 0
foreach pin [slew_violators] {
  set net [pin_net $pin]
  if {$net eq "" || [$net getSigType] ne "CLOCK" || [dict exists $buffers_added [$net getName]] ||
      [string match *_closing_twin [$net getName]]} {
    continue
  }
  dict set buffers_added [$net getName] ""
  set driver ""
  set input_net ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      continue
    }
    set box [[$term getInst] getBBox]
    lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [llength $loads] < 2} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[larger_master $master] ne ""} {
    replace_cell [$driver getName] [larger_master $master]
    puts "Closing repair: [$driver getName] sized up from $master for clock slew"
    continue
  }
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set input_net [$term getNet]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
  lassign [$driver getLocation] dx dy
  set far 0
  set far_distance -1
  foreach index {0 1} {
    set sx 0
    set sy 0
    foreach load [lindex $groups $index] {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set count [llength [lindex $groups $index]]
    set distance [expr {abs($sx / $count - $dx) + abs($sy / $count - $dy)}]
    if {$distance > $far_distance} {
      set far $index
      set far_distance $distance
    }
  }
  set old_guides [net_guides $net]
  set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_closing_twin"]
  $twin setOrient [$driver getOrient]
  $twin setLocation $dx $dy
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block "[$net getName]_closing_twin"]
  $twin_net setSigType CLOCK
  foreach term [$twin getITerms] {
    if {[$term isInputSignal]} {
      $term connect $input_net
    } elseif {[$term isOutputSignal]} {
      $term connect $twin_net
    }
  }
  foreach load [lindex $groups $far] {
    set term [lindex $load 0]
    $term disconnect
    $term connect $twin_net
  }
  lappend new_cells [$twin getName]
  lappend splits [list [$net getName] [$twin_net getName] [$twin getName] $dx $dy $old_guides]
  incr twins
  puts [format "Closing repair: %s split, %d loads to %s and %d kept" [$net getName] \
    [llength [lindex $groups $far]] [$twin getName] [llength [lindex $groups [expr {1 - $far}]]]]
}
report_state "After splitting clock nets ($twins twins)"

# Setup: sizing and pin swaps alone
if {[sta::worst_slack -max] < $::env(CLOSING_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(CLOSING_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
}
report_state "After the setup repair"

# Legalization with the unchanged cells locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $new_cells} {
    continue
  }
  if {![dict exists $before $name]} {
    error "the closing repair added $name"
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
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

# Nets of moved, resized or pin-swapped cells
set touched [dict create]
set cells_changed 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [cell_state $inst]} {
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
# A split net keeps its driver, so its old wires to the loads that left it
# go too
foreach split $splits {
  set name [lindex $split 0]
  dict set touched $name [$block findNet $name]
}
puts "Closing repair: cells moved, resized or pin-swapped: $cells_changed; nets routed again: [dict size $touched]"
if {$cells_changed == 0} {
  global_route -end_incremental -allow_congestion
  finish
  exit
}

set short [short_nets [dict values $touched] $::env(ELECTRICAL_GUIDE_SPAN)]
set kept_guides [dict create]
dict for {name net} $touched {
  dict set kept_guides $name [net_guides $net]
}
set held {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set first [lindex [$net getITerms] 0]
  if {$first ne "" && [[$first getInst] isDoNotTouch]} {
    set inst [$first getInst]
    $inst setDoNotTouch 0
    lappend held $inst
  }
  mark_for_route $net
}
foreach inst $held {
  $inst setDoNotTouch 1
}
global_route -end_incremental -allow_congestion

# Every net routed again goes back on its old route's guides, with the
# gcells of its changed cells (their old and new places) on every routing
# layer; both halves of a net split by a buffer take the whole net's old
# guides, and the buffer's gcells joined to the cut. On the incremental
# global route's guides, in the first trials of the buffers above, the
# driver half of net28739 ran 409 fF of wire through the channel left of
# sign_bank_3 (the whole net had 372 fF before), and the net of a resized
# o21ai_4 there, _10274_, took 74 fF for loads 115 um away and 0.87 ns of
# slew.
set pitch [ord::microns_to_dbu $::env(ELECTRICAL_GUIDE_PITCH)]
set split_of [dict create]
foreach split $splits {
  lassign $split old_name new_name buffer_name cut_x cut_y old_guides
  dict set split_of $new_name $split
}
set relaid 0
dict for {name net} $touched {
  set boxes {}
  if {[dict exists $split_of $name] && [llength [lindex [dict get $split_of $name] 5]] > 0} {
    lassign [dict get $split_of $name] old_name new_name buffer_name cut_x cut_y guides
  } elseif {[dict exists $kept_guides $name] && [llength [dict get $kept_guides $name]] > 0} {
    set guides [dict get $kept_guides $name]
  } else {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[dict exists $before $inst_name]} {
      if {[dict get $before $inst_name] eq [cell_state $inst]} {
        continue
      }
      lassign [lindex [dict get $before $inst_name] 0] old_x old_y
      set x0 [expr {min($x0, $old_x)}]
      set y0 [expr {min($y0, $old_y)}]
      set x1 [expr {max($x1, $old_x)}]
      set y1 [expr {max($y1, $old_y)}]
    }
    foreach split $splits {
      if {[lindex $split 2] eq $inst_name} {
        set x0 [expr {min($x0, [lindex $split 3])}]
        set y0 [expr {min($y0, [lindex $split 4])}]
        set x1 [expr {max($x1, [lindex $split 3])}]
        set y1 [expr {max($y1, [lindex $split 4])}]
      }
    }
    lappend boxes [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
  }
  lay_guides $net $guides $boxes
  incr relaid
}
puts "Closing repair: nets back on their old routes' guides: $relaid of [dict size $touched]"
set drc_report $::env(BUILD_DIR)/reports/route_closing_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) -verbose 1
set left [reroute_marked $drc_report $::env(ROUTE_REROUTE_ITERATIONS)]
puts "Router violations left: $left"
if {$left == 0 && [llength $short] > 0} {
  set left [route_on_own_guides $short $::env(BUILD_DIR)/reports/route_closing_guides.txt $drc_report]
  puts "Router violations left after [llength $short] short nets: $left"
}
if {$left > 0 || ![design_is_routed -verbose]} {
  puts "Closing repair: $left router violations left; the database of $input goes on unchanged"
  file copy -force [stage_path $input] [stage_path route_closing]
  file mtime [stage_path route_closing] [clock seconds]
  exit
}

# The antenna rule once more, in the bounded round of the other stages.
# repair_antennas lays the diodes' nets on an incremental global route that
# flags its guides as congested wherever it overflows, and the router then
# stops on them (DRT-0352; the first trial of the buffers above, after 38
# diodes). The guides of each such net are laid again without the flag, as
# global_route -allow_congestion leaves them, and the router's bounded
# passes decide.
rename ::repair_antennas ::repair_antennas_once
proc ::repair_antennas {args} {
  ::repair_antennas_once {*}$args
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    set congested 0
    foreach guide $guides {
      if {[$guide isCongested]} {
        set congested 1
        break
      }
    }
    if {!$congested} {
      continue
    }
    set laid {}
    foreach guide $guides {
      lappend laid [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] \
        [$guide isJumper]]
    }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    foreach entry $laid {
      lassign $entry layer via_layer box term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    incr nets
  }
  puts "Nets whose guides were flagged congested, laid again: $nets"
}
# A second round takes the nets that the first leaves (one met3 side-area
# ratio of 412.71 in the trial above).
for {set round 1} {$round <= 2} {incr round} {
  set kept ""
  set left [antenna_round $::env(BUILD_DIR)/reports/route_closing_antennas.rpt $drc_report \
    [stage_path route_closing].before_antennas kept]
  if {$kept ne ""} {
    file rename -force $kept [stage_path route_closing]
    exit
  }
  if {$left == 0} {
    break
  }
}
finish
