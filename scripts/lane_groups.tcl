set dump [file normalize $::env(CNB_LANE_DUMP)]
if {[info exists ::env(CNB_LANE_ODB)]} {
  read_db $::env(CNB_LANE_ODB)
} else {
  set session $::env(CNB_SESSION)
  source [file join [file dirname [info script]] signoff_session.tcl]

  # SESSION
  set handle [open $dump/session.txt w]
  puts $handle "$session\t[sta::worst_slack_cmd max]"
  close $handle
}

# CELLS
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $dump/cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if {$kind ne "CORE" && ![string match BLOCK* $kind]} {
    continue
  }
  set box [$inst getBBox]
  puts $handle [join [list [$inst getName] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \t]
}
close $handle
if {[info exists ::env(CNB_LANE_ODB)]} {
  puts "dumped $dump"
  exit
}

# NETS
set handle [open $dump/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle "net\t[$net getName]"
  foreach iterm [$net getITerms] {
    puts $handle "pin\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $handle "port\t[$bterm getName]\t[expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]\t[expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]"
  }
}
close $handle

# SLACK
# Setup slack at every cell output, which is the worst path through that output's net.
set handle [open $dump/slacks.tsv w]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  puts $handle "[get_full_name $pin]\t[get_property $pin slack_max]"
}
close $handle

# PATHS
# The worst setup path of every endpoint, with the instances it passes
set handle [open $dump/paths.tsv w]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  set names {}
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      lappend names [get_full_name [$pin instance]]
    }
  }
  puts $handle "[$end slack]\t[get_full_name [$end pin]]\t[join [lsort -unique $names] { }]"
}
close $handle
puts "dumped $dump"
