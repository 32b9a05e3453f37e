# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================

set misses 0

proc miss {text} {
  puts "FAIL  $text"
  incr ::misses
}

proc pass {text} {
  puts "ok    $text"
}

# A section's closing line is a pass only when the section found no miss.
proc summary {start text} {
  if {$::misses == $start} {
    pass $text
  } else {
    puts "note  $text"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    miss "setting $name is not given"
    return ""
  }
  return $::env($name)
}

foreach name {PLACED_DB FLOORPLAN_DB SLOW_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  input $name is missing"
    exit 1
  }
}

read_liberty $::env(SLOW_LIB)
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The L is the die's bounding box less the quarter above x = W/2 and below
# y = H/2, and the core is that L inset by the core's own margins.
proc outline {block} {
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set width    [microns [$die dx]]
  set height   [microns [$die dy]]
  set margin_x [microns [$core xMin]]
  set margin_y [microns [$core yMin]]
  return [dict create width $width height $height \
    core_left $margin_x core_bottom $margin_y \
    core_right [expr {$width - $margin_x}] core_top [expr {$height - $margin_y}] \
    core_notch_x [expr {$width / 2.0 - $margin_x}] core_notch_y [expr {$height / 2.0 + $margin_y}]]
}

proc core_area {shape} {
  dict with shape {}
  return [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
              - ($core_right - $core_notch_x) * ($core_notch_y - $core_bottom)}]
}

# Filler cells count as free area, as the specification's utilization does.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [expr {100.0 * $area / [core_area [outline $block]]}]
}

set shape [outline $block]
dict with shape {}

# The die itself must be the L that the outline rule describes.
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  lappend points [format "%.3f,%.3f" [microns [$point x]] [microns [$point y]]]
}
set expected {}
foreach {x y} [list 0 0 [expr {$width / 2.0}] 0 [expr {$width / 2.0}] [expr {$height / 2.0}] \
                 $width [expr {$height / 2.0}] $width $height 0 $height] {
  lappend expected [format "%.3f,%.3f" $x $y]
}
if {[lsort -unique $points] ne [lsort -unique $expected]} {
  miss "die outline is not the L with its notch at ($width / 2, $height / 2): $points"
} else {
  pass [format "die is an L of %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set target    [setting CORE_UTILIZATION]
set tolerance [setting UTILIZATION_TOLERANCE]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set at_floorplan [utilization [[$floorplan_db getChip] getBlock]]
set placed       [utilization $block]
if {$target ne "" && abs($at_floorplan - $target) > $tolerance} {
  miss [format "utilization at floorplan %.2f %% is not within %s of the target %s %%" $at_floorplan $tolerance $target]
} else {
  pass [format "utilization at floorplan %.2f %% (target %s %%)" $at_floorplan $target]
}
puts [format "note  utilization as placed %.2f %% of the %.0f um2 L-shaped core" $placed [core_area $shape]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc separation {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0.0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0.0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {hypot($dx, $dy)}]
}

set outside [list \
  [list 0 0 $core_left $height] \
  [list $core_right 0 $width $height] \
  [list 0 0 $width $core_bottom] \
  [list 0 $core_top $width $height] \
  [list $core_notch_x 0 $width $core_notch_y]]

set start $misses
set edge_margin [setting MACRO_EDGE_MARGIN]
set spacing     [setting MACRO_SPACING]
set allowed     [setting MACRO_ORIENTATIONS]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[lsearch -exact $allowed [$inst getOrient]] < 0} {
    miss "macro [$inst getName] is in [$inst getOrient], not one of $allowed"
  }
  if {![$inst isFixed]} {
    miss "macro [$inst getName] is not fixed"
  }
}
if {[dict size $boxes] == 0} {
  miss "no macro found"
}
set closest_edge 1e9
set closest_pair 1e9
dict for {name box} $boxes {
  foreach region $outside {
    set gap [separation $box $region]
    set closest_edge [expr {min($closest_edge, $gap)}]
    if {$gap < $edge_margin} {
      miss [format "macro %s is %.2f um from the core edge, under %s" $name $gap $edge_margin]
    }
  }
  dict for {other other_box} $boxes {
    if {[string compare $name $other] < 0} {
      set gap [separation $box $other_box]
      set closest_pair [expr {min($closest_pair, $gap)}]
      if {$gap < $spacing} {
        miss [format "macros %s and %s are %.2f um apart, under %s" $name $other $gap $spacing]
      }
    }
  }
}
summary $start [format "%d macros, closest %.2f um to the core edge and %.2f um to each other" \
  [dict size $boxes] $closest_edge $closest_pair]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set start $misses
