# ==============================================================================
# route_hold.tcl
# Hold repair on the routed database
# ==============================================================================

set repair_corner fast
# The touch-up's database (HOLD_INPUT = route_touchup), or the slow-corner
# round's with HOLD_INPUT = route_setup
set repair_input  $::env(HOLD_INPUT)
set repair_output route_hold

# With ROUTE_REPAIR_SCOPE = all, the incremental global route that ends the
# repairs is thrown away at once: every signal wire goes and the block is
# routed again from a fresh global route (route_repair.tcl). On the
# touch-up's database (R12) that incremental route of the 982 legalized
# cells' nets stopped with congestion (GRT-0116) before the whole-block
# route began, so here it may end congested; the whole-block global route
# after it still stops on any overflow.
if {$::env(ROUTE_REPAIR_SCOPE) eq "all"} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    return [global_route_stock {*}$args]
  }
}
source [file join [file dirname [info script]] route_repair.tcl]
