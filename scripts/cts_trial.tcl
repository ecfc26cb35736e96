# CLOCK TREE TRIAL
# The clock tree stage of the flow up to its timing repair, on the placed database, with the
# tree builder's arguments from CTS_ARGS and CNB_TRIAL_ARGS. Reports the hold endpoints under the
# flow's margin and their summed shortfall at each corner, then writes CNB_TRIAL_ODB. The scan
# order is written to the results folder as in the flow, so the caller keeps a copy.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set arguments $::env(CTS_ARGS)
if {[info exists ::env(CNB_TRIAL_ARGS)]} {
  lappend arguments {*}$::env(CNB_TRIAL_ARGS)
}
clock_tree_synthesis {*}$arguments
estimate_parasitics -placement
detailed_placement

# The hook up to its own timing repair
set hook [open $::env(POST_CTS_TCL)]
set text [read $hook]
close $hook
set cut [string first "# CONSTRAINTS WITH THE TREE" $text]
if {$cut < 0} {
  error "cts_trial.tcl: no constraints section in $::env(POST_CTS_TCL)"
}
set ::cnb_flow_dir [file dirname $::env(POST_CTS_TCL)]
eval [string map {"[file dirname [info script]]" "$::cnb_flow_dir"} [string range $text 0 [expr {$cut - 1}]]]

set ::clock_tree_built 1
read_sdc $::env(CNB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set margin $::env(HOLD_SLACK_MARGIN)
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set shortfall 0.0
  foreach path $paths {
    set shortfall [expr {$shortfall + $margin - [get_property $path slack]}]
  }
  utl::info FLW 970 [format "Hold at %s: %d endpoints under %s ps, %.0f ps short in all." \
    $corner [llength $paths] $margin $shortfall]
}
report_worst_slack -max
write_db $::env(CNB_TRIAL_ODB)
