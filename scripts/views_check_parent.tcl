set views $::env(CNB_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set facts [open $::env(CNB_FACTS) w]

proc emit {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $views/cnb.lef

set master [[ord::get_db] findMaster cnb]
if {$master eq "NULL"} {
  error "$views/cnb.lef has no macro cnb."
}
emit master [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      emit pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }
  }
}
foreach box [$master getObstructions] {
  emit obs [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# PARENT FLOORPLAN
# The block stands on the 8.64 um grid that every track pitch and the site divide, so that its
# pins stay on the parent's tracks.
read_verilog $::env(CNB_PARENT)
link_design cnb_parent
set margin 17.28
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1.08 1.08 [expr {$width + 2 * $margin - 1.08}] [expr {$height + 2 * $margin - 1.08}]]
place_inst -name u_cnb -origin [list $margin $margin] -orientation R0 -status FIRM
source $platform/openRoad/make_tracks.tcl
# The router's reader stops on a parent port without a pin, so the ports get theirs first.
place_pins -hor_layers M4 -ver_layers M5

set inst [[ord::get_db_block] findInst u_cnb]
set box [$inst getBBox]
emit placed [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  emit iterm [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# PIN ACCESS
# The router stops with DRT-0073 on a block pin that it can't reach.
set_routing_layers -signal M2-M7
pin_access
emit access
emit end
close $facts
