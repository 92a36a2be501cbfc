Floorplan and clocking of the lane partition
============================================

``ifec_lane`` is a rectangle about twice as wide as tall, one of eight in a row under the top's
north spine. The soft symbols enter on the west part of the north edge and the decoded output
leaves on its east part, so the data makes a U-turn: down from the input pins to the memory row
along the south edge, and back up to the output pins.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - North-west, behind the ``rx_*`` pins
     - Input register and aligner
   * - Centre, above the memory row
     - Codeword gearbox and the two Chase decoders
   * - North-east, under the ``rsd_*`` pins
     - Output gearbox, path select, FIFO control and the output register
   * - South, one row of macros
     - 3 bypass RAMs, 9 deinterleaver RAMs, then the 4 FIFO RAMs stacked two high
   * - Channels between facing RAMs
     - Read registers, address drivers and hold buffers of the pair

The flow (``flow/ifec_lane``) derives every size below at each run from the synthesised
netlist, finds the macros and ports by query, and writes the figures to
``build/ifec_lane/VARIANT/reports/floorplan.txt``. The figures here are those of the run
recorded in ``runs/``.

Core size
---------

We size the core from the measured standard-cell area so that cells fill 50 % of the free area
(the core less the macros). The scan swap comes first, because scan flops are larger than the
plain flops that synthesis maps, and the taps count as cells.

.. list-table:: Derivation, run ``lane-base-4``
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Cells after synthesis
     - 29,108 (4,640 um2)
     - Yosys ``stat`` at SS, LVT
   * - Flops swapped to ``SDFHx1``
     - 10,272
     - Floorplan script
   * - Standard cells with scan
     - 5,390.8 um2
     - Measured in the database
   * - Taps and end caps
     - 2,862 cells, 83.5 um2
     - Estimated from rows and tap pitch
   * - Free area at 50 %
     - 10,959.9 um2
     - Twice the cells, after rounding
   * - Macros
     - 3,779.3 um2
     - 12 x 8.36 x 33.6 and 4 x 6.08 x 16.8 um
   * - Core
     - 171.666 x 85.860 um
     - Width ``sqrt(2 x core area)``, at least the macro row
   * - Die
     - 173.826 x 88.020 um
     - Core and a margin of 1.08 um (4 rows)

The first estimate of the plan (5,000 um2 of cells, a core of 166 x 83 um) was close: the
measured area is 8 % higher, all of it scan, and the core is set by the macro row's width.

Macro row and channels
----------------------

Each RAM has all its pins on one 33.6 um (or 16.8 um) edge on M4, so RAMs stand in facing pairs:
the west RAM mirrored (``MY``, pins east), the east one upright (``R0``, pins west), with one
channel between them. Pairs stand back to back. The four FIFO RAMs form one such pair of columns,
two high, which is exactly as tall as a 128x64.

A channel holds its pair's read registers (up to 128), the address and enable drivers, and the
hold buffers that the RAMs' 50 ps hold needs, about five per switching input. We size channels so
that this content fills at most 55 %, which gives 8 um for a 128x64 pair and 10 um for the FIFO
stack. The row is then ``12 x 8.36 + 2 x 6.08 + 6 x 8 + 10 = 170.48 um``. Width beyond that goes
evenly to the seven channels (0.17 um each in the recorded run).

- Macros keep a halo of 1.08 um at the sides and 0.54 um above and below. Rows are cut there.
- During global placement each channel carries a partial blockage at 55 %. The detailed placer
  treats partial blockages as full ones, so they are removed before legalisation.
- The row sits on the core's west and east edges, so no short row is left beside it.
- The top 6 um of the core over the ``rx_*`` pins carries a partial blockage at 50 % during global
  placement. The input registers and, after the tree, their hold buffers (about 1,100) crowd the
  rows under those pins, where the router's last violations lay in ``lane-base-8``.

Strip revision
--------------

The transmit DSP south of the row grew, so the partition's second revision gives up a full-width
strip at its south edge. The strip's area is 9 % of the base's free area:
``0.09 x 10,959.9 / 171.666 = 5.75 um``, or 21 rows of 0.27 um (5.67 um, 8.88 %), the nearest whole
number of rows. The base's macro row stands that high above its core's south edge (21 rows and
0.018 um, where the macro placer snapped it, and never lower than 20 rows), so in the strip
revision the register files keep their places and sit on the new south edge. Both revisions are delivered.

