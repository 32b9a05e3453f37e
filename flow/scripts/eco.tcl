# ==============================================================================
# eco.tcl
# Zone-width functional ECO on the routed database
# ==============================================================================

# One corner is loaded, as in the repair stages on the routed database.
set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] guides.tcl]
source [file join [file dirname [info script]] eco_guide_file.tcl]
read_db $::env(ECO_START)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

proc logic_cells {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $names
}
set start_cells [logic_cells]

# Fill leaves the whole block, not just the rooms. A detailed route over the
# filled R01 database held 11,346 violations after nine passes, most of them
# met1 shorts, and fill is placed again after routing.
remove_fillers
set folder $::env(BUILD_DIR)
file mkdir $folder/reports $folder/patch

# ------------------------------------------------------------------------------
# Base netlist and patch
# ------------------------------------------------------------------------------

set physical [list $::env(TAP_CELL) {*}$::env(FILL_CELLS)]
write_verilog -remove_cells $physical $folder/patch/start.v

exec python3 [file join [file dirname [info script]] eco_patch.py] \
  --netlist $folder/patch/start.v \
  --synth $::env(ECO_SYNTH) \
  --liberty $::env(SLOW_LIB) \
  --dont-use $::env(DONT_USE_CELLS) \
  --out $folder/patch >@ stdout 2>@ stderr

puts "== Before the patch"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Every change from here to the end of the edits is seen by the incremental
# global router.
global_route -start_incremental

# The netlist writer drops the escapes that the database keeps on brackets.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc register {name} {
  foreach inst [$::block getInsts] {
    if {[string first "[db_name $name]\$" [$inst getName]] == 0} {
      return $inst
    }
  }
  error "no register $name"
}

set added   {}
set is_new  [dict create]
set flops   {}
set touched [dict create]
set emptied [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_net {name} {
  if {[$::block findNet [db_name $name]] eq "NULL"} {
    odb::dbNet_create $::block [db_name $name]
  }
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
  lappend ::added $inst
  dict set ::is_new $inst 1
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
    touch [find_net $net]
  }
  return $inst
}

# A new flop takes its reset and scan enable from a register of its own kind.
proc eco_flop {name master template pins} {
  set inst [eco_cell $name $master $pins]
  set model [register $template]
  foreach pin {RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect [[$model findITerm $pin] getNet]
    }
  }
  lappend ::flops [list $inst $model]
}

proc eco_move {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  touch $old
  touch [find_net $net]
  dict set ::emptied [$old getName] $old
}

# A gate on a late path sits beside the register that it feeds
set anchors [dict create]
proc eco_anchor {name register} {
  dict set ::anchors [find_inst $name] [find_inst $register]
}

source $folder/patch/eco_edits.tcl

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# Drivers left without a load go, with their antenna diodes, and the sweep
# follows their inputs. Registers and the new cells stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set removed 0
set pending [dict values $emptied]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [dict exists $is_new $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend pending $input
      touch $input
    }
  }
  odb::dbInst_destroy $driver
  incr removed
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "Cells added: [llength $added], cells swept: $removed"

# ------------------------------------------------------------------------------
# Placement in the ECO rooms
# ------------------------------------------------------------------------------

# The rooms are the partial blockages that the macro stage left.
set rooms {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] == $::env(ECO_ROOM_DENSITY)} {
    set box [$blockage getBBox]
    lappend rooms [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $rooms] == 0} {
  error "the start database holds no ECO room"
}

# Each new cell is pulled to the centres of its nets, a net weighted by one
# over its other pins, and the new cells are settled together over a number of
# rounds, as in a quadratic placement. Where a room lies within
# ECO_ROOM_REACH of the result, the cell goes to the nearest point of the room
# instead. In E02 every cell went to a room, and a credit adder in a far room
# missed setup by 11.8 ns.
proc net_pull {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs 0.0
    set ys 0.0
    set count 0
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set sum_x [expr {$sum_x + $xs / $count / $count}]
      set sum_y [expr {$sum_y + $ys / $count / $count}]
      set weight [expr {$weight + 1.0 / $count}]
    }
  }
  if {$weight == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
}

