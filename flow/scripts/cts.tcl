# ==============================================================================
# cts.tcl
# Clock trees, SRAM clock taps and timing repair
# ==============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage detail_place
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAM clock pins on a macro tree of their own,
# clocked well before the registers. They are taken off the clock net here
# and given taps on the register tree once it is built.
set sram_clocks {}
foreach macro [macros] {
  foreach pin {clk0 clk1} {
    set iterm [$macro findITerm $pin]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The forwarded clock on s_axil_aclk shares the net of cfg_clk, which stops
# the tree builder (CTS-0114). It returns with the constraints below.
delete_generated_clock [get_clocks s_axil_aclk]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Spots for clock cells keep clear of the macros and inside the core L.
set halo [expr {$::env(MACRO_HALO) + $::env(PORT_GAP) + 2.0}]
set macro_boxes {}
foreach macro [macros] {
  lassign [box_microns [$macro getBBox]] x1 y1 x2 y2
  lappend macro_boxes [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}

# Nearest point in the core L and clear of the macros
proc free_spot {x y} {
  set shape [outline]
  dict with shape {}
  set x [expr {min(max($x, $core_left + 5.0), $core_right - 5.0)}]
  set y [expr {min(max($y, $core_bottom + 5.0), $core_top - 5.0)}]
  if {$x > $core_notch_x - 5.0 && $y < $core_notch_y + 5.0} {
    if {$x - $core_notch_x + 5.0 < $core_notch_y + 5.0 - $y} {
      set x [expr {$core_notch_x - 5.0}]
    } else {
      set y [expr {$core_notch_y + 5.0}]
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    foreach box $::macro_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
        set moves [list [list [expr {$x - $bx1}] $bx1 $y] [list [expr {$bx2 - $x}] $bx2 $y] \
                        [list [expr {$y - $by1}] $x $by1] [list [expr {$by2 - $y}] $x $by2]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      }
    }
  }
  return [list $x $y]
}

# The placer leaves a clock gate beside its enable logic. In R06 the gate of
# the coherence terms (1,088 registers) stood at (1247, 2007) um, 700 um from
# the centre of its registers and at the edge of their box, and so did the
# refetch decision's (448 registers). Their branches ran that far before
# their first split, and the registers at the scan chain ends among them
# were clocked up to 0.9 ns after the mean of core_clk's port registers.
# A gate with at least CTS_GATE_MOVE_SINKS registers moves to the centre
# of their box; the repair after the tree buffers its enable. In trial C04,
# at global route, setup went from -0.40 to +0.06 ns, hold at ss from -0.49
# to -0.09 ns and slew misses from 1,256 to 898 pins against R06.
set gates_moved 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [box_microns [[$iterm getInst] getBBox]] x1 y1 x2 y2
    lappend xs [expr {($x1 + $x2) / 2.0}]
    lappend ys [expr {($y1 + $y2) / 2.0}]
  }
  if {[llength $xs] < $::env(CTS_GATE_MOVE_SINKS)} {
    continue
  }
  lassign [free_spot [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
                     [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]] x y
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  puts [format "Clock gate %s: %d registers, moved from (%.0f, %.0f) to (%.0f, %.0f) um" [$inst getName] \
    [llength $xs] $x1 $y1 $x $y]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
puts "Clock gates moved: $gates_moved"

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# Each clock pin on the top edge feeds a chain of buffers that runs along
# the top edge, down a column clear of every macro, and across to the centre
# of its sinks: for core_clk the elbow cluster, for acq_clk the FIFO's write
# side at the notch corner. Left to the tree builder, the 2 mm wire from the
# pin was driven by the port alone, with a 2.3 ns slew and 2.8 ns before the
# first buffer. A straight leg over the upper sign banks was routed around
# them, and one 450 um segment then carried 0.38 pF.
proc crosses {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2} {
      return 1
    }
  }
  return 0
}

proc build_trunk {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] bx1 by1 bx2 by2
  set pin_x [expr {($bx1 + $bx2) / 2.0}]
  set shape [outline]
  set top_y [expr {[dict get $shape core_top] - 5.0}]

  set sinks [$net getITerms]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [box_microns [[$iterm getInst] getBBox]] x1 y1 x2 y2
    set sum_x [expr {$sum_x + ($x1 + $x2) / 2.0}]
    set sum_y [expr {$sum_y + ($y1 + $y2) / 2.0}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]

  # The shortest column whose legs clear every macro and its halo
  set halo [expr {$::env(MACRO_HALO) + $::env(PORT_GAP)}]
  set boxes {}
  foreach macro [macros] {
    lassign [box_microns [$macro getBBox]] x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  }
  set column ""
  set best 1e9
  for {set x [dict get $shape core_left]} {$x < [dict get $shape core_right]} {set x [expr {$x + 5.0}]} {
    set cost [expr {abs($x - $pin_x) + abs($x - $centre_x)}]
    if {$cost < $best && ![crosses $x $top_y $x $centre_y $boxes] &&
        ![crosses $x $centre_y $centre_x $centre_y $boxes]} {
      set column $x
      set best $cost
    }
  }
  if {$column eq ""} {
    error "no column for the $port_name trunk clears the macros"
  }

  set corners [list [list $pin_x $top_y] [list $column $top_y] [list $column $centre_y] \
                    [list $centre_x $centre_y]]
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count  [expr {max(1, int(ceil($length / $::env(CTS_TRUNK_STEP))))}]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]

  # The first buffer sits at the pin, so that the port drives no wire.
  set feed $net
  for {set k 0} {$k <= $count} {incr k} {
    set distance [expr {$length * $k / $count}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from fx fy
      lassign $to tx ty
      set leg [expr {abs($tx - $fx) + abs($ty - $fy)}]
      if {$distance <= $leg + 1e-6} {
        set fraction [expr {$leg > 0 ? $distance / $leg : 0.0}]
        set x [expr {$fx + ($tx - $fx) * $fraction}]
        set y [expr {$fy + ($ty - $fy) * $fraction}]
        break
      }
      set distance [expr {$distance - $leg}]
    }
    set buffer [odb::dbInst_create $block $master clktrunk_${port_name}_$k]
    set output [odb::dbNet_create $block clknet_trunk_${port_name}_$k]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $feed
  }
  puts [format "Trunk %-8s %d buffers from (%.0f, %.0f) down x = %.0f to (%.0f, %.0f) for %d sinks" \
    $port_name [expr {$count + 1}] $pin_x $top_y $column $centre_x $centre_y [llength $sinks]]
  return [$feed getName]
}

