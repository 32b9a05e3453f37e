# ==============================================================================
# eco_leaves.tcl
# Loads of the clock leaves offered to the ECO's new flops, at the typical
# corner on the start database's extracted wires
# ==============================================================================

# A session of its own: the clocks check holds clock-pin slew at the typical
# corner, which the layout stages do not load.
set_thread_count $::env(THREADS)
define_corners typical
read_liberty -corner typical $::env(ECO_TYPICAL_LIB)
read_liberty -corner typical $::env(MACRO_LIB)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(ECO_LEAVES_SPEF)

set block [ord::get_db_block]

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc slew_of {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] slew_max]
}

# One line per leaf that the candidates file names: the driver's cell, its
# output and clock input pins, the slew at that input, the net's load (pins
# and extracted wire) and the worst slew at a register clock pin on it.
set names [dict create]
set file [open $::env(ECO_LEAVES_CANDIDATES)]
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "#" && [llength $line] >= 3} {
    dict set names [lindex $line 2] 1
  }
}
close $file

set out [open $::env(ECO_LEAVES_LOADS) w]
puts $out "# leaf driver_cell output input input_slew_ns load_pf worst_clock_pin_slew_ns"
foreach name [lsort [dict keys $names]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no leaf net $name in the start database"
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      set worst [expr {max($worst, [slew_of [$iterm getInst] CLK])}]
    }
  }
  if {$driver eq ""} {
    error "leaf net $name has no driver"
  }
  set inst [$driver getInst]
  # The clock enters a buffer at its only input and a clock gate at CLK
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        ([is_buffer $inst] || [[$iterm getMTerm] getName] eq "CLK")} {
      set input [[$iterm getMTerm] getName]
    }
  }
  if {$input eq ""} {
    error "no clock input found on [$inst getName], the driver of $name"
  }
  set sta_net [sta::find_net $name]
  # The session's units are SI here: farads
  set load [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e12}]
  puts $out [format "%s %s %s %s %.6f %.6f %.6f" $name [[$inst getMaster] getName] \
    [[$driver getMTerm] getName] $input [slew_of $inst $input] $load $worst]
}
close $out
