# ==============================================================================
# route_antennas.tcl
# Antenna round on the last repair round's database, in a session of its own
# ==============================================================================

# In R07 the fast-corner round's own antenna round, in the session of its
# whole-block route, went 5,989, 1,674, 1,490, 421, 177, 102, 77, 77, 16 and
# 11 in its ten passes, so that round kept its database from before the
# diodes, with 146 antenna nets. The same round on that database in a
# session of its own (a trial at 6 threads) went 3,329, 669, 460, 49 and 0
# in five passes and left 4 antenna nets. This stage runs it so, with the
# same bound and the same fallback (route_clean.tcl), on the fast round's
# database, or on the touch-up's (route_touchup.tcl) with ANTENNA_INPUT =
# route_touchup. In R10 the touch-up ran last and did its own antenna round
# in the session of its incremental route: its passes went 34, 34 and 11 at
# the bound of 10, so it kept its database from before the diodes, with 45
# antenna nets.
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
open_stage $::env(ANTENNA_INPUT)
set ::clock_tree_built 1
read_constraints

# The round's fallback restores the router report of the database it
# starts from: that of the last repair round.
set drc_report $::env(BUILD_DIR)/reports/route_antennas_drc.rpt
file copy -force $::env(BUILD_DIR)/reports/$::env(ANTENNA_INPUT)_drc.rpt $drc_report
set kept ""
antenna_round $::env(BUILD_DIR)/reports/route_antennas.rpt $drc_report \
  [stage_path route_antennas].before_antennas kept
if {$kept ne ""} {
  file rename -force $kept [stage_path route_antennas]
  exit
}
if {![design_is_routed]} {
  error "nets left unrouted"
}
save_stage route_antennas