set trunk_ends [list [build_trunk core_clk] [build_trunk acq_clk]]

# Every gated branch gets a tree of its own below its gate, built first, so
# that the gate can join the tree above it as many levels up as its own
# branch is deep.
set tree_roots {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tree_roots [[$gated getNet] getName]
  }
}
lappend tree_roots {*}$trunk_ends

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The tree is built by recursive bisection. A root's sinks are split in
# halves along the longer side of their box until each group holds about
# CTS_LEAF_SIZE, so every leaf lies at the same depth below its root. A
# buffer drives each leaf group from the centre of its sinks. Levels above
# get buffers where the load demands, the same levels on every branch, so
# that branch delays match by structure.
proc split_sinks {sinks depth} {
  set id [incr ::tree_node]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  dict set ::tree_span $depth [linsert [expr {[dict exists $::tree_span $depth] ? [dict get $::tree_span $depth] : {}}] end [expr {$width + $height}]]
  if {$depth == 0} {
    set ::tree_sinks($id) $sinks
    set ::tree_children($id) {}
    set ::tree_location($id) [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
                                   [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]]
  } else {
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set first  [split_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]]
    set second [split_sinks [lrange $sorted $half end] [expr {$depth - 1}]]
    set ::tree_children($id) [list $first $second]
    lassign $::tree_location($first) x1 y1
    lassign $::tree_location($second) x2 y2
    set ::tree_location($id) [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  }
  set ::tree_height($id) $depth
  return $id
}

proc place_buffer {master name feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block clknet_[string range $name 3 end]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $output
  lassign [free_spot $x $y] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  incr ::tree_buffers
  return $output
}

