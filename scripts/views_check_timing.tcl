set side $::env(CNB_SIDE)
set corner $::env(CNB_CORNER)
set views $::env(CNB_VIEWS)
set facts [open $::env(CNB_FACTS) w]
source [file join [file dirname [info script]] views_libraries.tcl]

proc emit {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# ARCS
# Each arc is taken at the block's pins as the timing model defines it. A setup or hold value
# is the data delay from the port against the clock latency to the register, plus the
# register's own check. A clock to output value is the arrival at the port from the launching
# edge. Uncertainty and the port delays are left out on both sides.
set arcs {
  setup cov_tdata[0] hold cov_tdata[0] setup wgt_tvalid hold wgt_tvalid
  output out_tdata[0] output out_tvalid output_min out_tvalid
  setup ring_in_data[0] hold ring_in_data[0] output ring_out_valid output_min ring_out_valid
}

proc measure {label} {
  foreach {kind port} $::arcs {
    set path_delay [expr {$kind in {setup output} ? "max" : "min"}]
    if {$kind in {setup hold}} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $path_delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $path_delay -group_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      emit arc $label $kind $port - - none
      continue
    }
    set start [[$worst path] start_path]
    set data [expr {[$worst data_arrival_time] - [$start arrival]}]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> clock mark]} {
      error "Cannot read the launching clock edge of the path to $port from '[$start tag]'."
    }
    set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    switch $kind {
      setup { set value [expr {$data - [$worst target_clk_delay] + [$worst margin]}] }
      hold { set value [expr {[$worst target_clk_delay] - $data + [$worst margin]}] }
      default { set value [expr {[$worst data_arrival_time] - $launch}] }
    }
    if {$kind in {setup hold}} {
      set clock [get_name [$worst target_clk]]
    }
    emit arc $label $kind $port [$worst check_role] $clock [ps $value]
  }
}

if {$side eq "model"} {
  # TIMING MODEL IN THE PARENT
  read_liberty $views/cnb_[string tolower $corner].lib
  read_verilog $::env(CNB_PARENT)
  link_design cnb_parent

  set cell [[get_cells u_cnb] liberty_cell]
  emit library [[$cell liberty_library] name] [$cell name]
  foreach pin [get_pins u_cnb/*] {
    emit port [get_name $pin] [get_property $pin direction]
  }
  foreach name {VDD VSS} {
    set port [$cell find_liberty_port $name]
    emit supply $name [expr {$port eq "NULL" ? "missing" : [$port is_pwr_gnd]}]
  }
  foreach arc_set [$cell timing_arc_sets] {
    set from [expr {[$arc_set from] eq "NULL" ? "-" : [[$arc_set from] bus_name]}]
    emit timing [$arc_set role] $from [[$arc_set to] bus_name]
  }

  # The parent's clocks reach the block's pins with no latency, its ports have no driver, and
  # the outputs carry the block's own loads.
  create_clock -name core_clk -period 941 [get_ports core_clk]
  create_clock -name ring_clk -period 8000 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_input_delay -clock core_clk 0 [get_ports {cov_tdata[*] cov_tvalid cov_tlast wgt_tdata[*] wgt_tvalid wgt_tlast out_tready}]
  set_output_delay -clock core_clk 0 [get_ports {out_tdata[*] out_tvalid out_tlast cov_tready wgt_tready}]
  set_input_delay -clock ring_clk 0 [get_ports {ring_in_valid ring_in_data[*] ring_in_node[*]}]
  set_output_delay -clock ring_clk 0 [get_ports {ring_out_valid ring_out_data[*] ring_out_irq}]
  set_load 4 [all_outputs]
  set_load 8 [get_ports out_*]
  measure liberty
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

  # The flat arcs come from the mode's sign-off constraints, the bare ones from the copy that
  # the models were written from, without derates, which the model writer sets aside. The bare
  # run gets the parent's loads ahead of the constraints, since a load set after the SDC's
  # arrival queries no longer reaches the nets.
  set ::clock_tree_built 1
  switch $side {
    flat {
      read_sdc $views/cnb_func.sdc
    }
    bare {
      set_load 4 [all_outputs]
      set_load 8 [get_ports out_*]
      read_sdc $views/model_sdc/cnb_func.sdc
    }
    shift {
      read_sdc $views/cnb_shift.sdc
    }
  }
  emit sdc $side [llength [all_clocks]]
  if {$side eq "bare"} {
    unset_timing_derate
  }
  if {$side ne "shift"} {
    measure $side
  }
}
emit end
close $facts
