set mode $::env(CNB_MODE)
set corner $::env(CNB_CORNER)
set views $::env(CNB_VIEWS)
set session $::env(CNB_SESSION)
source [file join [file dirname [info script]] signoff_session.tcl]
set project $::so::root

proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

# REFERENCE ARRIVALS
# The port delays count from the clock at one register, which the sign-off helper picked near
# the mean. A max delay adds the late arrival of its rising edge, a min delay the early one.
if {![array exists ::clock_arrival::chosen]} {
  error "The constraints picked no reference register."
}
worst_slack -max
set reference {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    set found ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      set found [expr {$found eq "" ? $time : ($side eq "min" ? min($found, $time) : max($found, $time))}]
    }
    $paths finish
    if {$found eq ""} {
      error "No propagated rising $clock edge reaches $label."
    }
    dict set reference $clock $side [ps $found]
  }
  dict set reference $clock pin $label
}
foreach clock {core_clk ring_clk} {
  if {![dict exists $reference $clock]} {
    error "The constraints picked no reference register for $clock."
  }
}

# PORT SLACK AND SLEW
# The sign-off session's worst slack at every port, late and early, for the read-back check,
# and the driver's slew at every input, which the models are written with.
set ports [open $views/ports/${mode}_[string tolower $corner].tsv w]
puts $ports "# Written by scripts/views_sdc.tcl in the sign-off session of $mode at $corner. Times in ps."
foreach port [get_ports *] {
  set name [get_full_name $port]
  set row [list $name [get_property $port direction]]
  foreach property {slack_max slack_min} {
    set value [get_property $port $property]
    lappend row [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.4f $value] : "-"}]
  }
  if {[get_property $port direction] eq "input"} {
    foreach property {slew_max_rise slew_max_fall} {
      lappend row [format %.4f [get_property $port $property]]
    }
  }
  puts $ports [join $row \t]
}
close $ports

