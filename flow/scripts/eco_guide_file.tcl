# ==============================================================================
# eco_guide_file.tcl
# Guides of chosen nets from a guide file
# ==============================================================================

# Guides of the named nets from a guide file, in place of their own: a net's
# name, then "(", a line "x1 y1 x2 y2 layer" for each box, and ")". Other
# nets in the file are passed over. Returns the number of boxes.
proc read_net_guides {path names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set file [open $path]
  set net ""
  set boxes 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} {
      continue
    }
    if {$line eq ")"} {
      set net ""
      continue
    }
    if {$net eq ""} {
      if {![dict exists $wanted $line]} {
        set net "skip"
        continue
      }
      set net [$block findNet $line]
      if {$net eq "NULL"} {
        error "guide file names no net of the database: $line"
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      continue
    }
    if {$net eq "skip"} {
      continue
    }
    lassign $line x1 y1 x2 y2 layer_name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![string is integer -strict $x1] || ![string is integer -strict $y2]} {
      error "guide line not understood: $line"
    }
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    incr boxes
  }
  close $file
  return $boxes
}