# Wire and pin load in pF of a leaf net
proc leaf_load {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {1.3 * $span * $::env(CTS_WIRE_CAP) + [llength $sinks] * 0.002}]
}

# A leaf group whose net would be too slow for the clock-pin slew limit is
# halved again, and a heavy one gets the larger buffer.
proc place_leaf {sinks feeds name} {
  set feed [lindex $feeds 0]
  set load [leaf_load $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$load > $::env(CTS_LEAF_SPLIT) && [llength $sinks] > 1} {
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    place_leaf [lrange $sorted 0 [expr {$half - 1}]] $feeds ${name}_a
    place_leaf [lrange $sorted $half end] $feeds ${name}_b
    return
  }
  set master [expr {$load > $::env(CTS_LEAF_LOAD) ? $::env(CTS_ROOT_BUFFER) : $::env(CTS_LEAF_BUFFER)}]
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
  set output [place_buffer $master $name $feed $x $y]
  set feeds [linsert $feeds 0 $output]
  foreach sink $sinks {
    lassign $sink iterm x y lift
    $iterm disconnect
    $iterm connect [lindex $feeds [expr {min($lift, [llength $feeds] - 1)}]]
  }
}

# A node whose net would load its buffer past CTS_NET_LOAD gets one buffer
# for each half.
proc connect_node {id feeds tree buffered} {
  set height $::tree_height($id)
  set name clktree_${tree}_$id
  if {$height == 0} {
    place_leaf $::tree_sinks($id) $feeds $name
    return
  }
  if {[lindex $buffered $height]} {
    set lower [expr {$height - 1}]
    while {![lindex $buffered $lower]} {
      incr lower -1
    }
    if {[net_load $id $lower] > $::env(CTS_NET_LOAD)} {
      foreach child $::tree_children($id) suffix {a b} {
        set output [place_buffer $::env(CTS_ROOT_BUFFER) ${name}_$suffix [lindex $feeds 0] {*}$::tree_location($id)]
        connect_node $child [linsert $feeds 0 $output] $tree $buffered
      }
      return
    }
    set output [place_buffer $::env(CTS_ROOT_BUFFER) $name [lindex $feeds 0] {*}$::tree_location($id)]
    set feeds [linsert $feeds 0 $output]
  }
  foreach child $::tree_children($id) {
    connect_node $child $feeds $tree $buffered
  }
}

proc nodes_at {id height} {
  if {$::tree_height($id) == $height} {
    return [list $id]
  }
  set found {}
  foreach child $::tree_children($id) {
    lappend found {*}[nodes_at $child $height]
  }
  return $found
}

# Wire and pin load in pF of a buffer at node id driving the nodes at height last
proc net_load {id last} {
  lassign $::tree_location($id) x y
  if {$::tree_height($id) == $last} {
    return [expr {[llength $::tree_sinks($id)] * 0.002}]
  }
  set load 0.0
  foreach child $::tree_children($id) {
    lassign $::tree_location($child) cx cy
    set load [expr {$load + (abs($cx - $x) + abs($cy - $y)) * $::env(CTS_WIRE_CAP)}]
    if {$::tree_height($child) > $last} {
      set load [expr {$load + [net_load $child $last]}]
    } else {
      set load [expr {$load + 0.005}]
    }
  }
  return $load
}