set groups [dict create top [setting TOP_PINS] left [setting LEFT_PINS] notch [setting NOTCH_PINS]]
set reach  [setting NOTCH_PIN_REACH]
set top_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
set counted [dict create top 0 left 0 notch 0]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
set exact 0.001

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set name [$bterm getName]
  set found {}
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1} {
    miss "port $name belongs to [llength $found] edge groups"
    continue
  }
  set group [lindex $found 0]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    miss "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        miss "port $name is on [$layer getName], above [$top_layer getName]"
      }
      set x1 [microns [$box xMin]]
      set y1 [microns [$box yMin]]
      set x2 [microns [$box xMax]]
      set y2 [microns [$box yMax]]
      switch $group {
        top {
          set on_edge [expr {abs($y2 - $height) < $exact}]
        }
        left {
          set on_edge [expr {abs($x1) < $exact}]
        }
        notch {
          set side   [expr {abs($x2 - $notch_x) < $exact && $y2 <= $notch_y + $exact}]
          set bottom [expr {abs($y1 - $notch_y) < $exact && $x1 >= $notch_x - $exact}]
          set on_edge [expr {$side || $bottom}]
          set along [expr {$side ? $notch_y - ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0 - $notch_x}]
          if {$on_edge && $along > $reach} {
            miss [format "port %s is %.1f um from the notch corner, over %s" $name $along $reach]
          }
        }
      }
      if {!$on_edge} {
        miss [format "port %s at (%.2f %.2f) is not on the %s edge" $name $x1 $y1 $group]
      }
    }
  }
  dict incr counted $group
}
summary $start "ports by edge: top [dict get $counted top], left [dict get $counted left], notch [dict get $counted notch]"

# ------------------------------------------------------------------------------
# Scan registers
# ------------------------------------------------------------------------------

set start $misses
set clock_gates [setting CLOCK_GATE_CELLS]
set scan  0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set gate 0
  foreach pattern $clock_gates {
    if {[string match $pattern [$master getName]]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL"} {
    miss "register [$inst getName] has no Liberty view for [$master getName]"
  } elseif {[$cell test_cell] eq "NULL"} {
    incr plain
    if {$plain <= 20} {
      miss "register [$inst getName] ([$master getName]) is not a scan flop"
    }
  } else {
    incr scan
  }
}
if {$plain > 20} {
  miss "[expr {$plain - 20}] more registers are not scan flops"
}
if {$scan == 0} {
  miss "no scan register found"
}
summary $start "$scan scan registers, $plain others"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set start $misses
set core_chains  [setting CORE_SCAN_CHAINS]
set cfg_gate     [setting CFG_CLOCK_GATE]
set first_stages [setting SYNC_FIRST_STAGES]