The strip revision is an ECO on the base's databases, not a new synthesis. Its floorplan is the
base's floorplan database, the netlist as synthesised and swapped to scan, with the strip cut off,
and the base's power-grid, placement and clock-tree stages then run on it unchanged, at four
threads. Only buffers, sizes and hold cells may differ from the base's final database. The RTL,
the base's scripts and its databases stay as they are, so ``make lane`` still rebuilds the base
unchanged, and the strip needs no RTL or test change. The strip's targets are in
``flow/ifec_lane_strip.mk`` and its settings in the ``STRIP`` section of ``config.tcl``.

.. list-table:: Outline, runs ``lane-base-6`` and ``lane-strip-2``
   :header-rows: 1

   * - Quantity
     - Base
     - Strip
   * - Die
     - 173.826 x 88.020 um, from y = 0
     - 173.826 x 82.350 um, from y = 5.670 um
   * - Core
     - 171.666 x 85.860 um
     - 171.666 x 80.190 um
   * - Rows below the macro row
     - 21
     - 0
   * - Free area (core less macros)
     - 10,959.9 um2
     - 9,986.6 um2 (8.88 % less)
   * - Cells and taps of the frozen netlist
     - 5,469.4 um2, 49.9 %
     - 5,469.5 um2, 54.8 %
   * - Cells and taps after placement
     - 5,788.2 um2, 52.8 %
     - 5,779.2 um2, 57.9 %

Origin
~~~~~~

The strip revision keeps the base's coordinate frame: its die runs from y = 5.67 um to 88.02 um, so
every north and east pin keeps the base's coordinates to the nanometre. OpenROAD's abstract
writer takes the die's upper corner as the macro's size and writes no origin, which holds only for
a die that starts at 0, 0. The strip's abstract therefore gets ``ORIGIN 0 -5.67`` and its own size,
173.826 x 82.35 um, while its geometry keeps the base's numbers. A top that places a strip
partition 5.67 um higher than a base one keeps the partition's north edge, and so its north pins,
exactly under the spine. OpenROAD reads the origin so: an instance of the abstract placed at
y = 100 um spans 100 to 182.35 um, with ``clk_lane`` at its top.

Pins and supply straps
~~~~~~~~~~~~~~~~~~~~~~

