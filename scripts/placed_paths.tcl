# PLACED PATHS
# The worst setup paths into each register class of the three-lane datapath, on the placed
# database with the flow's placement parasitics at the slow corner. Classes are matched on
# instance names; a class with no register fails the run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set classes {
  "former registers"           {^u_(cov|weight|basis)_former/group}
  "held elements"              {^u_(cov|weight|basis)_former/.*held}
  "lane operand x, y"          {^g_lane\[\d\]\.u_lane/(x|y)\[}
  "lane hold register"         {^g_lane\[\d\]\.u_lane/hold\[}
  "lane coefficient registers" {^g_lane\[\d\]\.u_lane/.*coefficient}
  "coefficient rounding"       {^u_coef_round/value}
  "accumulator"                {^u_accumulator/}
  "result word and spill"      {^u_result_beat/}
  "lane sum"                   {^u_lane_sum/}
}

set registers [all_registers -cells]
set failed 0
foreach {label pattern} $classes {
  set pins {}
  foreach cell $registers {
    set name [get_full_name $cell]
    if {[regexp $pattern $name]} {
      foreach pin [get_pins -quiet $name/D] {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "CLASS $label: no register matches $pattern"
    set failed 1
    continue
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack]
  puts [format "CLASS %s: %d endpoints" $label [llength $pins]]
  foreach path $paths {
    puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$failed} {
  error "placed_paths.tcl: a register class matched nothing"
}
