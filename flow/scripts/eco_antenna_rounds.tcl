# ==============================================================================
# eco_antenna_rounds.tcl
# Antenna rounds of the zone-width ECO, each in a session of its own
# ==============================================================================

# Up to ECO_ANTENNA_ROUNDS rounds of eco_antennas.tcl on routed.odb, which
# starts as a copy of routed_bare.odb. A round that leaves router markers
# is taken again from the same database, without diodes on the nets with
# new diodes that the markers name, up to ECO_ANTENNA_ATTEMPTS times; a
# round that still leaves markers ends the rounds, and routed.odb keeps
# the last clean round's wires.
set folder $::env(BUILD_DIR)
set script [file join [file dirname [info script]] eco_antennas.tcl]
set skip_file $folder/reports/eco_antennas_skip.txt
set outcome_file $folder/reports/eco_antennas_round.txt
file copy -force $folder/routed_bare.odb $folder/routed.odb
file delete -force $skip_file
set skipped {}
set diodes 0

proc read_outcome {} {
  if {![file exists $::outcome_file]} {
    error "the antenna round wrote no outcome"
  }
  set file [open $::outcome_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  file delete $::outcome_file
  set words [lindex $lines 0]
  if {[lindex $words 0] ni {clean done markers}} {
    error "unparsed antenna round outcome: $words"
  }
  return [list $words [lrange $lines 1 end]]
}

set stop 0
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS) && !$stop} {incr round} {
  for {set attempt 1} {1} {incr attempt} {
    exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
    lassign [read_outcome] words named
    file copy -force $folder/reports/eco_antennas.rpt $folder/reports/eco_antennas.rpt.round_$round
    lassign $words kind nets count
    if {$kind eq "clean"} {
      incr diodes $count
      puts "Antenna round $round, attempt $attempt: $nets antenna nets before it, $count diodes, no router marker"
      break
    }
    if {$kind eq "done"} {
      puts "Antenna round $round: $nets antenna nets, none that diodes mend; rounds end"
      set stop 1
      break
    }
    puts "Antenna round $round, attempt $attempt: $count router markers; nets with diodes at them: $named"
    if {[llength $named] == 0 || $attempt >= $::env(ECO_ANTENNA_ATTEMPTS)} {
      puts "Antenna round $round is undone; rounds end"
      set stop 1
      break
    }
    lappend skipped {*}$named
    set file [open $skip_file w]
    puts $file [join $skipped \n]
    close $file
  }
}
puts "Antenna rounds: $diodes diodes; nets left without diodes after router markers: [llength $skipped] $skipped"
