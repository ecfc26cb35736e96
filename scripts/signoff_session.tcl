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