# The anchored gate that is the only load of a new gate, if any
proc anchored_load {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {![dict exists $::anchors [$other getInst]] || ($found ne "" && $found ne [$other getInst])} {
        return ""
      }
      set found [$other getInst]
    }
  }
  return $found
}

set waiting $added
for {set round 0} {$round < 8 && [llength $waiting] > 0} {incr round} {
  set later {}
  foreach inst $waiting {
    set point [net_pull $inst]
    if {[llength $point] == 0} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells have no placed neighbour"
}
for {set round 0} {$round < $::env(ECO_PLACE_ROUNDS)} {incr round} {
  foreach inst $added {
    if {[dict exists $anchors $inst]} {
      $inst setLocation {*}[[dict get $anchors $inst] getLocation]
    } elseif {[set load [anchored_load $inst]] ne ""} {
      $inst setLocation {*}[$load getLocation]
    } else {
      $inst setLocation {*}[net_pull $inst]
    }
  }
}

# Anchored gates, and new gates that feed only anchored ones, stay where
# their nets put them
proc room_free {inst} {
  return [expr {[dict exists $::anchors $inst] || [anchored_load $inst] ne ""}]
}

set reach [expr {round($::env(ECO_ROOM_REACH) * [$block getDbUnitsPerMicron])}]
set outside_reach 0
foreach inst $added {
  if {[room_free $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach room $rooms {
    lassign $room x1 y1 x2 y2
    set cx [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
    set cy [expr {min(max($y, $y1), $y2 - [[$inst getMaster] getHeight])}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {[lindex $best 0] > $reach} {
    incr outside_reach
  } else {
    $inst setLocation [lindex $best 1] [lindex $best 2]
  }
}
puts "New cells placed by their neighbours, beyond the rooms' reach: $outside_reach"

# The mapper counts every cell as one and picks the weakest drive. A new cell
# with more than four loads takes the drive-4 version of its function, since
# the lane selects span the whole lane array.
foreach inst $added {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] <= 5} {
      continue
    }
    if {![regexp {_([0-9]+)$} $master -> drive] || $drive >= 4} {
      continue
    }
    set stronger [$db findMaster [regsub {_[0-9]+$} $master _4]]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
    }
  }
}

# ------------------------------------------------------------------------------
# Clock reach of the new flops
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The domain's root is the first driver above the template's clock pin that
# is not a buffer, a clock gate or the port. Its leaves are the nets under
# it that reach a register's clock pin.
proc clock_leaves {model} {
  set net [[$model findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  set leaves {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set sink 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
        set sink 1
      }
    }
    if {$sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance_to {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# A new flop farther than ECO_CLOCK_REACH from every pin of its domain's
# clock leaves goes to the nearest such pin, and the legalizer below finds
# it a site there. The wire to a far flop loads the leaf's driver; the
# domain of the five last_column flops has a single leaf, on a clkbuf_8.
set reach [ord::microns_to_dbu $::env(ECO_CLOCK_REACH)]
foreach pair $flops {
  lassign $pair inst model
  set nearest ""
  foreach leaf [clock_leaves $model] {
    foreach iterm [$leaf getITerms] {
      set point [[$iterm getInst] getLocation]
      set distance [distance_to $inst $point]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $point]
      }
    }
  }
  if {$nearest eq ""} {
    error "no clock leaf found for [$inst getName]"
  }
  lassign $nearest distance point
  if {$distance > $reach} {
    $inst setLocation {*}$point
    puts [format "Clock reach: %s moved %.1f um to a pin of its domain's leaves" [$inst getName] \
      [ord::dbu_to_microns $distance]]
  }
}

# Every other cell is locked while the new cells are legalized.
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::env(TIE_CELL_PADDING) \
  -right $::env(TIE_CELL_PADDING)

# The new gates keep free sites beside them. Packed into the free sites of
# the coherence terms, they left a 200 x 100 um patch of met1 and met2
# shorts that the router was still working on after five passes.
set_placement_padding -instances [get_cells eco_cell_*] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}

# The base was checked without padding, which its diodes and repair buffers
# do not keep.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set_placement_padding -instances [get_cells eco_cell_*] -left 0 -right 0
check_placement -verbose

set moved 0
foreach inst $added {
  lassign [$inst getLocation] x y
  set inside 0
  foreach room $rooms {
    lassign $room x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set inside 1
    }
  }
  if {!$inside} {
    incr moved
  }
}
puts "New cells outside the rooms: $moved"

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# A new flop joins a leaf of its domain that can take its load within
# ECO_CLOCK_SLEW_TARGET at the typical corner, the one with the nearest pin
# (driver or sink) of those, since the leaf's route branches there. The
# leaves' figures come from the start database's wires, extracted with the
# kit's nominal rules, in sessions of their own; eco_leaves.py predicts each
# leaf's slew with the flops that join it. The start database is routed, so
# the extraction reads the wires that its sign-off read.
set candidates $folder/patch/leaf_candidates.txt
set file [open $candidates w]
puts $file "# flop cell leaf distance_um"
foreach pair $flops {
  lassign $pair inst model
  foreach leaf [clock_leaves $model] {
    set nearest ""
    foreach iterm [$leaf getITerms] {
      set distance [distance_to $inst [[$iterm getInst] getLocation]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      puts $file [format "%s %s %s %.3f" [$inst getName] [[$inst getMaster] getName] [$leaf getName] \
        [ord::dbu_to_microns $nearest]]
    }
  }
}
close $file

set start_spef $folder/patch/start_typical.spef
set start_db [file normalize $::env(ECO_START)]
exec env BUILD_DIR=[file dirname $start_db] EXTRACT_STAGE=[file rootname [file tail $start_db]] \
  EXTRACT_SPEF=$start_spef EXTRACT_RULES=$::env(RCX_RULES_NOM) \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] \
  > $folder/logs/eco_leaves_extract.log 2>@ stderr
set loads $folder/patch/leaf_loads.txt
exec env ECO_LEAVES_SPEF=$start_spef ECO_LEAVES_CANDIDATES=$candidates ECO_LEAVES_LOADS=$loads \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] eco_leaves.tcl] \
  > $folder/logs/eco_leaves.log 2>@ stderr
