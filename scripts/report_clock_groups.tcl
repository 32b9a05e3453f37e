# ==============================================================================
# report_clock_groups.tcl
# Clock insertion delay and skew by sink group
# ==============================================================================

# One corner a session, since a generated clock's latency mixes corners
set session_corners $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] .. flow scripts open.tcl]
open_stage $::env(CLOCK_STAGE)

# Functional mode, on the built tree
set ::env(SDC_FILE) $::env(REPORT_SDC)
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

puts "== Worst slack"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach pattern $::env(CLOCK_GATE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

set sram_pins {}
set port_registers [dict create]
foreach macro [macros] {
  lappend sram_pins [get_pins [$macro getName]/clk0] [get_pins [$macro getName]/clk1]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[is_register [$other getInst]]} {
        dict set port_registers [[$other getInst] getName] 1
      }
    }
  }
}

set refetch {}
foreach cell [get_cells $::env(REFETCH_CELLS)] {
  set inst [sta::sta_to_db_inst $cell]
  if {[is_register $inst]} {
    lappend refetch [clock_pin $inst]
  }
}

set ports {}
dict for {name flag} $port_registers {
  lappend ports [clock_pin [$block findInst $name]]
}

set by_clock [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![is_register $inst]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend by_clock [get_name $clock] $pin
  }
}

# Groups of core_clk pins only
proc on_core_clock {pins} {
  return [lmap pin $pins {
    expr {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}] ? $pin : [continue]}
  }]
}
set refetch [on_core_clock $refetch]
set ports   [on_core_clock $ports]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The latest arrival of the clock's rising edge at a pin, for one corner
proc arrival {pin clock scene} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
      set time [$path arrival]
      set found [expr {$found eq "" ? $time : max($found, $time)}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {[sta::time_sta_ui $found] - [[sta::find_clock $clock] time rise]}]
}

proc report_group {name pins clock reference} {
  if {[llength $pins] == 0} {
    error "clock group $name is empty"
  }
  foreach scene $::session_corners {
    set times [lmap pin $pins {arrival $pin $clock $scene}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set ::means $name $scene $mean
    set offset [expr {$reference eq "" ? 0.0 : $mean - [dict get $::means $reference $scene]}]
    puts [format "%-22s %-9s %-5s %5d %8.3f %8.3f %8.3f %8.3f %+8.3f" \
      $name $clock $scene [llength $pins] $low $mean $high [expr {$high - $low}] $offset]
  }
}

puts "== Clock groups"
puts "Insertion delay in ns at the pin, rising edge, latest path. Offset is the"
puts "group's mean less the mean over all core_clk registers."
puts [format "%-22s %-9s %-5s %5s %8s %8s %8s %8s %8s" \
  Group Clock Corner Pins Min Mean Max Skew Offset]
set ::means [dict create]
report_group "core_clk registers" [dict get $by_clock core_clk] core_clk ""
report_group "SRAM clock pins"    $sram_pins core_clk "core_clk registers"
report_group "refetch loop"       $refetch   core_clk "core_clk registers"
report_group "port registers"     $ports     core_clk "core_clk registers"
report_group "acq_clk registers"  [dict get $by_clock acq_clk] acq_clk ""
report_group "cfg_clk registers"  [dict get $by_clock cfg_clk] cfg_clk ""

puts "== Clock skew"
report_clock_skew -setup
report_clock_skew -hold