proc is_clock_gate {master} {
  foreach pattern $::clock_gates {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $master]}]
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The source of a scan connection, through buffers only: a register's Q, an
# input port, or a description of what else drives it.
proc scan_source {net} {
  if {$net eq "NULL"} {
    return "no net"
  }
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    if {[is_register $inst] && [[$driver getMTerm] getName] eq "Q"} {
      return [list register $inst]
    }
    if {![is_buffer $inst]} {
      return "cell [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return "an open buffer input"
}

proc clock_domain {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $::cfg_gate} {
      return cfg_clk
    }
    if {[is_clock_gate [$inst getMaster]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc first_stage {inst} {
  foreach pattern $::first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Each register's SCD names its predecessor; the chains are then walked from
# their scan_in ports.
set successors [dict create]
set registers  {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  lappend registers $inst
  set scd [$inst findITerm SCD]
  set sce [$inst findITerm SCE]
  if {$scd eq "NULL" || $sce eq "NULL"} {
    miss "register [$inst getName] has no scan pins"
    continue
  }
  set enable [scan_source [$sce getNet]]
  if {$enable ne [list port scan_en]} {
    miss "SCE of [$inst getName] comes from $enable, not scan_en"
  }
  set source [scan_source [$scd getNet]]
  switch [lindex $source 0] {
    port     { dict lappend successors [lindex $source 1] $inst }
    register { dict lappend successors [lindex $source 1] $inst }
    default  { miss "SCD of [$inst getName] comes from $source" }
  }
}

set chains [expr {$core_chains + 2}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr ports
  }
}
if {$ports != $chains} {
  miss "$ports scan_in ports for $chains chains"
}

set on_chain [dict create]
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  if {$index < $core_chains} {
    set expected core_clk
  } elseif {$index == $core_chains} {
    set expected cfg_clk
  } else {
    set expected acq_clk
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL" || [$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
    miss "chain $index has no scan_in or scan_out port"
    continue
  }
  set tail [scan_source [$out getNet]]
  if {[lindex $tail 0] ne "register"} {
    miss "scan_out\[$index\] comes from $tail, not a register"
    continue
  }
  set tail [lindex $tail 1]
  set node "scan_in\[$index\]"
  set count 0
  set last ""
  set domains {}
  while {[dict exists $successors $node]} {
    set next [dict get $successors $node]
    if {[llength $next] > 1} {
      miss "chain $index forks after $node into [llength $next] registers"
    }
    set node [lindex $next 0]
    if {[dict exists $on_chain $node]} {
      miss "register [$node getName] is on chain $index and chain [dict get $on_chain $node]"
      break
    }
    dict set on_chain $node $index
    set domain [clock_domain [[$node findITerm CLK] getNet]]
    if {[lsearch -exact $domains $domain] < 0} {
      lappend domains $domain
    }
    set last $node
    incr count
  }
  if {$count == 0} {
    miss "chain $index holds no register"
    continue
  }
  if {$last ne $tail} {
    miss "chain $index from scan_in\[$index\] ends at [$last getName], but scan_out\[$index\] comes from [$tail getName]"
  }
  if {$domains ne [list $expected]} {
    miss "chain $index holds registers of [join $domains {, }], not $expected alone"
  }
  foreach end [lsort -unique [list $last $tail]] {
    if {[first_stage $end]} {
      miss "chain $index ends on the synchronizer first stage [$end getName]"
    }
  }
  lappend lengths "$index $expected $count"
}

set off 0
foreach inst $registers {
  if {![dict exists $on_chain $inst]} {
    incr off
    if {$off <= 20} {
      miss "register [$inst getName] is on no chain"
    }
  }
}
if {$off > 20} {
  miss "[expr {$off - 20}] more registers are on no chain"
}
foreach line $lengths {
  lassign $line index domain count
  puts [format "note  chain %d on %s: %d registers" $index $domain $count]
}
summary $start "[llength $lengths] scan chains of one clock domain each hold [dict size $on_chain] of [llength $registers] registers"

# ------------------------------------------------------------------------------
# Macro pin registers
# ------------------------------------------------------------------------------

# Registers that drive macro inputs take their reset synchronously or have
# none, so that no reset changes a macro input inside its setup window.
set start $misses
set reset_ports [setting RESET_PORTS]

# Sources of a set of nets through combinational cells: registers, ports,
# macros, ties and anything else that ends the walk
proc fanin {nets} {
  set sources [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      dict set sources [list open input] 1
      continue
    }
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      dict set sources [list undriven [$net getName]] 1
      continue
    }
    if {[string match *dbBTerm* $driver]} {
      dict set sources [list port [$driver getName]] 1
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $inst]} {
      dict set sources [list register $inst] 1
    } elseif {[$master isBlock]} {
      dict set sources [list macro [$inst getName]] 1
    } elseif {[$master isSequential]} {
      dict set sources [list cell "[$inst getName] ([$master getName])"] 1
    } else {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] == 0} {
        dict set sources [list tie [[$driver getMTerm] getName]] 1
      }
      foreach iterm $inputs {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [dict keys $sources]
}

proc tied_high {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && ![string match *dbBTerm* $driver] \
              && [[$driver getMTerm] getName] eq "HI" \
              && [llength [signal_inputs [$driver getInst]]] == 0}]
}

# Asynchronous when RESET_B or SET_B is not tied inactive, synchronous when
# a reset port reaches the data inputs
proc reset_kind {inst} {
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || ![tied_high [$iterm getNet]])} {
      return [list asynchronous $name]
    }
  }
  set data {}
  foreach iterm [signal_inputs $inst] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK SCD SCE RESET_B SET_B}} {
      lappend data [$iterm getNet]
    }
  }
  foreach source [fanin $data] {
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $::reset_ports} {
      return [list synchronous [lindex $source 1]]
    }
  }
  return none
}

set macro_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_insts [$inst getName] $inst
  }
}
if {[dict size $macro_insts] == 0} {
  miss "no macro found for the pin register listing"
}