North and east pins stay where they are. South pins keep their order and x and move up with the
edge by 5.67 um. The M6 supply straps, which are the partition's supply pins on its east and west
edges, count their offset from the core's south edge, which moved, so the strip revision sets it
to 0.243 um (the base's 0.513 um less 5.67 um, modulo the 5.4 um pitch) and every strap above the
strip stays where the base has it. The one pair of straps inside the strip is gone.

East pins stand above the midpoint of the strip revision's outline: the outline runs from 5.67 um
to 88.02 um, its midpoint is 46.85 um in the base's frame, and the lowest east pin is 6 um above
that (52.85 um), which keeps every east pin in the northern half of both revisions.

Input band
~~~~~~~~~~

The rows that the strip gives up held logic in the base, and that logic now sits above the macro
row, where the base has the same area as before. Under the west ``rx_soft`` pins this filled a
band of 80 x 18 um to 58 % at placement and 72 % after the inputs' hold buffers, against 50 % and
62 % in the base, and the first global route overflowed there by 3,035 (run ``lane-strip-1``). The
strip's floorplan therefore gives that band a partial blockage at 50 % for global placement, which
the placement stage removes with the channels' caps. The strip then routes globally without
overflow (run ``lane-strip-2``). No other band is capped: a partial blockage counts its capped
share as fixed area, so each cap raises the placer's density everywhere else. With the input band,
the channels and the north band the placer fills 72.2 % of the area left, against the base's
61.1 %; with two more bands (east, and over the RAMs' tops) it was 88.0 % (run ``lane-strip-14``).

Scan chains
~~~~~~~~~~~

The scan connections are part of the frozen netlist. The strip revision therefore stitches its
chains in the order of the base's final database, flop by flop, in place of the stitching by
location, and keeps them after the tree, where the base stitches again by clock arrival. It
stitches them before its global placement, so that the placer lays each hop with the other nets:
stitched after it, as the base stitches by location, the hops ran between the places that the
strip's placer had given the flops without seeing the chains, and the nets with a scan input
spanned 161,000 um against the base's 89,000 um (run ``lane-strip-14``, 86,000 um since). Each
hop that the new tree leaves short of hold gets hold buffers from the stage's repair.
The stage scripts stay the base's: ``strip_stage.tcl`` runs them and replaces only the two
stitching procedures once a stage has read them.

What is kept, and how it is checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kept
     - Check
   * - The logic of the base's final database, scan chains included; only buffers, sizes and
       hold cells change
     - Sign-off ``frozen`` (ports, logic, pin order) against the base's ``final.odb``, and ``equiv``
       against the base's synthesised netlist, configuration ``signoff/ifec_lane_strip.toml``
   * - North and east pins, coordinates to the nanometre
     - ``make check-pins-strip``, on the abstracts
   * - Edge and order of every pin
     - Sign-off ``frozen``, ``pin_order``
   * - 55 % of the free area
     - ``make check-utilisation-strip``, on the placed database
   * - Die area
     - Sign-off goal, at most 14,315 um2

Sign-off's ``logic`` item also lets inverter pairs, cloned gates and swapped pins through, which
the strip revision may not have. The repair after the tree and at global routing can clone gates
and swap pins where setup fails, so their logs are read for both in each strip run. Neither did
either in runs ``lane-strip-1`` to ``lane-strip-3``.

Pins
----

The pin order is one list, ``flow/pin_order.tcl``, that both levels read: the top places
``eqN_soft`` above lane ``N`` in the same order and takes ``rsd_*`` into the spine in it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Place
   * - North, west part
     - ``rx_soft[0]`` to ``rx_soft[575]``, ``rx_valid``
     - M5
     - From 4 % of the width, every third track (0.144 um)
   * - North
     - ``clk_lane``
     - M5
     - Midway between the two groups
   * - North, east part
     - ``rsd_data[0]`` to ``rsd_data[179]``, ``rsd_valid``, ``rsd_cw_start``, ``rsd_marker``
     - M5
     - From 68 % of the width, every fourth track (0.192 um)
   * - East, from the north
     - ``seq_cmd_*``, ``dsk_rd_en``, ``rst_lane_n``, ``seq_mk_*``, ``dsk_locked``, ``dsk_marker``
     - M4
     - 0.384 um apart, the lowest 6 um above the strip outline's midpoint
   * - South, from the west
     - ``scan_in[i]`` and ``scan_out[i]`` of chains 0 to 7, ``cfg_*``, ``sts_*``, ``scan_en``,
       ``test_mode``, chains 8 to 15
     - M5
     - Evenly over 96 % of the width

Each chain's two pins sit under the stripe of flops that it stitches, chain 0 in the west. North
and east pins keep their coordinates in the strip revision, and south pins move up with the edge
(see `Strip revision`_).

Power grid
----------

- M1 and M2 rails on every row.
- M5 straps (0.12 um, VDD and VSS 0.072 um apart, pairs every 5.4 um) and M6 straps (0.288 um,
  pairs every 5.4 um) over the whole core, M6 extended to the die edge. The M6 straps are the
  partition's supply pins, which the top joins from M7.
- Each RAM's M4 supply bars take vias from the M5 straps that cross it. The flow fails if a RAM has
  no via on either supply, or if any supply pin is left unconnected.
- The RAMs cut the rails of the rows in the channels, which then draw only on the strap pairs that
  cross the channel. Where a channel's rows end more than 2 um from a pair, the channel gets a pair
  of its own near that end (seven pairs in each revision), over the macro row and the rows in the
  RAMs' halo above and below it, within the core: those rows belong to the channel too. Straps
  every 2.7 um over the whole core doubled the router's work (``lane-base-7``).
- The core's edges follow the same 2 um reach. The last pair of the 5.4 um pitch stands 3.97 um
  short of the core's east edge, so the east edge gets a copy of that pair near it, over every row
  that no RAM and its halo cut there, less 2 um of rows either side of the east signal pins (their
  M4 wires meet no via stack): three pieces in the base, two in the strip. The west edge's rows
  end 0.3 um from the first pair and get none.
- The tree's buffers, the largest currents, stand on strap pairs: each one is moved onto the nearest
  pair after the tree, and each RAM clock buffer goes to the first whole row above its RAM.

The drop is estimated after the tree (``ir_estimate.tcl``, default activity, the M6 pins as
sources). On the tree of ``lane-base-9`` the channel pairs and the moved buffers took the estimate
from 0.71 % to 0.57 % on VDD and from 0.66 % to 0.58 % on VSS. Sign-off read about 1.2 times the
estimate in ``lane-base-6``, and 0.88 to 0.93 times it in ``lane-base-17``. The stage stops on an
estimate over the partition's share. On the strip's tree (``lane-strip-15``) the channel pairs'
span over the halo rows took the estimate from 0.672 % to 0.567 % on VDD, where the worst pin had
been the east end of a channel's top row (the estimate on one placed tree with the grid rebuilt
both ways in a scratch session); the strip's tree built with it reads 0.607 % on VDD and 0.650 %
on VSS, and the base's 0.571 % and 0.585 % (``lane-base-18``). The same flow's strip tree on
another machine read 0.668 % on VDD and 0.702 % on VSS, the latter at the core's north-east
corner, beyond the last pair; with the edge pair (the grid rebuilt on that tree in a scratch
session) it reads 0.665 % on VSS, and the base's tree 0.505 % where it read 0.583 %. The worst
pins that remain on the strip's tree are a cluster of fourteen BUFx5 placement buffers in the rows
just above the bypass RAMs (x 21 to 26 um, y 42 um), under a regular grid.

Signal routing uses M2 to M6, clocks M4 to M6. The partition's share of the static IR drop is
0.75 %. Sign-off feeds each supply at the M6 pins, where the top joins them, so the lane needs no
power sources of its own. The RAMs count with the specification's power for each size.

Clocks, scan and threshold voltage
----------------------------------

``clk_lane`` enters at its north pin between the two pin groups, and the partition builds its own
tree from there. The tree estimate uses M5's resistance, not the platform's 51 ohm/um. The RAM
clock pins are taken off the tree before clock tree synthesis, to avoid a separate macro tree that
arrives far from the flops. Afterwards each RAM gets a ``BUFx12f`` of its own near its clock pins,
in the first whole row above the RAM, driven from the net three levels above the register leaf
nearest to it. The RAMs hold their inputs
for 50 ps and their two clock pins load 50 fF, so they are clocked about 20 ps ahead of the flops that
feed them, and their read path gains the same time. Taken from the leaf itself, the RAMs arrived
up to 45 ps after those flops and needed about five hold buffers on every input. Timing is repaired
after the tree, setup first, then hold with a 10 ps margin, which the flat top's hold needs.

Clock gates are the kit's ``ICGx2`` cell behind the ``clock_gate`` wrapper, with the test enable
from ``scan_en`` or ``test_mode``.

Synthesis maps every flop to ``DFFHQNx1`` or ``x2`` (``DFFHQx4`` is barred, since it has no scan
twin). At the floorplan the flow swaps each to ``SDFHx1`` or ``x2`` under the same name and ties
``SE`` to ``scan_en``. The kit's scan flops have only ``QN``, so chains invert. There are 16 chains,
stitched twice:

- After global placement the flops are grouped by clock domain (the clock gate or port that their
  clock comes from), the domains taken from west to east. Each domain is cut into vertical stripes,
  one for each chain that it fills, and runs north through the west half of a stripe and back south
  through the east half. The whole order is then cut into 16 chains of equal length. Each
  ``scan_out`` port leaves its constant driver from synthesis, tie cell and buffer included.
- After the clock tree the chains are stitched again, in the same way but with clock leaves (the
  flops of one leaf buffer) in place of flops. Within each chain the leaves, and the flops within a
  leaf, follow each other by falling clock arrival, so that a shift hop never launches earlier than
  it captures. Port buffers stay, and buffers that served shift inputs alone are removed. Each
  chain's head and tail are port registers, so they are taken from the flops whose clock arrival
  lies nearest the registers' mean, and the one hop after the head and before the tail that this
  leaves short of hold gets buffers from the repair.

A chain never ends on a synchroniser's first stage.

Synthesis and placement use LVT only. RVT and SLVT are loaded and kept for the Vt swap of timing
repair after the tree, where SLVT is capped at 32 % of cells.

Constraints
-----------

``clk_lane`` is 846.2 ps in ``func`` and 10 ns in ``shift``, with 25 ps setup and 8 ps hold
uncertainty. Cells and nets take 5 % early and late derates, and the register files, which have only
a typical view, 10 %. In ``func``, ``scan_en`` and ``test_mode`` are held at 0, in ``shift`` at 1.
The flow itself leaves both free, so that the QN to SI paths get hold repair, and cuts the paths
from the two ports, which sign-off holds constant in every mode.

Port delays count from the mean clock arrival at the registers. Each budget leaves the partition
what the top does not use of the 821.2 ps that remain of the period after uncertainty.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Outside
     - Left inside
     - Reason
   * - ``rx_*`` in
     - 420 ps
     - 401 ps
     - The top has no flop on the equalizer bus: its 300 ps input budget, the top's port buffer and
       about 90 um of spine wire
   * - ``rsd_*`` out
     - 500 ps
     - 321 ps
     - The top's first spine stage is just above the partition; the output register sits at the
       pins
   * - ``seq_cmd_*``, ``dsk_rd_en``, ``rst_lane_n`` in
     - 500 ps
     - 321 ps
     - Registered broadcasts from a stage halfway between the spine's centre and the lane, about
       365 um, and at most one gate
       before the first flop in the lane
   * - ``seq_mk_*``, ``dsk_locked``, ``dsk_marker`` out
     - 450 ps
     - 371 ps
     - About 700 um to the sequencer and deskew controller and their setup
   * - ``cfg_*`` in
     - 200 ps
     - 621 ps
     - ``cfg_lane_id`` is tied at the top, and ``cfg_groups`` leaves a register of the south
       channel's pipeline beside the lane
   * - ``sts_*``, ``scan_out*`` out
     - 450 ps
     - 371 ps
     - A register of the south channel's pipeline beside the lane
   * - ``scan_in*``, ``scan_en``, ``test_mode`` in
     - 500 ps
     - 321 ps
     - From the top's test ports or the neighbouring lane

In ``shift`` every port gets 4 ns of the 10 ns, as at the top. Every input is driven by a
``BUFx4`` and every output loads 4 fF. The minimum delays are 0, which is the most pessimistic
case for hold.

``cfg_*`` first had 500 ps like the other inputs. The lane compares ``cfg_lane_id`` with the voted
lane field without a register, and that path missed by 139 ps at placement. 200 ps is what the top
needs for a register beside the lane, so the budget was set there and the path closes.

Routing and hand-off views
--------------------------

Each stage after the tree is one script with its own database, rerun by a content key as before.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Notes
   * - Global route
     - ``6_grt.odb``
     - Layer adjustment 0.20 on M2 to M6, repair of slew, setup (5 ps margin) and hold (10 ps),
       incremental routes; fails on any overflow
   * - Detailed route
     - ``7_drt.odb``
     - 8 threads, fixed, since the result depends on the count; fails on any violation
   * - Fill
     - ``8_fill.odb``
     - ``FILLER`` and ``FILLERxp5`` of all three Vt flavours, no decap
   * - ECO
     - ``9_eco.odb``
     - By hand after a sign-off run: repair against sign-off's extraction, touched nets rerouted
   * - Final
     - ``final.odb``
     - From the ECO database where one exists, with ``views/final.v``, the SDC as read and one
       SPEF for each corner role

The placement keeps its adjustment of 0.30, which it reads for routability. At global routing
0.30 left six overflows on M5 over the east FIFO RAMs.

The GDS is streamed from ``final.def`` with the platform's KLayout layer map, the LEFs given by
absolute path, and the kit's cell layouts of all three flavours. The register files have no
layout and stay empty. Port shapes come out of the DEF on the pin datatype only, so they are copied
to the drawn datatype of their metal.

The top reads these views from ``build/ifec_lane/VARIANT/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Written by
   * - ``ifec_lane.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``ifec_lane_slow.lib``, ``ifec_lane_typical.lib``, ``ifec_lane_fast.lib``
     - ``write_timing_model``, one session for each, with only that corner's Liberty loaded
   * - ``ifec_lane_slow.spef`` and the others
     - OpenRCX on ``final.odb``; the kit has one rule set, so all three are equal
   * - ``final.v``, ``ifec_lane.sdc``
     - ``write_verilog`` and ``write_sdc`` in the final stage

The Liberty sessions read ``func.sdc`` without its ``set_driving_cell``, because the timing model
would count the port's driver into every arc from an input and so hide hold at the top.

What was run
------------

The flow has been run at full size from synthesis to the final database and its views, and judged
by a whole sign-off run (see ``runs/``). Every figure on a path through a RAM rests on the register
files' typical-only view and is an estimate.
