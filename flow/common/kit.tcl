# ASAP7 VIEWS
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054

# Corner tag SS, TT or FF; Vt tag L, R or SL.
proc kit_libs {corner vt} {
  set dir $::kit_dir/lib/NLDM
  set vt_name [string map {SL SLVT L LVT R RVT} $vt]
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_2*.lib.gz]
  }
  lappend libs $dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  return [lsort [lsearch -all -inline -not -glob $libs *250407*]]
}

proc kit_cell_lef {vt} {
  return $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc kit_macro_lef {name} {
  return $::kit_dir/lef/$name.lef
}

proc kit_macro_lib {name} {
  return $::kit_dir/lib/NLDM/$name.lib
}
