# ==============================================================================
# eco_finish.tcl
# Fill, reports and the final database of the zone-width ECO
# ==============================================================================

# Run by eco.tcl on the routed database that its antenna round keeps.
set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
open_stage routed
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set folder $::env(BUILD_DIR)

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "== After routing"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Cells against the base database, as eco.tcl listed them before the patch
set start_cells [dict create]
set file [open $folder/patch/start_cells.txt]
while {[gets $file line] >= 0} {
  if {[llength $line] != 2} {
    error "unparsed line in start_cells.txt: $line"
  }
  dict set start_cells {*}$line
}
close $file
if {[dict size $start_cells] == 0} {
  error "start_cells.txt lists no cells"
}
set final_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set final_cells [$inst getName] [[$inst getMaster] getName]
  }
}
# Diodes are counted apart, as sign-off's goal leaves them out
set new_count 0
set diodes 0
set resized 0
dict for {name master} $final_cells {
  if {![dict exists $start_cells $name] && $master eq $::env(DIODE_CELL)} {
    incr diodes
  } elseif {![dict exists $start_cells $name]} {
    incr new_count
  } elseif {[dict get $start_cells $name] ne $master} {
    incr resized
  }
}
set gone 0
dict for {name master} $start_cells {
  if {![dict exists $final_cells $name]} {
    incr gone
  }
}
puts "Cells added $new_count, diodes added $diodes, removed $gone, resized $resized (budget $::env(ECO_CELL_BUDGET))"
if {$new_count > $::env(ECO_CELL_BUDGET)} {
  error "the ECO adds $new_count cells, over its budget of $::env(ECO_CELL_BUDGET)"
}

# Antenna nets left, the base's apart from the ECO's: a base net is one
# whose pins the patch left as they were (reports/eco_nets.txt lists the
# others).
set changed [dict create]
set file [open $folder/reports/eco_nets.txt]
while {[gets $file line] >= 0} {
  dict set changed [string trim $line] 1
}
close $file
if {[dict size $changed] == 0} {
  error "eco_nets.txt lists no nets"
}
set report $folder/reports/eco_antennas_final.rpt
set left [check_antennas -report_file $report]
set base_nets {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> name] && ![dict exists $changed $name]} {
    lappend base_nets $name
  }
}
close $file
puts "Antenna nets left: $left, of them base nets: [llength $base_nets] $base_nets"

write_def $folder/final.def
save_stage final
