# ==============================================================================
# report_macro_pins.tcl
# Worst slew on the SRAM address and mask pins
# ==============================================================================

set session_corners {slow}
source [file join [file dirname [info script]] .. flow scripts open.tcl]
open_stage $::env(PINS_STAGE)

set ::env(SDC_FILE) $::env(REPORT_SDC)
set ::clock_tree_built 1
read_constraints
if {![file readable $::env(SPEF_FILE)]} {
  error "no parasitics at $::env(SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)
report_worst_slack -max

# The SRAM has a typical view only, so its input pin capacitance and the
# slews below are estimates at ss.
puts "== SRAM pin slew at ss (ns), limit $::env(SRAM_PIN_SLEW) ns"
puts [format "%-40s %6s %6s %6s" Macro addr0 addr1 wmask0]
set misses 0
foreach macro [lsort [lmap inst [macros] {$inst getName}]] {
  set row [list $macro]
  foreach bus {addr0 addr1 wmask0} {
    set worst 0.0
    foreach pin [get_pins -quiet $macro/${bus}*] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        error "no slew on [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $::env(SRAM_PIN_SLEW)} {
      incr misses
    }
    lappend row [format %.3f $worst]
  }
  puts [format "%-40s %6s %6s %6s" {*}$row]
}
puts "Pin groups over the limit: $misses"
