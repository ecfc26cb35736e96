set step $::env(CNB_STEP)
set mode $::env(CNB_MODE)
set corner $::env(CNB_CORNER)
set views $::env(CNB_VIEWS)
set lower [string tolower $corner]
set work $views/work/${mode}_$lower
set name cnb_${mode}_$lower
file mkdir $work

# LIBRARIES
# One corner a session. With several loaded, the fast view would get the slow clock-to-output.
source [file join [file dirname [info script]] views_libraries.tcl]
read_corner_libraries $corner

# The latest and earliest arrival at a pin on each edge, from the clock's ideal edge at time 0.
proc arrivals {handle label pin_name {alias ""}} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "No pin $pin_name."
  }
  set vertex [lindex [$pin vertices] end]
  foreach rf {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $rf $side]
      set found ""
      while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {abs($time) > 1e-6} {
          continue
        }
        set found [expr {$found eq "" ? $time : ($side eq "min" ? min($found, $time) : max($found, $time))}]
      }
      $paths finish
      if {$found ne ""} {
        puts $handle [join [list $label [expr {$alias eq "" ? $pin_name : $alias}] $rf $side \
          [format %.5f [sta::time_sta_ui $found]]] \t]
      }
    }
  }
}

# A clock's driver delay shows at the loads of its port's net, not at the port.
proc clock_loads {handle label} {
  foreach clock [all_clocks] {
    foreach port [get_ports -quiet [get_full_name $clock]] {
      set net [get_nets -quiet [get_full_name $port]]
      if {$net eq ""} {
        error "The clock port [get_full_name $port] has no net of its name."
      }
      foreach pin [lsort [lmap pin [get_pins -of_objects $net] {get_full_name $pin}]] {
        arrivals $handle $label $pin [get_full_name $clock]@$pin
      }
    }
  }
}

if {$step eq "parent"} {
  # THE MODELS IN THE PARENT
  # The arrivals at the block's pins under the parent's drivers and loads, which see each pin
  # as a lumped capacitance.
  read_liberty -min $work/${name}_early_outputs.lib
  read_liberty -max $work/${name}_late.lib
  read_verilog $work/../cnb_parent.v
  link_design cnb_parent
  read_sdc $work/../parent_${mode}_$lower.sdc
  worst_slack -max
  set handle [open $work/arrivals_parent.tsv w]
  foreach port [get_ports *] {
    arrivals $handle parent u_cnb/[get_full_name $port]
  }
  close $handle
  exit
}

# NETLIST AND PARASITICS
# The netlist is read from Verilog, since OpenSTA reads back its own SDF names only there.
read_verilog $::env(CNB_NETLIST)
link_design cnb
read_spef $::env(CNB_SPEF)

# ANNOTATION
# Drivers without parasitics are allowed only where their net reaches no other pin, as on the
# dummy clock loads and the unread scan_mode port.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "Cannot read report_parasitic_annotation."
}
if {$partial} {
  error "$partial drivers are partly annotated by $::env(CNB_SPEF)."
}
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" && $net eq ""} {
    error "report_parasitic_annotation names $driver, which is neither pin nor net."
  }
  if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]]} {
    error "$driver drives a loaded net, which $::env(CNB_SPEF) does not annotate."
  }
  incr unloaded
}
puts "Drivers without parasitics, none of them loaded: $unloaded"