proc build_tree {net_name tree} {
  set net [[ord::get_db_block] findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
      set lift [expr {[info exists ::gate_lift([$inst getName])] ? $::gate_lift([$inst getName]) : 0}]
      lappend sinks [list $iterm [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $lift]
    }
  }
  set count [llength $sinks]
  set depth [expr {$count > 0 ? max(0, int(round(log(double($count) / $::env(CTS_LEAF_SIZE)) / log(2.0)))) : 0}]
  set ::tree_levels($net_name) 0
  # A clock gate with a small branch still drives one leaf buffer, since it
  # is far weaker than a clkbuf_16. In R03 the registers of such branches,
  # driven by the gate alone, took clock edges of up to 290 ps at tt.
  if {$depth == 0} {
    set gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pattern $::env(CLOCK_GATE_CELLS) {
          if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
            set gate 1
          }
        }
      }
    }
    if {$gate && $count > 0} {
      set ::tree_buffers 0
      set ::tree_levels($net_name) 1
      place_leaf $sinks [list $net] clktree_${tree}_leaf
      puts [format "Tree %3d %-48s %5d sinks, one leaf level, %d buffers" $tree $net_name $count $::tree_buffers]
    } else {
      puts [format "Tree %3d %-48s %5d sinks, driven directly" $tree $net_name $count]
    }
    return
  }
  set ::tree_span [dict create]
  array unset ::tree_sinks
  array unset ::tree_children
  array unset ::tree_location
  array unset ::tree_height
  set root [split_sinks $sinks $depth]

  # Buffered levels, counted from the leaves. A level gets buffers when the
  # nets from the level above would otherwise load a buffer past
  # CTS_NET_LOAD on most branches, with the wire following the bisection.
  set buffered [lrepeat [expr {$depth + 1}] 0]
  lset buffered 0 1
  set last 0
  for {set height 1} {$height <= $depth + 1} {incr height} {
    set top [expr {min($height, $depth)}]
    set loads [lsort -real [lmap id [nodes_at $root $top] {net_load $id $last}]]
    set load [lindex $loads [expr {int(0.8 * ([llength $loads] - 1))}]]
    if {$load > $::env(CTS_NET_LOAD) && $height - 1 > $last} {
      lset buffered [expr {$height - 1}] 1
      set last [expr {$height - 1}]
    }
  }
  # A clock gate drives one buffer beside it, since its output is far
  # weaker than a clkbuf_16. Its whole branch took a 2.3 ns edge at global
  # route when it drove the branch, and 1.9 ns when it drove a buffer at the
  # centre of its registers.
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pattern $::env(CLOCK_GATE_CELLS) {
        if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
          lset buffered $depth 1
          lassign [box_microns [[$iterm getInst] getBBox]] x1 y1 x2 y2
          set ::tree_location($root) [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        }
      }
    }
  }
  set levels [tcl::mathop::+ {*}$buffered]
  set ::tree_buffers 0
  set ::tree_levels($net_name) $levels
  connect_node $root [list $net] $tree $buffered
  puts [format "Tree %3d %-48s %5d sinks, %d levels of %d, %d buffers" $tree $net_name $count \
    $levels [expr {$depth + 1}] $::tree_buffers]
}

set tree_node 0
set tree_index 0
# A gate and its own branch take CTS_GATE_DELAY and CTS_STAGE_DELAY a level
# at ss, so the gate is fed that many stages above the leaves.
foreach net_name $tree_roots {
  if {$net_name in $trunk_ends} {
    foreach inst [$block getInsts] {
      set gated [$inst findITerm GCLK]
      if {$gated ne "NULL" && [$gated getNet] ne "NULL" && [info exists tree_levels([[$gated getNet] getName])]} {
        set delay [expr {$::env(CTS_GATE_DELAY) + $tree_levels([[$gated getNet] getName]) * $::env(CTS_STAGE_DELAY)}]
        set gate_lift([$inst getName]) [expr {int(round($delay / $::env(CTS_STAGE_DELAY)))}]
      }
    }
  }
  build_tree $net_name [incr tree_index]
}

