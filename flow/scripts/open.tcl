# ==============================================================================
# open.tcl
# Session setup shared by the layout stages
# ==============================================================================

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The SRAM has a typical view only, read into every corner. A stage that
# repairs hold sets session_corners to the fast corner alone, because with
# both loaded cfg_clk takes the slow latency up to its divider at the fast
# corner too and shows hold misses that do not exist.
if {![info exists session_corners]} {
  set session_corners {slow fast}
}
define_corners {*}$session_corners
foreach corner $session_corners {
  read_liberty -corner $corner [expr {$corner eq "slow" ? $::env(SLOW_LIB) : $::env(FAST_LIB)}]
  read_liberty -corner $corner $::env(MACRO_LIB)
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

proc stage_path {stage} {
  return [file join $::env(BUILD_DIR) $stage.odb]
}

proc open_stage {stage} {
  read_db [stage_path $stage]
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  write_db [stage_path $stage].part
  file rename -force [stage_path $stage].part [stage_path $stage]
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_SCRIPT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is an L: its bounding box less the quarter above x = W/2 and below
# y = H/2. The core is the same L inset by the margin.
proc outline {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set margin_x [ord::dbu_to_microns [$core xMin]]
  set margin_y [ord::dbu_to_microns [$core yMin]]
  return [dict create \
    width     $width \
    height    $height \
    margin_x  $margin_x \
    margin_y  $margin_y \
    notch_x   [expr {$width / 2.0}] \
    notch_y   [expr {$height / 2.0}] \
    core_left   $margin_x \
    core_right  [expr {$width - $margin_x}] \
    core_bottom $margin_y \
    core_top    [expr {$height - $margin_y}] \
    core_notch_x [expr {$width / 2.0 - $margin_x}] \
    core_notch_y [expr {$height / 2.0 + $margin_y}]]
}

# Rectangles of the bounding box that lie outside the core L
proc outside_core {} {
  set shape [outline]
  dict with shape {}
  return [list \
    [list 0 0 $core_left $height] \
    [list $core_right 0 $width $height] \
    [list 0 0 $width $core_bottom] \
    [list 0 $core_top $width $height] \
    [list $core_notch_x 0 $width $core_notch_y]]
}

proc core_area {} {
  set shape [outline]
  dict with shape {}
  set box_area   [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set notch_area [expr {($core_right - $core_notch_x) * ($core_notch_y - $core_bottom)}]
  return [expr {$box_area - $notch_area}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each wrapper holds one macro, found by master type and the wrapper's name.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
