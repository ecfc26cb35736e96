set corner $::env(CNB_CORNER)
set views $::env(CNB_VIEWS)

# LIBRARIES
# One corner a session. With several loaded, the fast view would get the slow clock-to-output.
source [file join [file dirname [info script]] views_libraries.tcl]
read_corner_libraries $corner

# LAYOUT AND PARASITICS
read_db $::env(CNB_ODB)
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
set block [ord::get_db_block]
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "report_parasitic_annotation names $name, which is neither pin nor port."
  }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    error "$name drives net [$net getName], which $::env(CNB_SPEF) does not annotate."
  }
  incr unloaded
}
puts "Drivers without parasitics, none of them loaded: $unloaded"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $views/model_sdc/cnb_func.sdc

# TIMING MODEL
# The writer gives the supply ports as plain inputs. They become supply pins at the corner's
# voltage, as the abstract has them.
set name cnb_[string tolower $corner]
write_timing_model -library_name $name -cell_name cnb $views/$name.lib
set file [open $views/$name.lib]
set text [read $file]
close $file
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
  error "$name.lib gives no nominal voltage."
}
set text [string map [list "\n  nom_voltage" "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n  nom_voltage"] $text]
foreach {port type} {VDD primary_power VSS primary_ground} {
  set pin "\n    pg_pin(\"$port\") {\n      voltage_name : \"$port\";\n      pg_type : $type;\n    }\n"
  if {![regsub "\n    pin\\(\"$port\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n" $text $pin text]} {
    error "$name.lib has no plain input $port to make a supply pin of."
  }
}
set file [open $views/$name.lib w]
puts -nonewline $file $text
close $file
