# AREA MAPPING
# These units keep 100 ps or more of setup slack at sign-off, so ABC's area mapper maps them.
# Every other module keeps the flow's script, which maps for delay on this platform. At three
# lanes the result word selects each slot from three lanes or the spill, and its inputs had
# -136 ps at synthesis with area mapping, so it is mapped for delay.
set area_units {u_regs u_ring_node u_stream_in u_weight_store u_basis_store u_rsqrt*
  u_sequencer.u_job_queue}

# The flow's script maps the whole design with one abc call. yosys -import leaves a command of
# the same name in place, so this proc splits that call in two by selection.
proc abc {args} {
  foreach unit $::area_units {
    yosys select -assert-min 1 *\$cnb.$unit
    yosys setattr -mod -set cnb_area_map 1 *\$cnb.$unit
  }
  set script [lsearch -exact $args -script]
  set area_args [lreplace $args $script $script+1 -script {+strash;dch;amap;topo;stime,-c}]
  yosys abc {*}$area_args A:cnb_area_map
  yosys abc {*}$args A:cnb_area_map %n
}

source $::env(SCRIPTS_DIR)/synth.tcl
