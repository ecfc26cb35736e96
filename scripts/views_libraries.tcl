# The kit's timing groups on output ports are ignored, with a warning each, which is left out.
suppress_msg 1212

proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach family [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$family
    }
  }
  # The memory has a typical view only, and it serves every corner.
  read_liberty $lib_dir/fakeram_256x128.lib
}
