# Worst setup and hold paths into the accumulator registers, in the sign-off timing session.
# openroad -exit scripts/accumulator_path.tcl, after a whole sign-off run. CNB_SESSION names that
# run's timing script for mode func at the slow corner; its libraries, layout, parasitics,
# variables and SDC are loaded the same way by signoff_session.tcl.
set session build/signoff/cnb/timing/func/SS/sta.tcl
if {[info exists ::env(CNB_SESSION)]} {
  set session $::env(CNB_SESSION)
}

source [file join [file dirname [info script]] signoff_session.tcl]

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
