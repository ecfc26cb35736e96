# Worst setup and hold paths into the accumulator registers, in the sign-off timing session.
# openroad -exit scripts/accumulator_path.tcl, after a whole sign-off run. CNB_SESSION names that
# run's timing script for mode func at the slow corner; its libraries, layout, parasitics,
# variables and SDC are loaded here the same way.
set session build/signoff/cnb/timing/func/SS/sta.tcl
if {[info exists ::env(CNB_SESSION)]} {
  set session $::env(CNB_SESSION)
}

# SESSION INPUTS
namespace eval ::so {}
set handle [open $session]
set settings 0
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} {
    eval $line
    incr settings
  }
}
close $handle
if {$settings != 6} {
  error "Found $settings of the 6 session settings in $session."
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

# CONSTRAINTS
foreach {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
cd $::so::root
foreach file $::so::sdc {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# ACCUMULATOR
# The feedback of the 40-bit add, register to register, and the lane sum into it. The
# required time is one period later, with no multicycle or false path in the path type.
set accumulator_inputs [get_pins -hierarchical u_accumulator/acc_*/D]
set accumulator_clocks [get_pins -hierarchical u_accumulator/acc_*/CLK]
set lane_sum_clocks [get_pins -hierarchical u_lane_sum/*/CLK]
if {[llength $accumulator_inputs] == 0 || [llength $lane_sum_clocks] == 0} {
  error "No accumulator or lane sum registers found."
}
puts "session: $session"
puts "accumulator registers: [llength $accumulator_inputs]"
report_checks -path_delay max -from $accumulator_clocks -to $accumulator_inputs -format full_clock_expanded -fields {fanout}
report_checks -path_delay max -from $lane_sum_clocks -to $accumulator_inputs -format full_clock_expanded -fields {fanout}
report_checks -path_delay min -from $accumulator_clocks -to $accumulator_inputs