# RECORDER
# The constraints are read again in an interpreter of their own, where each SDC command writes
# itself out with numbers and object queries as they stand. The sign-off helper is not read
# there, and its reference pins become the arrivals found above.
interp create recorder
recorder eval [list set project $project]
recorder eval {
  set ::clock_tree_built 1
  set commands {}
  set ::views_max_delay {}

  proc query {command args} {
    set words [list $command]
    foreach arg $args {
      if {[llength $arg] > 1} {
        set arg [join $arg " "]
      }
      lappend words [expr {[string match -* $arg] ? $arg : "{$arg}"}]
    }
    return "\[[join $words]\]"
  }
  foreach command {get_ports get_pins get_clocks get_lib_cells get_cells all_clocks all_inputs all_outputs} {
    proc $command {args} "query $command {*}\$args"
  }

  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin @$clock]
  }

  rename source tcl_source
  proc source {file} {
    set path [file normalize $file]
    if {![string match $::project/* $path]} {
      return
    }
    uplevel 1 [list tcl_source $file]
  }

  proc record {args} {
    set frame [info frame -2]
    set where [expr {[dict exists $frame file] ? [list [dict get $frame file] [dict get $frame line]] : {}}]
    lappend ::commands [list $where $args]
  }
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell
                   set_load set_case_analysis set_input_delay set_output_delay set_max_delay set_false_path} {
    proc $command {args} "record $command {*}\$args"
  }
}
foreach file $::so::sdc {
  recorder eval [list cd $project]
  recorder eval [list source [file join $project $file]]
}
set commands [recorder eval {set commands}]
interp delete recorder

# WRITING
proc number {value} {
  set text [format %.4f $value]
  if {[string first . $text] >= 0} {
    regsub {\.?0+$} $text {} text
  }
  return [expr {$text eq "-0" ? "0" : $text}]
}

proc word {arg} {
  if {[string is double -strict $arg]} {
    return [number $arg]
  }
  if {[regexp {^\[.*\]$} $arg] || [regexp {^[-\w.:@]+$} $arg]} {
    return $arg
  }
  return "{$arg}"
}

# The comment block above a command in its source file, once. Variable assignments and loops
# between the two are passed over.
proc comment_above {where} {
  global comments_written
  if {![llength $where]} {
    return {}
  }
  lassign $where file line
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set index [expr {$line - 2}]
  while {$index >= 0 && [regexp {^\s*($|set |lappend |for |\})} [lindex $lines $index]]} {
    incr index -1
  }
  set block {}
  for {} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} {
      break
    }
    set block [linsert $block 0 $text]
  }
  if {[info exists comments_written($file,$index)]} {
    return {}
  }
  set comments_written($file,$index) 1
  return $block
}

# A port delay with a reference pin becomes a plain delay from the clock's edge at its port. An
# input's data leaves the outside register at the reference arrival, and an output's data is
# captured there, so the arrival adds to an input delay and comes off an output delay.
proc resolve {command args} {
  global reference
  set index [lsearch -exact $args -reference_pin]
  if {$index < 0} {
    return [linsert $args 0 $command]
  }
  set clock [string range [lindex $args [expr {$index + 1}]] 1 end]
  set args [lreplace $args $index [expr {$index + 1}]]
  set side [expr {"-min" in $args ? "min" : "max"}]
  if {"-min" ni $args && "-max" ni $args} {
    error "$command with a reference pin gives neither -min nor -max."
  }
  set value_index [expr {[llength $args] - 2}]
  set value [lindex $args $value_index]
  set arrival [dict get $reference $clock $side]
  set value [expr {$command eq "set_output_delay" ? $value - $arrival : $value + $arrival}]
  set args [lreplace $args $value_index $value_index [number $value]]
  return [linsert $args 0 $command]
}

proc write_sdc_view {path lines_for header} {
  global commands comments_written
  array unset comments_written
  set handle [open $path w]
  foreach line $header {
    puts $handle "# $line"
  }
  set previous ""
  foreach entry $commands {
    lassign $entry where words
    set command [lindex $words 0]
    set lines [{*}$lines_for $words]
    if {![llength $lines]} {
      continue
    }
    set comment [comment_above $where]
    if {[llength $comment] || $command ne $previous} {
      puts $handle ""
    }
    foreach text $comment {
      puts $handle $text
    }
    foreach words $lines {
      puts $handle [join [lmap arg $words {word $arg}]]
    }
    set previous $command
  }
  close $handle
}

proc view_lines {words} {
  list [resolve {*}$words]
}

set lower [string tolower $corner]
set core [dict get $reference core_clk]
set ring [dict get $reference ring_clk]
write_sdc_view $views/cnb_${mode}_$lower.sdc view_lines [list \
  "Constraints of mode $mode at $corner for the signed-off layout, written by scripts/views_sdc.tcl" \
  "from the sign-off constraints. Times in ps and loads in fF." \
  "Each port delay that sign-off counts from a register's clock arrival is written from the clock's" \
  "edge at its port: an input's budget plus that arrival, an output's budget less it, late for" \
  "-max and early for -min. core_clk: [dict get $core pin], [dict get $core max] late, [dict get $core min] early." \
  "ring_clk: [dict get $ring pin], [dict get $ring max] late, [dict get $ring min] early."]

# MODEL CONSTRAINTS
# The model writer sets port delays, loads and derates aside and counts a driver into every
# arc, so the models are written from the clocks, case analysis and exceptions alone, with
# each input at its driver's slew.
proc model_lines {words} {
  if {[lindex $words 0] in {set_driving_cell set_load set_timing_derate set_clock_uncertainty set_input_delay set_output_delay}} {
    return {}
  }
  list $words
}
write_sdc_view $views/model_sdc/cnb_${mode}_$lower.sdc model_lines [list \
  "Constraints that the $mode models at $corner are written from, by scripts/views_sdc.tcl."]
set handle [open $views/model_sdc/cnb_${mode}_$lower.sdc a]
puts $handle "\n# INPUT SLEWS"
foreach port [all_inputs] {
  set rise [format %.4f [get_property $port slew_max_rise]]
  set fall [format %.4f [get_property $port slew_max_fall]]
  set name [get_full_name $port]
  puts $handle "set_input_transition -rise $rise \[get_ports {$name}\]"
  puts $handle "set_input_transition -fall $fall \[get_ports {$name}\]"
}
close $handle
puts "Wrote the $mode constraints at $corner."