set choice $folder/patch/leaf_choice.txt
exec python3 [file join [file dirname [info script]] eco_leaves.py] \
  --liberty $::env(ECO_TYPICAL_LIB) --loads $loads --candidates $candidates \
  --target $::env(ECO_CLOCK_SLEW_TARGET) --wire-cap $::env(ECO_CLOCK_WIRE_CAP) \
  --wire-res $::env(ECO_CLOCK_WIRE_RES) --out $choice >@ stdout 2>@ stderr

set file [open $choice]
set joined 0
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  # Names keep the database's escapes, so the line is split, not read as a list
  lassign [regexp -all -inline {\S+} $line] name leaf_name
  set inst [$block findInst $name]
  set leaf [$block findNet $leaf_name]
  if {$inst eq "NULL" || $leaf eq "NULL"} {
    error "leaf choice names $name on $leaf_name, which the database does not hold"
  }
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  incr joined
}
close $file
if {$joined != [llength $flops]} {
  error "leaf choice placed $joined of [llength $flops] new flops"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new flop goes into the chain after the nearest chain flop on the same
# clock leaves, and takes over that flop's link to the next one. A link may
# pass through buffers, and the last link of a chain ends at the scan_out
# port buffer. A register's own SCD load comes first: in E09 the output port
# buffer of s_axil_rdata[24], the only other port on that register's net,
# was taken for the chain's end and moved onto a new flop.
proc chain_link {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      # A buffer that also drives logic is no chain link
      set loads [llength [[$output getNet] getBTerms]]
      foreach other [[$output getNet] getITerms] {
        if {[$other isInputSignal] && ![string match *diode* [[[$other getInst] getMaster] getName]]} {
          incr loads
        }
      }
      if {$loads != 1} {
        continue
      }
      if {[chain_link [$output getNet]] ne ""} {
        return $iterm
      }
      foreach port [[$output getNet] getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return $iterm
        }
      }
    }
  }
  return ""
}

