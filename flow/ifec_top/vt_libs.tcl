# The kit's other threshold-voltage flavours, for databases after the threshold-voltage ECO
# (eco_vt.tcl), whose cells may be RVT or SLVT where synthesis and repair used $synth_vt alone.

# Cell LEFs of the flavours whose masters the database lacks.
proc read_vt_lefs {} {
  foreach vt $::vt_eco_flavours {
    if {$vt ne $::synth_vt && [[ord::get_db] findMaster INVx1_ASAP7_75t_$vt] eq "NULL"} {
      read_lef [kit_cell_lef $vt]
    }
  }
}

# Liberty of those flavours at both corners, after read_top_views has defined the corners.
proc read_vt_libs {} {
  foreach {corner tag} {ss SS ff FF} {
    foreach vt $::vt_eco_flavours {
      if {$vt eq $::synth_vt} continue
      foreach lib [kit_libs $tag $vt] {
        read_liberty -corner $corner $lib
      }
    }
  }
}