set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::env(TIE_CELL_PADDING) \
  -right $::env(TIE_CELL_PADDING)
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Tree and root-wire buffers alike
proc is_buffer {inst} {
  return [expr {![[$inst getMaster] isSequential] && [$inst findITerm A] ne "NULL" &&
                [$inst findITerm X] ne "NULL" && [$inst findITerm B] eq "NULL"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_root {buffer} {
  while {1} {
    set net [[$buffer findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set buffer [driver $net]
    if {$buffer eq "" || ![is_buffer $buffer]} {
      return ""
    }
  }
}

proc is_leaf {buffer} {
  set net [[$buffer findITerm X] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(CTS_BUFFERS) [[$inst getMaster] getName]] >= 0 && [is_leaf $inst]} {
    dict lappend leaves [tree_root $inst] $inst
  }
}

# Each SRAM clock pin gets a buffer of its own beside the pin, driven from the
# net that feeds the nearest leaf buffer of the same clock. The pin then sits
# at the depth of the leaf's registers, which hold its port registers too.
set away [expr {$::env(MACRO_HALO) + $::env(PORT_GAP)}]
foreach {iterm clock_net} $sram_clocks {
  set macro [$iterm getInst]
  lassign [box_microns [$macro getBBox]] mx1 my1 mx2 my2
  lassign [box_microns [$iterm getBBox]] px1 py1 px2 py2
  set px [expr {($px1 + $px2) / 2.0}]
  set py [expr {($py1 + $py2) / 2.0}]
  set distances [dict create bottom [expr {$py - $my1}] top [expr {$my2 - $py}] \
                             left [expr {$px - $mx1}] right [expr {$mx2 - $px}]]
  switch [lindex [lsort -stride 2 -index 1 -real $distances] 0] {
    bottom { set location [list $px [expr {$my1 - $away}]] }
    top    { set location [list $px [expr {$my2 + $away}]] }
    left   { set location [list [expr {$mx1 - $away}] $py] }
    right  { set location [list [expr {$mx2 + $away}] $py] }
  }

  set nearest ""
  set best 1e9
  foreach leaf [dict get $leaves [$clock_net getName]] {
    lassign [box_microns [$leaf getBBox]] lx1 ly1 lx2 ly2
    set distance [expr {abs(($lx1 + $lx2) / 2.0 - $px) + abs(($ly1 + $ly2) / 2.0 - $py)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of [$clock_net getName] for [$macro getName]/[[$iterm getMTerm] getName]"
  }

  set feed [[$nearest findITerm A] getNet]
  set name [string map {. _ / _} "[$macro getName]_[[$iterm getMTerm] getName]"]
  set tap [odb::dbInst_create $block [$nearest getMaster] clktap_$name]
  set tap_net [odb::dbNet_create $block clknet_tap_$name]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $feed
  [$tap findITerm X] connect $tap_net
  $iterm connect $tap_net
  $tap setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $tap setPlacementStatus PLACED
  puts [format "SRAM tap %-28s from %-32s %7.1f um" "[$macro getName]/[[$iterm getMTerm] getName]" \
    [$nearest getName] $best]
}

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::env(TIE_CELL_PADDING) \
  -right $::env(TIE_CELL_PADDING)
detailed_placement

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max

# Latest arrival of a rising clock edge at the slow corner, in ns
proc arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      set time [expr {[sta::time_sta_ui [$path arrival]] - [[sta::find_clock $clock] time rise]}]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
  }
  $paths finish
  return $latest
}

proc is_clock_gate {master} {
  foreach pattern $::env(CLOCK_GATE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc input_pin {inst} {
  set pin [$inst findITerm A]
  return [expr {$pin eq "NULL" ? [$inst findITerm CLK] : $pin}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The clock gate above a net, through buffers only, or else its driver
proc branch_head {net} {
  set leaf [driver $net]
  set inst $leaf
  while {$inst ne "" && [is_buffer $inst]} {
    set inst [driver [[$inst findITerm A] getNet]]
  }
  if {$inst ne "" && [is_clock_gate [$inst getMaster]]} {
    return $inst
  }
  return $leaf
}

# Registers by their leaf buffer or clock gate, and by clock
proc leaf_drivers {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [is_clock_gate $master]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set leaf [branch_head [$clock_pin getNet]]
    set pin [sta::find_pin [$inst getName]/CLK]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set time [arrival $pin]
    if {$leaf eq "" || [llength $clocks] != 1 || $time eq ""} {
      continue
    }
    set key [list [lindex $clocks 0] [$leaf getName]]
    if {[dict exists $groups {*}$key]} {
      dict set groups {*}$key [linsert [dict get $groups {*}$key] end $time]
    } else {
      dict set groups {*}$key [list $time]
    }
  }
  return $groups
}

proc report_spread {title groups} {
  dict for {clock leaves} $groups {
    set times {}
    dict for {leaf values} $leaves {
      lappend times {*}$values
    }
    puts [format "%-16s %-9s %5d registers  min %6.3f  mean %6.3f  max %6.3f ns" $title $clock \
      [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
}

# A late gate moves up its own branch, within reach, to the tree buffer
# whose input arrives that much earlier, with one gate a buffer in each
# pass. Delay buffers are never taken, and a gate moved to another branch
# loaded that branch's upper nets so much that its registers came 2 ns late. From the second pass on, an early leaf gets delay
# buffers in front of it. A leaf below one that moved in the same pass waits
# for the next. The target is a quantile of the arrivals of every register
# of the clock (of the free branches alone without CTS_BALANCE_ALL), and
# cfg_clk takes that of core_clk. Leaf buffers moved as
# well loaded the upper nets so much that the latest register went from
# 8.1 to 8.3 ns, so by default only the gates move.
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set inserted 0
for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
  set groups [leaf_drivers]
  report_spread "pass $pass" $groups

  set moved {}
  set used {}
  set raised 0
  set delayed 0
  set targets [dict create]
  dict for {clock leaves} $groups {
    set times {}
    dict for {leaf values} $leaves {
      if {$::env(CTS_BALANCE_ALL) || ![is_clock_gate [[$block findInst $leaf] getMaster]]} {
        lappend times {*}$values
      }
    }
    if {[llength $times] > 0 && ($clock ne "cfg_clk" || !$::env(CTS_BALANCE_ALL))} {
      set times [lsort -real $times]
      dict set targets $clock [lindex $times [expr {int($::env(CTS_BALANCE_QUANTILE) * ([llength $times] - 1))}]]
    }
  }
  dict for {clock leaves} $groups {
    set target [dict get $targets [expr {[dict exists $targets $clock] ? $clock : "core_clk"}]]
    dict for {name values} $leaves {
      set leaf [$block findInst $name]
      set error [expr {[mean $values] - $target}]
      if {abs($error) < $::env(CTS_BALANCE_TOLERANCE)} {
        continue
      }
      set input [input_pin $leaf]
      set ancestor [driver [$input getNet]]
      set blocked 0
      while {$ancestor ne "" && [is_buffer $ancestor]} {
        if {[$ancestor getName] in $moved} {
          set blocked 1
        }
        set ancestor [driver [[$ancestor findITerm A] getNet]]
      }
      if {$blocked} {
        continue
      }
      set input_time [arrival [sta::find_pin $name/[[$input getMTerm] getName]]]
      if {$error > 0 && !$::env(CTS_RAISE_BUFFERS) && ![is_clock_gate [$leaf getMaster]]} {
        continue
      }
      if {$error > 0} {
        set wanted [expr {$input_time - $error}]
        set best ""
        set best_error $error
        set buffer [driver [$input getNet]]
        lassign [box_microns [$leaf getBBox]] lx1 ly1 lx2 ly2
        while {$buffer ne "" && [is_buffer $buffer]} {
          set master [[$buffer getMaster] getName]
          if {$master ne $::env(CTS_DELAY_BUFFER) && [$buffer getName] ni $used} {
            set miss [expr {abs([arrival [sta::find_pin [$buffer getName]/A]] - $wanted)}]
            lassign [box_microns [$buffer getBBox]] ux uy
            set reach [expr {abs($ux - $lx1) + abs($uy - $ly1)}]
            if {$miss < $best_error && $reach <= $::env(CTS_RAISE_REACH)} {
              set best $buffer
              set best_error $miss
            }
          }
          set buffer [driver [[$buffer findITerm A] getNet]]
        }
        if {$best ne ""} {
          $input disconnect
          $input connect [[$best findITerm A] getNet]
          lappend used [$best getName]
          lappend moved $name
          incr raised
        }
      } elseif {$pass > 1} {
        set count [expr {min($::env(CTS_DELAY_LIMIT), int(round(-$error / $::env(CTS_DELAY_STEP))))}]
        lassign [$leaf getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
          set feed [$input getNet]
          set buffer [odb::dbInst_create $block $delay_master clkdelay_$inserted]
          set output [odb::dbNet_create $block clknet_delay_$inserted]
          $output setSigType CLOCK
          [$buffer findITerm A] connect $feed
          [$buffer findITerm X] connect $output
          $input disconnect
          $input connect $output
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          incr inserted
        }
        if {$count > 0} {
          lappend moved $name
          incr delayed
        }
      }
    }
  }
  puts "Balance pass $pass: $raised leaves moved up, $delayed delayed"
  detailed_placement
  estimate_parasitics -placement
}
report_spread "balanced" [leaf_drivers]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers on port
# paths, and each of those registers must lie within 0.5 ns of it (core_clk).
# The early ones of a leaf net get a delay buffer of their own. In R03 the
# earliest came 0.57 ns before the mean at this stage. The test inputs and
# the resets carry no port budget and are left out.
proc port_register_pins {} {
  set pins [dict create]
  foreach port [get_ports *] {
    if {[get_name $port] in $::env(CTS_PORT_SKIP)} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -group_path_count 5000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -group_path_count 5000 -endpoint_path_count 1]
      set side startpoint
    }
    foreach path $paths {
      set clock [get_property $path ${side}_clock]
      if {$clock eq "" || $clock eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path $side]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict set pins [get_name $clock] [$inst getName] $clock_pin
      }
    }
  }
  return $pins
}

set port_delays 0
dict for {clock registers} [port_register_pins] {
  set times [dict create]
  dict for {name clock_pin} $registers {
    dict set times $name [arrival [sta::find_pin $name/CLK]]
  }
  set average [mean [dict values $times]]
  # Sign-off allows 3% of the period or 0.5 ns, whichever is more, and the
  # window of 0.5 ns grows with it. Raising 136 acq_clk registers against
  # the window of core_clk loaded their upper nets for nothing.
  set period [get_property [get_clocks $clock] period]
  set window [expr {$::env(CTS_PORT_WINDOW) * max(0.5, 0.03 * $period) / 0.5}]
  set early [dict create]
  set raised 0
  dict for {name time} $times {
    if {$time < $average - $window} {
      dict lappend early [[dict get $registers $name] getNet] $name
    } elseif {$time > $average + $window} {
      # A late one moves to the input of its leaf buffer, one stage earlier.
      # In R03 one came 0.93 ns after the mean at sign-off.
      # In R05 one was raised onto a trunk net of 17 buffer inputs and two
      # diodes over about 470 x 720 um, and its clock pin's slew came to
      # 373 ps at tt, so a register goes up only onto a net of at most
      # CTS_RAISE_FANOUT pins.
      set clock_pin [dict get $registers $name]
      set leaf [driver [$clock_pin getNet]]
      if {$leaf ne "" && [is_buffer $leaf] &&
          [llength [[[$leaf findITerm A] getNet] getITerms]] <= $::env(CTS_RAISE_FANOUT) + 1} {
        $clock_pin disconnect
        $clock_pin connect [[$leaf findITerm A] getNet]
        incr raised
      }
    }
  }
  puts "Port registers $clock moved up one stage: $raised"
  puts [format "Port registers %-9s %4d  mean %6.3f ns, %d early" $clock [dict size $times] $average \
    [llength [concat {*}[dict values $early]]]]
  dict for {feed names} $early {
    set buffer [odb::dbInst_create $block $delay_master clkdelay_$inserted]
    set output [odb::dbNet_create $block clknet_delay_$inserted]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
    foreach name $names {
      set clock_pin [dict get $registers $name]
      $clock_pin disconnect
      $clock_pin connect $output
    }
    $buffer setLocation {*}[[$block findInst [lindex $names 0]] getLocation]
    $buffer setPlacementStatus PLACED
    incr inserted
    incr port_delays
  }
}
puts "Port register delay buffers: $port_delays"
global_connect

detailed_placement
read_constraints
estimate_parasitics -placement

puts "== Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# Hold is repaired in a stage of its own with the fast corner alone.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)

# ------------------------------------------------------------------------------
# Legalization and its slews
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "== After repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

save_stage cts