foreach pair $flops {
  lassign $pair inst model
  set leaves [clock_leaves $model]
  set best ""
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [dict exists $is_new $other] || [$other findITerm SCD] eq "NULL" ||
          [[$other findITerm SCD] getNet] eq "NULL"} {
        continue
      }
      set distance [distance_to $inst [$other getLocation]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other]
      }
    }
  }
  set previous [lindex $best 1]
  set link [chain_link [[$previous findITerm Q] getNet]]
  if {$link eq ""} {
    error "no chain link after [$previous getName]"
  }
  set output [[$inst findITerm Q] getNet]
  $link disconnect
  $link connect $output
  [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  touch $output
  touch [[$previous findITerm Q] getNet]
  puts "Scan [$inst getName] after [$previous getName]"
}

# ------------------------------------------------------------------------------
# Timing repair within the cell budget
# ------------------------------------------------------------------------------

estimate_parasitics -placement
puts "== After the patch"
report_worst_slack -max
report_worst_slack -min

# The repair only resizes the new cells. In a trial that allowed buffers
# within the nine cells the budget left, repair_timing still inserted 212,
# and a resized base cell moves when it is legalized, which counts against
# the budget.
if {$::env(ECO_REPAIR)} {
  # Base gates that drive the anchored gates may be resized too: the base
  # adder's last gates drive the credit registers' new gates (E08).
  set sizable [dict create]
  foreach inst $added {
    if {![room_free $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && ![dict exists $is_new [$driver getInst]] &&
          ![[[$driver getInst] getMaster] isSequential]} {
        dict set sizable [$driver getInst] 1
      }
    }
  }
  puts "Base gates that the repair may resize: [llength [lmap inst [dict keys $sizable] {$inst getName}]]"
  set before [dict create]
  set base {}
  foreach inst [$block getInsts] {
    dict set before $inst [[$inst getMaster] getName]
    if {![dict exists $is_new $inst] && ![dict exists $sizable $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend base $inst
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal

  # Slew and capacitance: a new cell that drives a net over the limits
  # takes the next larger cell of its function, up to three steps. The
  # limit is held below the SDC's 0.75 ns here, since the placement
  # estimate reads short of the routed nets.
  set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
  set dont_use [concat $::env(DONT_USE_CELLS) $::env(ROUTE_REPAIR_DONT_USE)]
  set cell_names {}
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      if {[$candidate getType] eq "CORE"} {
        lappend cell_names [$candidate getName]
      }
    }
  }
  for {set step 0} {$step < 3} {incr step} {
    set log $folder/reports/eco_slew_$step.txt
    tee -file $log {report_check_types -max_slew -max_capacitance -violators}
    set drivers [dict create]
    set file [open $log]
    while {[gets $file line] >= 0} {
      if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
        continue
      }
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && [dict exists $is_new [$driver getInst]]} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
    close $file
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set larger ""
      if {[regexp {^(.*_)(\d+)$} $master -> stem drive]} {
        set larger_drive 0
        foreach candidate $cell_names {
          if {![string match "${stem}*" $candidate] ||
              ![regexp {^\d+$} [string range $candidate [string length $stem] end]] ||
              [lsearch -exact $dont_use $candidate] >= 0} {
            continue
          }
          set size [string range $candidate [string length $stem] end]
          if {$size > $drive && ($larger eq "" || $size < $larger_drive)} {
            set larger $candidate
            set larger_drive $size
          }
        }
      }
      if {$larger ne ""} {
        replace_cell $name $larger
        incr changed
      }
    }
    puts "Slew and capacitance, step $step: [dict size $drivers] new drivers over, $changed sized up"
    if {$changed == 0} {
      break
    }
  }
  read_sdc $::env(SDC_FILE)

  foreach inst $base {
    $inst setDoNotTouch 0
  }
  set repaired [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      dict set repaired $inst 1
      lappend added $inst
    } elseif {[dict get $before $inst] ne [[$inst getMaster] getName]} {
      dict set repaired $inst 1
    }
  }
  foreach inst [dict keys $repaired] {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  puts "Cells added or resized by repair: [dict size $repaired]"
  set status [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $repaired $inst]} {
      dict set status $inst [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
puts "== After the repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# The patched and placed netlist is kept for the logic checks, which need no
# wires. ECO_ROUTE=0 stops here.
write_db $folder/placed.odb
if {!$::env(ECO_ROUTE)} {
  puts "Stopped before routing (ECO_ROUTE=0)"
  exit
}

# ECO_ROUTE_SCOPE = changed: only the nets whose pins changed lose their
# wires, and get fresh guides from the incremental global route (each is
# connected again, as in the closing stage), while every other net keeps its
# wires and the guides of the base's route. The nets named in the router's
# markers are then routed again, up to REROUTE_RETRIES times. In E02, E04
# and E06 this route held at 2,000 violations or more; the base databases of
# those trials had passed through the own-guides procedure that cleared every
# other net's guides (T15 record), which left the router unable to move the
# wires round the patch. ECO_ROUTE_SCOPE = all: every signal net loses its
# wires and the block is routed again from a fresh global route; its
# antenna diodes count against the cell limit (1,653 in R12b).
set scope $::env(ECO_ROUTE_SCOPE)
if {$scope ni {changed all}} {
  error "ECO_ROUTE_SCOPE is '$scope', not changed or all"
}
if {$scope eq "all"} {
  global_route -end_incremental
  set touched [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
set held {}
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$scope eq "changed"} {
    set first [lindex [$net getITerms] 0]
    if {$first ne "" && [[$first getInst] isDoNotTouch]} {
      [$first getInst] setDoNotTouch 0
      lappend held [$first getInst]
    }
    mark_for_route $net
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "Nets routed again: [dict size $touched] (scope $scope)"
set file [open $folder/reports/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
if {$scope eq "all"} {
  # With the base's adjustments this route overflowed by 194 on met2 to
  # met4 in E05 and by 122 in R05b, after the diodes and repairs that the
  # base's own global route had not yet seen. The detailed router cleared
  # that, but the antenna repair after it saves its guides as congested and
  # the next router call stops (DRT-0352), so the whole-block route keeps
  # back less capacity, to route without overflow.
  foreach layer {met1 met2 met3 met4} adjustment $::env(REROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -verbose -congestion_report_file $folder/reports/eco_congestion.rpt
  # A whole-block route breaks the antenna rule anew: 542 nets in R05b and
  # 582 in E05 after the router, whose diodes then sent the router back
  # over the block. They are repaired on the global routes first, as in
  # the global-route stage, so that the router lays the diodes' wires too.
  repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  set iterations $::env(ROUTE_ITERATIONS)
} else {
  # The patched nets are routed globally on met1 to ECO_ROUTE_TOP_LAYER.
  # Up to met4 (E08), 86 of them broke the antenna rule after the router;
  # up to met3 (E09), 76 did, since the router still bridged over met4, and
  # a donor net of 4.6 mm took 1.3 mm of met1 in detours.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_ROUTE_TOP_LAYER) \
                     -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set iterations $::env(ECO_ROUTE_ITERATIONS)

  # The global router counts the channels between the sign banks as full,
  # so it sent a base net cut by a lane multiplexer round the banks (0.45 mm
  # in the base, 3.9 mm in R19), although the net's own track was free again.
  # A net whose pins' box holds no macro takes that box as its guide on every
  # layer instead. A box over a macro gave shorts with it (E13), so a base
  # net whose box holds one takes the base's guides back, with a box from
  # each pin outside them to the nearest guide. The rest take guides from a
  # global route of their own (below).
  if {$::env(ECO_BOX_GUIDES)} {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
      }
    }
    set pitch [ord::microns_to_dbu $::env(ELECTRICAL_GUIDE_PITCH)]
    set tech [ord::get_db_tech]
    set routing_layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(ECO_START)
    set base_block [[$base_db getChip] getBlock]

    proc snapped {x0 y0 x1 y1} {
      upvar 1 pitch pitch
      return [list [expr {$x0 / $pitch * $pitch}] [expr {$y0 / $pitch * $pitch}] \
                   [expr {($x1 / $pitch + 1) * $pitch}] [expr {($y1 / $pitch + 1) * $pitch}]]
    }
    proc over_macro {box} {
      upvar 1 macros macros
      lassign $box x0 y0 x1 y1
      foreach macro $macros {
        if {$x0 < [$macro xMax] && $x1 > [$macro xMin] && $y0 < [$macro yMax] && $y1 > [$macro yMin]} {
          return 1
        }
      }
      return 0
    }

    set boxed 0
    set restored 0
    set open_nets {}
    dict for {name net} $touched {
      set terms [concat [$net getITerms] [$net getBTerms]]
      if {[llength $terms] == 0} {
        continue
      }
      set x0 ""
      foreach term $terms {
        set box [$term getBBox]
        if {$x0 eq ""} {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
          set x0 [expr {min($x0, [$box xMin])}]
          set y0 [expr {min($y0, [$box yMin])}]
          set x1 [expr {max($x1, [$box xMax])}]
          set y1 [expr {max($y1, [$box yMax])}]
        }
      }
      set box [snapped $x0 $y0 $x1 $y1]
      if {![over_macro $box]} {
        foreach guide [$net getGuides] {
          odb::dbGuide_destroy $guide
        }
        foreach layer $routing_layers {
          odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
        }
        incr boxed
        continue
      }

      # Base guides and a box from each pin outside them
      set base_net [$base_block findNet $name]
      if {$base_net eq "NULL" || [llength [$base_net getGuides]] == 0} {
        lappend open_nets $name
        continue
      }
      set guides {}
      foreach guide [$base_net getGuides] {
        set rect [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      set links {}
      foreach term $terms {
        set pin [$term getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best ""
        foreach guide $guides {
          lassign $guide layer gx0 gy0 gx1 gy1
          set nx [expr {min(max($px, $gx0), $gx1)}]
          set ny [expr {min(max($py, $gy0), $gy1)}]
          set distance [expr {abs($px - $nx) + abs($py - $ny)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $nx $ny]
          }
        }
        lassign $best distance nx ny
        if {$distance > 0} {
          lappend links [snapped [expr {min($px, $nx)}] [expr {min($py, $ny)}] \
                                 [expr {max($px, $nx)}] [expr {max($py, $ny)}]]
        }
      }
      set blocked 0
      foreach link $links {
        if {[over_macro $link]} {
          set blocked 1
        }
      }
      if {$blocked} {
        lappend open_nets $name
        continue
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach guide $guides {
        lassign $guide layer_name gx0 gy0 gx1 gy1
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
      }
      foreach link $links {
        foreach layer $routing_layers {
          odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$link] 0
        }
      }
      incr restored
    }
    odb::dbDatabase_destroy $base_db
    puts "Patched nets on box guides: $boxed; on the base's guides: $restored; of [dict size $touched]"

    # The rest (the lane selects, the donors and the column nets, whose
    # boxes cross the sign banks) take guides from a global route of the
    # patched nets alone, which sees the block's whole capacity (E27, with
    # ECO_ALONE_GUIDES=1: lane selects of 1.3 mm in place of 4.4, but five
    # router markers left after 20 passes). By default they keep the
    # incremental global route's guides.
    if {$::env(ECO_ALONE_GUIDES) && [llength $open_nets] > 0} {
      write_db $folder/unrouted.odb
      exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] eco_guides.tcl] \
        >@ stdout 2>@ stderr
      set boxes [read_net_guides $folder/patch/eco_guides.txt $open_nets]
      puts "Patched nets on guides of their own route: [llength $open_nets] ($boxes boxes)"
    }
  }
}

# ECO_ROUTE_GUIDES = incremental (the default) routes the patched nets here,
# on the incremental global route's guides. held or alone routes them in a
# session of their own (eco_route.tcl), on guides of their own: on the
# incremental guides (E14) they ran 2.9 times their pins' span (253 mm for
# 86 mm), and held took that to 2.6 (E15), but no mode changed the sign-off
# result (E14 to E21 record). A second global route in this session took
# every net again (E15's first start, stopped).
set guides $::env(ECO_ROUTE_GUIDES)
if {$guides ni {held alone incremental}} {
  error "ECO_ROUTE_GUIDES is '$guides', not held, alone or incremental"
}
if {$scope eq "changed" && $guides ne "incremental"} {
  write_db $folder/unrouted.odb
  exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] eco_route.tcl] \
    >@ stdout 2>@ stderr
} else {
  set drc_report $folder/reports/eco_drc.rpt
  detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step $::env(ROUTE_REPORT_STEP) \
    -droute_end_iter $iterations \
    -verbose 1
  set left [llength [drc_markers $drc_report]]
  puts "Router violations left: $left"
  if {$left > 0 && $scope eq "changed"} {
    set left [reroute_marked $drc_report $::env(ROUTE_REROUTE_ITERATIONS)]
    puts "Router violations left after the retries: $left"
  }

  # Markers that the retries leave sit where pins crowd (E27: five shorts
  # and spacing faults within 15 um, among lane selects, a donor and base
  # nets). Every signal net with a pin within ECO_MARKER_REACH of a marker
  # is routed again with them.
  for {set round 1} {$left > 0 && $scope eq "changed" && $round <= 2} {incr round} {
    set reach [ord::microns_to_dbu $::env(ECO_MARKER_REACH)]
    set boxes {}
    foreach marker [drc_markers $drc_report] {
      lassign [lindex $marker 1] x0 y0 x1 y1
      lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
                          [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
    }
    global_route -start_incremental
    set ripped 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      set near 0
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        odb::dbWire_destroy [$net getWire]
        set first [lindex [$net getITerms] 0]
        if {[[$first getInst] isDoNotTouch]} {
          [$first getInst] setDoNotTouch 0
          mark_for_route $net
          [$first getInst] setDoNotTouch 1
        } else {
          mark_for_route $net
        }
        incr ripped
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) -verbose 1
    set left [llength [drc_markers $drc_report]]
    puts "Marker round $round: $ripped nets near the markers routed again, $left router violations left"
  }
  if {![design_is_routed -verbose]} {
    error "nets left unrouted"
  }

  # The antenna round and the fill run in sessions of their own: in this one
  # the router stopped on the guides that the antenna repair saved
  # (DRT-0352, E08).
  write_db $folder/routed_bare.odb
}
set file [open $folder/patch/start_cells.txt w]
dict for {name master} $start_cells {
  puts $file [list $name $master]
}
close $file
foreach script {eco_antenna_rounds.tcl eco_finish.tcl} {
  exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] $script] \
    >@ stdout 2>@ stderr
}
