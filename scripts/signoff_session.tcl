# SESSION INPUTS
# The sourcing script sets session to the sign-off run's sta.tcl of one mode and corner.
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

# A run's checkout may be gone while its build folder stays. CNB_SESSION_ROOT then names a checkout
# of the same commit, whose constraint files are read in place of the run's.
if {[info exists ::env(CNB_SESSION_ROOT)] && $::env(CNB_SESSION_ROOT) ne ""} {
  set root [file normalize $::env(CNB_SESSION_ROOT)]
  set ::so::sdc [lmap file $::so::sdc {
    if {[string first $::so::root/ $file] != 0} {
      error "The session's constraint file $file lies outside its root $::so::root."
    }
    set moved $root/[string range $file [string length $::so::root/] end]
    if {![file exists $moved]} {
      error "No $moved in place of $file."
    }
    set moved
  }]
  set ::so::root $root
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
