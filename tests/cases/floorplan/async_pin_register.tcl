# ==============================================================================
# async_pin_register.tcl
# Copy with one SRAM address register reset asynchronously
# ==============================================================================

# Reads SOURCE_DB and writes BROKEN_DB, in which the register that drives
# addr0[0] of the delay table takes the core reset on an sdfrtp flop. The
# floorplan check must fail on the copy.

foreach name {SOURCE_DB BROKEN_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given"
  }
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register on the pin
# ------------------------------------------------------------------------------

set macro [$block findInst delay_table.macro]
if {$macro eq "NULL"} {
  error "no delay_table.macro in $::env(SOURCE_DB)"
}
set net [[$macro findITerm {addr0[0]}] getNet]
set register ""
for {set depth 0} {$depth < 16 && $register eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "net [$net getName] has no cell driver"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "addr0\[0\] of the delay table is driven by [$inst getName], not through buffers"
  }
  set net [[lindex $inputs 0] getNet]
}
if {$register eq ""} {
  error "no register found behind addr0\[0\] of the delay table"
}
if {[$register findITerm RESET_B] ne "NULL"} {
  error "[$register getName] already has a reset pin"
}

# ------------------------------------------------------------------------------
# Reset net
# ------------------------------------------------------------------------------

# A live reset net, taken from RESET_B of a register block flop
set reset_net ""
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [string match u_reg_block.* [$inst getName]]} {
    set reset_net [$pin getNet]
    break
  }
}
if {$reset_net eq ""} {
  error "no asynchronously reset register in u_reg_block"
}

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

# swapMaster needs equal pin lists, and sdfrtp has RESET_B beyond those of
# sdfxtp, so the instance is made again under its name. It overlaps its
# neighbours, which the floorplan check does not look at.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_1]
if {$master eq "NULL"} {
  error "no sky130_fd_sc_hd__sdfrtp_1 in the database's libraries"
}
set name     [$register getName]
set location [$register getLocation]
set orient   [$register getOrient]
set status   [$register getPlacementStatus]
set connections {}
foreach iterm [$register getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
}
set old_master [[$register getMaster] getName]
odb::dbInst_destroy $register

set inst [odb::dbInst_create $block $master $name]
$inst setOrient $orient
$inst setLocation {*}$location
$inst setPlacementStatus $status
foreach {pin net} $connections {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "sky130_fd_sc_hd__sdfrtp_1 has no pin $pin"
  }
  $iterm connect $net
}
[$inst findITerm RESET_B] connect $reset_net

write_db $::env(BROKEN_DB)
puts "$name: $old_master replaced by sky130_fd_sc_hd__sdfrtp_1, RESET_B on [$reset_net getName]"
