set side $::env(CNB_SIDE)
set corner $::env(CNB_CORNER)
set views $::env(CNB_VIEWS)
set facts [open $::env(CNB_FACTS) w]
source [file join [file dirname [info script]] views_libraries.tcl]

proc emit {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc slack {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.4f $value] : "-"}
}

if {$side eq "model"} {
  # TIMING MODELS IN THE PARENT
  # The early model serves the minimum analysis and the late one the maximum. The cells are
  # read for the drivers that the constraints give the ports.
  read_corner_libraries $corner
  read_liberty -min $::env(CNB_EARLY)
  read_liberty -max $::env(CNB_LATE)
  read_verilog $::env(CNB_PARENT)
  link_design cnb_parent

  foreach {kind path} [list early $::env(CNB_EARLY) late $::env(CNB_LATE)] {
    set library [sta::find_liberty [file rootname [file tail $path]]]
    if {$library eq "NULL"} {
      error "$path holds no library [file rootname [file tail $path]]."
    }
    set cell [$library find_liberty_cell cnb]
    if {$cell eq "NULL"} {
      emit library $kind [$library name] -
      continue
    }
    emit library $kind [$library name] [$cell name]
    foreach name {VDD VSS} {
      set port [$cell find_liberty_port $name]
      emit supply $kind $name [expr {$port eq "NULL" ? "missing" : [$port is_pwr_gnd]}]
    }
    foreach arc_set [$cell timing_arc_sets] {
      set from [expr {[$arc_set from] eq "NULL" ? "-" : [[$arc_set from] bus_name]}]
      emit timing $kind [$arc_set role] $from [[$arc_set to] bus_name]
    }
  }
  foreach pin [get_pins u_cnb/*] {
    emit port [get_name $pin] [get_property $pin direction]
  }
} else {
  # FLAT TIMING
  read_corner_libraries $corner
  read_verilog $views/cnb.v
  link_design cnb
  foreach port [get_ports *] {
    emit top_port [get_name $port] [get_property $port direction]
  }
  read_spef $views/cnb.spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> none partial]} {
    error "Cannot read report_parasitic_annotation."
  }
  emit annotation $none $partial
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" && $net eq ""} {
      emit unannotated $name unknown
    } elseif {$net ni {"" NULL} && [llength [sta::net_load_pins $net]]} {
      emit unannotated $name loaded
    }
  }
}

# CONSTRAINTS
read_sdc $::env(CNB_SDC)
emit sdc [llength [all_clocks]]

# PORT SLACK
foreach port [get_ports *] {
  emit slack [get_full_name $port] [get_property $port direction] \
    [slack [get_property $port slack_max]] [slack [get_property $port slack_min]]
}
emit end
close $facts
