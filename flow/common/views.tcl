source [file dirname [info script]]/kit.tcl

proc read_kit_lefs {vts macros} {
  read_lef $::kit_tech_lef
  foreach vt $vts {
    read_lef [kit_cell_lef $vt]
  }
  foreach name $macros {
    read_lef [kit_macro_lef $name]
  }
}

# Standard cells first, so that the session takes their ps and fF. The register files have only a
# typical view, which serves both corners under a larger derate.
proc read_kit_libs {vts macros} {
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt $vts {
      foreach lib [kit_libs $tag $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach name $macros {
      read_liberty -corner $corner [kit_macro_lib $name]
    }
  }
  source $::kit_dir/liberty_suppressions.tcl
}

proc kit_rc {} {
  source $::kit_dir/setRC.tcl
}

proc stage_report {file args} {
  file mkdir [file dirname $file]
  set channel [open $file a]
  foreach line $args {
    puts $channel $line
    puts $line
  }
  close $channel
}

