# The kit's timing groups on output ports are ignored, with a warning each, which is left out.
suppress_msg 1212

# The sequential libraries come from the views' run-time copies, whose clock gate arcs carry no
# condition (scripts/views_icg_liberty.py), as in the sign-off sessions.
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach family [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      set path $lib_dir/asap7sc7p5t_$family
      if {[string match SEQ_* $family]} {
        set path $::env(CNB_VIEWS)/liberty/asap7sc7p5t_$family
        if {![file exists $path]} {
          error "The run-time copy $path is missing."
        }
      }
      read_liberty $path
    }
  }
  # The memory has a typical view only, and it serves every corner.
  read_liberty $lib_dir/fakeram_256x128.lib

  # A library of another corner in the session would lend its cells to the link, and the fast
  # models would take slow delays. The log names what the session holds.
  set kit [lmap library [get_libs asap7sc7p5t_*] {get_name $library}]
  set others [lsearch -all -inline -not $kit *_${corner}_*]
  if {[llength $others]} {
    error "The $corner session holds libraries of another corner: [join $others {, }]."
  }
  puts "Libraries: [llength $kit] of the kit, all at $corner, and fakeram_256x128"
}
