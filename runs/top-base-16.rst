top-base-16: a threshold-voltage round on top-base-15's routed result
=====================================================================

``top-base-15``'s hold round left one setup and one hold endpoint a few picoseconds short on the
flow's extraction of its routed result. Another routed round reworks the whole die (two hours at
eight threads for the hold round's 1,695 nets) and moves slack again by several picoseconds, so
this run closes them without touching a wire. A new stage (``eco_vt.tcl``, ``make top-eco-vt``,
``10_eco.odb`` into ``11_eco.odb``) swaps cells between the kit's LVT, RVT and SLVT flavours,
whose LEF macros differ only in the implant layer, so the extraction of the routed database stays
valid. ``make top`` from this stage on (eight threads, flow of commit ``0bc6cf0``), against the
final views of ``lane-base-12``, beside the strip partition's first ECO round.

The stage
---------

For every endpoint below a margin of 3 ps (setup at SS and FF, hold at SS and FF, through the
flow's constraints, which time the shift paths with the functional ones), each cell on the path
is tried one flavour faster for setup or one slower for hold. A swap is kept only where the sum of
the shortfalls below the margins falls. Cells that drive a clock net and the partitions are left
alone. The top's GDS now streams the RVT and SLVT layouts with the LVT ones, and the final stage
reads their Liberty.

.. list-table:: The flow's extraction of ``10_eco.odb``, 5 % derates
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold SS
     - Hold FF
   * - Hold round's result (``10_eco.odb``)
     - -4.5 ps (``eq3_soft[383]`` into ``u_lane3``)
     - +24.4 ps
     - -3.8 ps (``u_east_lane4.out_mk_valid`` to ``u_mode_sequencer.good_lane[4]``)
   * - After 14 swaps (``11_eco.odb``, ``final.odb``)
     - +3.2 ps
     - +24.4 ps
     - +3.7 ps

The shortfall fell from 28.2 to 0.0 ps. Eleven ``HB4xp67`` hold buffers on equalizer inputs went
to SLVT, and the launching flop and two hold buffers of the hold path to RVT::

    setup ss: hold29012 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL, shortfall 20.6 ps
    ...
    hold ff: u_east_lane4.out_mk_valid$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, shortfall 1.9 ps
    hold ff: hold27317 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_R, shortfall 0.2 ps
    hold ff: hold27363 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_R, shortfall 0.0 ps
    cells swapped: 14

A trial of the stage (``ECO_VT_STEP=try``) and the stage itself gave the same swaps. The stage,
the final database and the GDS took about 20 minutes. Top cells stay at 35,121 (4,438.5 um2).

Own checks on the final database
--------------------------------

- Scan shift through the 20 chains of 5,200 bits (10,337 cycles): pass.
- SLVT share: 11 cells, 0.0 % (three RVT): pass.
- Channels, pin sides, clock pin and layers: pass (8.046 um channels).
- Flat timing (``sta``, the top's flow views of this database and ``lane-base-12``'s sign-off
  netlist and parasitics): FF passes (setup +202.7 ps, hold +4.3 ps); SS fails setup at -80.1 ps
  (TNS -54.8 ns) on the equalizer inputs' paths into the partitions' input registers, hold
  +12.1 ps.

Flat timing against the partition's model
-----------------------------------------

On ``eq3_soft[383]`` the top's analysis with the partition's slow model and the flat analysis
disagree by about 78 ps of setup slack. We read three parts in the two reports and in an analysis
of the partition alone (its final netlist, slow extraction and view constraints):

.. list-table::
   :header-rows: 1

   * - Part
     - Model
     - Flat
   * - Launch reference of the input budget (top's clock at its reference register)
     - 844.9 ps
     - 875.5 ps
   * - First buffer inside the partition (``hold9172``), the top's hold buffer driving it
     - not seen (scalar setup arc, no input slew)
     - 53.8 ps, against 27.8 ps with an ideal input edge
   * - Setup arc of ``rx_soft[383]`` at the partition's clock pin
     - -102.0 ps (fall)
     - -78.4 ps from the partition alone (184.6 ps data path, 17.8 ps setup, 280.8 ps clock insertion)

The model's setup arc is about 24 ps more lenient than the partition's own paths give, and takes
no account of the slow edges from the top's ``HB4xp67`` hold buffers, which the top's ECO put on
each equalizer input to meet the fast model's hold arcs (up to 150 ps). The reason for the launch
reference's 30 ps was not found in this run. Sign-off times the top by the partition's Liberty as
given and does not judge flat timing, so this miss is ours alone; it stays open.

Sign-off
--------

``signoff run signoff/ifec_top.toml -j 8 --record`` on this database (commit ``75d1442``), started at
22:37 UTC beside the strip's rounds. By 01:35 UTC it had reported:

- Passed: lock, size, design, equiv, structure, rtl, bench, gatesim, coverage, mutants (two
  survivors, below), placement, lvs (no short: the row for the two shorts of ``top-base-11`` went
  before this run), crossings, grid, power, drc, macros, parasitics and corners.
- Open, slack: setup -27.5 ps at SS on ``eq2_soft[526]`` into ``u_lane2``, 691 of 14,494 endpoints
  miss by 7.62 ns in all; hold passes in both modes at every corner.
- Open, electrical: slew over 0.32 ns on four pins at SS (``counter[438]``'s scan input 0.617 ns,
  ``hold29299/A`` 0.376 ns, ``outward_lane[12]``'s scan input, ``hold28687/A``), three at TT and two
  at FF. The flow's final report lists the same four pins. ``counter[438]``'s scan input is a 90 um
  run from a BUFx3 (``wire31111``) down the channel between lanes 4 and 5.
- Failed only on its stale pending row, ir: VDD 1.96 % and VSS 1.87 % (at most 2.25 %); the row
  from ``top-base-11`` (VSS 20.6 %) was removed after the run.
- Not yet reported when the working session ended: clocks, routing, levels and the record.

The setup miss is the launch reference above. A session of the flow's own constraints and
extraction with the slow corner alone reads -27.4 ps on the same path, from ``outward_kind[12]``
at 875.5 ps, where the flow's two-corner sessions take a register at 844.9 ps: the SDC procedure
``at_mean_arrival`` weighs every corner loaded when it picks the register nearest the mean. So the
flow's ECO rounds, and this threshold-voltage round with them, judged the equalizer inputs about
30 ps too well. The next round must time each corner's port budgets from that corner's own
reference. Hold at FF, which sign-off passes, left no room for faster hold buffers on those inputs
in any case.

The mutant check passed with two survivors of four: the sequencer's majority compare is an
equivalent mutant (its left side is even), and the path select's lock term keeps lane 7's FEC path
asleep for at most about 104 cycles, which no test reaches. The lane-reset and clock-gate
survivors are now caught by the ``resets`` and ``registers`` runs (commit ``40faef3``).

An earlier whole run on ``top-base-15``'s final database (started 20:00 UTC) passed lock through
crossings and placement, and failed lvs only on the stale row of the two shorts, before the kernel
killed it for memory at 21:24 UTC (about 28 GB beside the strip's 15 GB round and a bench build).