if {$step eq "flat"} {
  # FLAT TIMING
  # The delays are written as the sign-off constraints give them, with the ports' drivers and
  # loads, so that the models' paths have the block's own delays.
  read_sdc $views/$name.sdc
  worst_slack -max
  set handle [open $work/arrivals_flat.tsv w]
  foreach port [get_ports *] {
    arrivals $handle flat [get_full_name $port]
  }
  clock_loads $handle flat
  close $handle
  write_sdf -digits 6 -no_timestamp -no_version $work/nominal.sdf
  exit
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $views/model_sdc/cnb_${mode}_$lower.sdc

# DERATES
# The writer sets the derates aside, so every cell and wire delay of the flat step is annotated
# with its derated value instead. The factors are the view constraints' own.
set handle [open $views/cnb_${mode}_$lower.sdc]
set constraints [read $handle]
close $handle
set factors {}
foreach {line side kind value} [regexp -all -inline -line {^set_timing_derate -(early|late) -(cell_delay|net_delay) ([0-9.]+)$} $constraints] {
  dict set factors $kind $side $value
}
set macros {}
foreach {line side value cell} [regexp -all -inline -line {^set_timing_derate -(early|late) -cell_delay ([0-9.]+) \[get_lib_cells \{\*/(\w+)\}\]$} $constraints] {
  dict set macros $cell $side $value
}
foreach kind {cell_delay net_delay} {
  foreach side {early late} {
    if {![dict exists $factors $kind $side]} {
      error "cnb_${mode}_$lower.sdc sets no $side $kind derate."
    }
  }
}
set arguments [list --cell [dict get $factors cell_delay early] [dict get $factors cell_delay late] \
  --net [dict get $factors net_delay early] [dict get $factors net_delay late]]
dict for {cell sides} $macros {
  lappend arguments --macro $cell [dict get $sides early] [dict get $sides late]
}
puts "Derates: $arguments"
exec python3 [file join [file dirname [info script]] views_derate_sdf.py] --input $work/nominal.sdf \
  --ocv $work/ocv.sdf --early $work/early.sdf {*}$arguments >@ stdout

proc annotate {sdf} {
  read_sdf $sdf
  sta::redirect_string_begin
  report_annotated_delay -cell -net
  set report [sta::redirect_string_end]
  set kinds 0
  foreach {line kind total annotated missing} [regexp -all -inline -line {^(cell arcs|internal net arcs|net arcs from primary inputs|net arcs to primary outputs)\s+(\d+)\s+(\d+)\s+(\d+)$} $report] {
    incr kinds
    if {$missing} {
      error "$sdf leaves $missing of $total $kind without a delay:\n$report"
    }
  }
  if {$kinds < 2} {
    error "Cannot read report_annotated_delay:\n$report"
  }
  puts "$sdf annotates every delay arc"
}

# MODELS
# The late model has early minimum and late maximum delays, as sign-off's analysis has them,
# which gives its setup, hold and late clock to output arcs. The writer takes clock to output
# from the maximum delays only, so the early tables come from a second model written with
# early delays in both places.
set corrections [open $work/corrections.tsv w]
annotate $work/ocv.sdf
worst_slack -max
set handle [open $work/arrivals_model.tsv w]
clock_loads $handle model
close $handle
write_timing_model -library_name ${name}_late -cell_name cnb $work/${name}_late.lib

# RESET PINS
# A pin bounded by set_max_delay -ignore_clock_latency meets its bound without the clock's
# latency, which the writer takes off its setup arc. Its arc becomes the data delay and the
# register's setup alone.
foreach {line bound pins} [regexp -all -inline -line {^set_max_delay -ignore_clock_latency (\S+) -from \[get_ports \{([^\}]*)\}\]$} $constraints] {
  foreach pin $pins {
    if {![regexp -line "^set_input_delay -clock (\\S+) 0 \\\[get_ports \\{$pin\\}\\\]\$" $constraints -> clock]} {
      error "cnb_${mode}_$lower.sdc gives $pin no plain input delay."
    }
    set_input_delay -clock $clock 0 [get_ports $pin]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from [get_ports $pin] -path_delay max -group_path_count 1]
      if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
        error "No bounded path from $pin on a $rf."
      }
      set end [lindex $ends 0]
      set value [expr {[sta::time_sta_ui [$end data_arrival_time]] + [sta::time_sta_ui [$end margin]]}]
      puts $corrections [join [list setup $pin $rf [format %.5f $value]] \t]
    }
  }
}

annotate $work/early.sdf
write_timing_model -library_name ${name}_early -cell_name cnb $work/${name}_early_outputs.lib

close $corrections
