# The clock-tree stages name each buffer and its output net alike (clk_trunk_N, clk_balance_N,
# clk_skew_N). A Verilog reader takes that as one name declared twice, and a SPEF reader takes the
# net's nodes (clk_skew_38:18) for pins of the buffer, so the net loses its parasitics: in run
# top-base-13 the ECO read 181 clock nets so and saw hold at FF at -5.3 ps where the final stage,
# after this renaming, saw -40.0 ps. Every session that extracts or reads a SPEF renames first.
proc rename_nets_apart {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_y
      incr renamed
    }
  }
  return $renamed
}
