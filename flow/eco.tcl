source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# Timing is repaired on the sign-off extraction of this layout, one SPEF per corner, with the
# SDC read again as after the tree.
set ::clock_tree_built 1
read_sdc $::env(CNB_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CNB_ECO_SPEF_SLOW)
read_spef -corner fast $::env(CNB_ECO_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# STARTING STATE
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# HOLD REPAIR
# Only hold is repaired here. Setup keeps its margin because repair_timing refuses a hold
# buffer that would break it.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(CNB_ECO_HOLD_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# PLACEMENT OF NEW CELLS
# Every cell of the routed layout is locked, so only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}
utl::info FLW 950 "ECO changed $changed_cells cells."
if {$changed_cells == 0} {
  utl::warn FLW 951 "Hold repair changed nothing."
}

# ROUTING
# Every signal net but the clock nets is routed again from its global route guides. Routing
# only the changed nets among the kept wires stalled at hundreds of spacing violations beside
# the new cells. Hold repair changes no clock net, so the clock nets keep the tree's routing.
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 952 "Detailed routing after the ECO left $violations violations."
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
