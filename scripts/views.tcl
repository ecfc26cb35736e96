set views $::env(CNB_VIEWS)
file mkdir $views
read_db $::env(CNB_ODB)
set block [ord::get_db_block]
set record [open $views/layout.txt w]
puts $record "Written by scripts/views.tcl from $::env(CNB_ODB)"
close $record

# ABSTRACT
# M9 holds nothing but the supply pins, and the bloated obstruction on M9 would cover them, so
# the abstract keeps M1 to M8 obstructed and leaves M9 to the pins. The unbloated abstract shows
# every M9 shape of the layout, and one outside the pins stops here.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend pin_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / [$block getDbUnitsPerMicron]}
        }]
      }
    }
  }
}
if {![llength $pin_boxes]} {
  error "The layout has no pin on M9."
}

write_abstract_lef -bloat_factor 0 $views/cnb_shapes.lef
set source [open $views/cnb_shapes.lef]
set layer ""
set shapes 0
while {[gets $source line] >= 0} {
  regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer
  if {$layer ne "M9" || ![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    continue
  }
  incr shapes
  set inside 0
  foreach pin $pin_boxes {
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    if {$x0 >= $pin_x0 - 0.0005 && $y0 >= $pin_y0 - 0.0005 && $x1 <= $pin_x1 + 0.0005 && $y1 <= $pin_y1 + 0.0005} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    error "The layout has an M9 shape outside the supply pins at $x0 $y0 $x1 $y1."
  }
}
close $source
file delete $views/cnb_shapes.lef
if {!$shapes} {
  error "The unbloated abstract shows no M9 shape, not even the supply pins."
}

write_abstract_lef -bloat_occupied_layers $views/cnb_bloated.lef
set source [open $views/cnb_bloated.lef]
set target [open $views/cnb.lef w]
set section ""
while {[gets $source line] >= 0} {
  if {[regexp {^\s+OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s+END\s*$} $line]} {
    set section ""
  }
  if {[string match obs* $section] && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
    set section [expr {$layer eq "M9" ? "obs M9" : "obs"}]
  }
  if {$section eq "obs M9"} {
    continue
  }
  puts $target $line
}
close $source
close $target
file delete $views/cnb_bloated.lef
