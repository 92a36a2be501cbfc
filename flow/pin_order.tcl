proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Ports of ifec_lane along each edge: north and south from west to east, east from north to south.
# The top places eqN_* above lane N in the north order, and takes rsd_* into the spine in it.
proc pin_order {} {
  set north [concat \
    [bus_bits rx_soft 576] rx_valid \
    clk_lane \
    [bus_bits rsd_data 180] rsd_valid rsd_cw_start rsd_marker]

  set east [concat \
    seq_cmd_valid [bus_bits seq_cmd_index 2] seq_cmd_target seq_cmd_hold \
    dsk_rd_en rst_lane_n \
    seq_mk_valid seq_mk_good [bus_bits seq_mk_index 2] seq_mk_mode seq_mk_pending \
    [bus_bits seq_mk_count 2] dsk_locked dsk_marker]

  # Each chain's ends sit under its stripe of flops, chain 0 in the west.
  set south {}
  for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == 8} {
      lappend south {*}[bus_bits cfg_groups 4] {*}[bus_bits cfg_lane_id 3] \
        sts_locked sts_path {*}[bus_bits sts_corrected 4] {*}[bus_bits sts_uncorrectable 2] \
        sts_marker_loss sts_repair scan_en test_mode
    }
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
  }

  return [dict create north $north east $east south $south]
}