set kinds  [dict create]
set drives [dict create]
set table  {}
foreach name [lsort [dict keys $macro_insts]] {
  set inst [dict get $macro_insts $name]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    regsub {\[\d+\]$} [$mterm getName] {} group
    dict lappend groups $group [$iterm getNet]
  }
  if {[dict size $groups] == 0} {
    miss "macro [$inst getName] has no input pins"
  }
  foreach group [lsort [dict keys $groups]] {
    set count [dict create none 0 synchronous 0 asynchronous 0]
    set others {}
    foreach source [fanin [dict get $groups $group]] {
      lassign $source type object
      if {$type ne "register"} {
        lappend others "$type $object"
        if {$type ni {port tie}} {
          miss "pin group $group of [$inst getName] is driven from $type $object"
        }
        continue
      }
      if {![dict exists $kinds $object]} {
        dict set kinds $object [reset_kind $object]
      }
      dict incr count [lindex [dict get $kinds $object] 0]
      dict lappend drives $object "[$inst getName] $group"
    }
    set registers [expr {[dict get $count none] + [dict get $count synchronous] + [dict get $count asynchronous]}]
    if {$registers == 0 && [lsearch -glob $others port*] < 0 && [lsearch -glob $others tie*] < 0} {
      miss "pin group $group of [$inst getName] has no source"
    }
    lappend table [list [$inst getName] $group $registers {*}[dict values $count] [lsort -unique $others]]
  }
}

puts [format "note  %-22s %-7s %9s %6s %6s %6s  %s" macro pins registers none sync async "other sources"]
foreach row $table {
  lassign $row macro group registers none sync async others
  if {[llength $others] == 0} {
    set others -
  }
  puts [format "note  %-22s %-7s %9d %6d %6d %6d  %s" $macro $group $registers $none $sync $async [join $others {, }]]
}

set totals [dict create none 0 synchronous 0 asynchronous 0]
dict for {register kind} $kinds {
  dict incr totals [lindex $kind 0]
  if {[lindex $kind 0] eq "asynchronous"} {
    set pin [$register findITerm [lindex $kind 1]]
    set net [$pin getNet]
    miss [format "register %s (%s) drives %s and is reset asynchronously on %s from net %s" \
      [$register getName] [[$register getMaster] getName] [join [dict get $drives $register] {, }] \
      [lindex $kind 1] [expr {$net eq "NULL" ? "(open)" : [$net getName]}]]
  }
}
if {[dict size $kinds] == 0} {
  miss "no register drives a macro input"
}
summary $start [format "%d registers drive macro inputs: %d without reset, %d with a synchronous reset, %d asynchronous" \
  [dict size $kinds] [dict get $totals none] [dict get $totals synchronous] [dict get $totals asynchronous]]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# The specification's layers are those of the sign-off limits.
set start $misses
set limits [open signoff/nakusp_tfm.limits.toml]
set text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $text -> routing_limit] ||
    ![regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $text -> supply_limit]} {
  miss "routing layers are not found in the sign-off limits"
  set routing_limit ""
  set supply_limit ""
}
if {[setting MAX_ROUTING_LAYER] ne $routing_limit} {
  miss "maximum signal layer is [setting MAX_ROUTING_LAYER], not $routing_limit"
}
if {[setting SUPPLY_LAYER] ne $supply_limit} {
  miss "supply layer is [setting SUPPLY_LAYER], not $supply_limit"
}
set stored [$block getMaxRoutingLayer]
set limit_layer [$tech findLayer $routing_limit]
if {$limit_layer eq "NULL" || $stored != [$limit_layer getRoutingLevel]} {
  miss "the database's maximum routing level is $stored, not that of $routing_limit"
}

set supply_layer [$tech findLayer $supply_limit]
set trunk [setting TRUNK_WIDTH]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set highest 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set highest [expr {max($highest, [[$sbox getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$supply_layer eq "NULL" || $highest != [$supply_layer getRoutingLevel]} {
    miss "supply net [$net getName] reaches routing level $highest, not $supply_limit"
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    miss "supply net [$net getName] has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $supply_layer} {
        miss "supply pin [$net getName] is on [[$box getTechLayer] getName]"
      }
      if {[microns [$box yMin]] < $core_top - 3 * $trunk} {
        miss "supply pin [$net getName] is not a trunk along the top edge"
      }
    }
  }
}
summary $start "signal layers up to $routing_limit, supply on $supply_limit"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
