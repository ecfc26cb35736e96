set session build/signoff/cnb/timing/func/SS/sta.tcl
if {[info exists ::env(CNB_SESSION)]} {
  set session $::env(CNB_SESSION)
}
set session [file normalize $session]
set record [file normalize build/timing-record]
file mkdir $record

source [file join [file dirname [info script]] signoff_session.tcl]

# PATH CLASSES
# Memories and clock gates count as registers, so that the paths through them fall in a class.
set memories [get_cells -hierarchical -filter "is_memory == 1"]
set clock_gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
set launch_pins [concat [all_registers -clock_pins] [get_pins -of_objects $memories -filter "is_clock == 1"]]
set capture_pins [concat [all_registers -data_pins] \
  [get_pins -of_objects [concat $memories $clock_gates] -filter "direction == input && is_clock == 0"]]
group_path -name register_to_register -from $launch_pins -to $capture_pins
group_path -name input_to_register -from [all_inputs -no_clocks] -to $capture_pins
group_path -name register_to_output -from $launch_pins -to [all_outputs]

# PATHS
set mode [dict get $::so::vars SIGNOFF_MODE]
set corner [dict get $::so::vars SIGNOFF_CORNER]
set output $record/${mode}_$corner.txt
set handle [open $output w]
puts $handle "session $session"
puts $handle "layout $::so::odb"
puts $handle "parasitics $::so::spef"
close $handle

# Setup is signed off at the slow corner only, hold at every corner.
set checks {hold min}
if {[dict get $::so::vars SIGNOFF_ROLE] eq "slow"} {
  set checks {setup max hold min}
}
foreach {check delay} $checks {
  report_worst_slack -$delay -digits 1 >> $output
  foreach class {register_to_register input_to_register register_to_output} {
    if {[llength [find_timing_paths -path_delay $delay -path_group $class]] == 0} {
      error "No $check path in $class, $mode at $corner, in $session."
    }
    report_checks -path_delay $delay -path_group $class -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $output
  }
}

# CLOCK GATE BRANCHES
# Late rising arrival at each gate's clock pin and at the register and memory clock pins behind it.
set handle [open $output a]
foreach gate $clock_gates {
  set gate_clock [get_pins -of_objects $gate -filter "is_clock == 1"]
  set gated [get_pins -of_objects $gate -filter "direction == output"]
  set arrivals {}
  foreach pin [get_fanout -from $gated -flat] {
    if {[get_property $pin is_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "No clock pin behind the clock gate [get_full_name $gate]."
  }
  set arrivals [lsort -real $arrivals]
  puts $handle [format "clock gate %s at %.1f, %d clock pins from %.1f to %.1f" [get_full_name $gate] \
    [get_property $gate_clock arrival_max_rise] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
close $handle
puts "Wrote $output."
