# Clock insertion delay, skew and clock pin slew of a placed or routed database, at the slow
# corner or the one CNB_CORNER names (SS, TT or FF).
# openroad -exit scripts/clock_report.tcl, with CNB_ODB set to the database
# and optionally CNB_SPEF to extracted parasitics at that corner.
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set ::env(PLATFORM_DIR) $platform

# LIBRARIES
set corner SS
if {[info exists ::env(CNB_CORNER)]} {
  set corner $::env(CNB_CORNER)
}
foreach pattern [list *_LVT_${corner}_* *_SLVT_${corner}_* *INVBUF_RVT_${corner}_*] {
  foreach lib [glob $platform/lib/NLDM/$pattern] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# DESIGN
read_db $::env(CNB_ODB)
set ::clock_tree_built 1
read_sdc constraints/cnb_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CNB_SPEF)]} {
  # The sign-off extraction writes its own hierarchy divider, and clock nets named after the gate
  # behind them carry a slash. Read with the database's divider, those nets stay unannotated.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CNB_SPEF)] 1]
  read_spef $::env(CNB_SPEF)
  sta::set_path_divider /
} else {
  source flow/parasitics.tcl
  estimate_parasitics -placement
}

# LATENCY AND SKEW
foreach clock {core_clk ring_clk} {
  report_clock_latency -clock $clock
}
report_clock_skew -setup
report_clock_skew -hold

# CLOCK PIN SLEW
# The ten slowest transitions at register, clock gate and memory clock pins. The
# specification's limit is 60 ps at TT.
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
  lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
}
foreach pin [get_pins -hierarchical */clk] {
  lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
}
if {[llength $slews] == 0} {
  error "No clock pins found."
}
puts "Clock pin slew at $corner, [llength $slews] pins, slowest first:"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  puts [format "  %8.2f ps  %s" [lindex $entry 0] [lindex $entry 1]]
}
