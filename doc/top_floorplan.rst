Floorplan, clocking and power grid of the top
=============================================

``ifec_top`` places the eight ``ifec_lane`` partitions in one row, ``u_lane0`` in the west to
``u_lane7`` in the east, all upright (``R0``) so that every partition keeps its north and east pins
on those sides. The spine runs along the die above the row. The equalizer buses come down from the
north edge straight into each partition, and the partitions' outputs turn east along the spine
through two register stages to the RS decoder pins on the east edge. The register port sits at the
west end, and a narrow south channel under the row carries each lane's status and counters.

The flow (``flow/ifec_top``) derives every size below at each run from the partition's abstract,
places the partitions, pins and anchored registers by query, and writes the figures to
``build/ifec_top/VARIANT/reports/floorplan.txt``. The figures here are those of the run recorded
in ``runs/``, which used a partition abstract written from the lane's placed database (see
`What was run`_).

Die
---

The pitch of the row is the partition's width plus a channel of at least 8 um, rounded up to a
multiple of 0.432 um. That multiple is common to the site width (0.054 um) and the M5 track pitch
(0.048 um), so each partition's north pins lie on the top's own M5 tracks and the pins above them
can share their x coordinates exactly.

.. list-table:: Derivation, run ``top-base-8``
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Partition
     - 173.826 x 88.020 um
     - The lane's abstract
   * - Pitch and channel
     - 181.872 um, channel 8.046 um
     - Width plus 8 um, rounded up to 0.432 um
   * - Row
     - 1446.930 um
     - ``8 x 173.826 + 7 x 8.046``
   * - West and east margins
     - 12.636 and 12.690 um
     - 12.7 um on the 0.432 um grid, then two sites east (below)
   * - South channel
     - 10.812 um
     - 10 um on a grid of 8 rows (2.16 um), then lifted 0.012 um (below)
   * - Spine
     - 90.168 um
     - 90 um, the die height rounded to 4 rows
   * - Die
     - 1472.256 x 189.000 um
     - Core 1.08 um (4 rows) inside it

The partition's north pins need not lie on the M5 grid of its own origin (in the first scratch
abstract they were 0.036 um off it), so the row then moves east by whole sites until they do, two sites here.
Its east pins stand on multiples of 0.048 um, while the kit's M4 tracks have an offset of
0.012 um, and the router found no access to them. The row is therefore lifted by a part of a
track until they fall on the top's M4 tracks, 0.012 um here. The row then stands that much off
the top's rows, which the halo keeps apart from it.

The plan's first estimate was 1,450 x 185 um from a 171 x 83 um partition. The measured partition
is larger by its scan flops and wider RAM channels, and the die grows with it.

Strip revision
~~~~~~~~~~~~~~

The strip revision's partition is 173.826 x 82.350 um: it loses 21 rows (5.67 um) at its south
edge, and its abstract keeps the base's frame (``ORIGIN 0 -5.67``), so its north and east pins
have the base's coordinates. The top lays the row out as for the base and then cuts the die by 24
rows (6.48 um) at the south, the nearest cut of at least 5.67 um that is a whole number both of
rows (0.27 um) and of M4 tracks (0.048 um). Every partition's north edge, the spine, the north
pins and the east pins then stand where the base has them relative to the die's north edge, on the
same tracks, and the south channel is 0.81 um lower.

.. list-table:: Strip derivation, floorplan trial on a strip copy of the early abstract
   :header-rows: 1

   * - Quantity
     - Base
     - Strip
   * - Partition
     - 173.826 x 88.020 um
     - 173.826 x 82.350 um
   * - Partition row
     - y 10.812 to 98.832 um
     - y 10.002 to 92.352 um
   * - Spine
     - 90.168 um
     - 90.168 um
   * - Die
     - 1472.256 x 189.000 um
     - 1472.256 x 182.520 um

Spine
-----

The spine is cut into eight bands of equal height, one for each lane's 183 output bits, lane 0 at
the top, in the same order as the RS decoder pins on the east edge. A bus therefore runs east in
its own band and never crosses another.

Each lane's two register stages are found by query: the flops that a partition's ``rsd_*`` pin
reaches are its first stage, and the flops that those reach are its second. Both stages are set
down in the lane's band in pin order, five columns wide, at 40 % and 80 % of the run from the
lane's output pins to the east edge. The last segment is kept the shortest because the 380 ps
output budget leaves it about half a period, while the two flop-to-flop segments have the whole
period.

.. list-table:: Segments of the spine, run ``top-base-8``
   :header-rows: 1

   * - Lane
     - Output pins at x
     - Stages at x
     - Longest segment
   * - 0
     - 148.3 um
     - 677.5 and 1206.6 um
     - 529.1 um
   * - 3
     - 693.9 um
     - 1004.8 and 1315.7 um
     - 310.9 um
   * - 7
     - 1421.4 um
     - 1441.3 and 1461.2 um
     - 19.9 um

Every segment is within the 700 um that the timing budget allows.

Centre, west end and south channel
----------------------------------

- The mode sequencer, the deskew controller, the lane side of the register port and the register
  file are anchored in the lowest band of the spine, 60 um wide, centred on the channel between
  lanes 3 and 4. The register read chain starts and ends there too.
- Each lane's stage of the sequencer and deskew broadcasts (``u_bcast_laneN``) is anchored in the
  same band halfway between the centre and the lane's command pins, so each half of a broadcast
  spans at most about 365 um. Each lane's marker-report stage (``u_east_laneN``, the ten flops
  that its east outputs reach) stands beside it, so the reports too cross at most half the way in
  one cycle. At the centre, as until run ``top-base-11``, the reports from lanes 0 and 7 ran
  700 um in one cycle and missed setup by 74.1 ps at global routing.
- The ``clk_reg`` half of the register port and the register reset synchroniser sit at the west
  end of the same band, next to the ``reg_*`` pins. Only ``clk_reg`` registers and the held
  buses' source registers go there.
- Each lane's two status stages, its three counters and its stage of the register read chain
  (``u_row_laneN``) are anchored in the south channel under the lane, 24 um wide and centred on
  it, near the partition's south pins. A counter's add and saturation and its read then stay
  beside its own registers. The registers' columns spread over the whole 24 um, since packed into
  8 um they left the global router a few edges short there.

Anchored registers are held in place during global placement, which is timing-driven, and are
free again for legalisation and repair. Their logic and the port buffers are placed around them.
The placement estimate takes wire resistance and capacitance as the mean of M4 to M7, the layers
that the top's long nets are meant to use.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - North
     - ``eqN_soft``, ``eqN_valid``
     - M5
     - Exactly above the partition pin that each bit feeds, in the shared pin order
   * - North
     - ``clk_lane``
     - M5
     - Centre of the channel between lanes 3 and 4
   * - East
     - ``rsdN_*``, lane 0 at the top
     - M4 and M6
     - Every second track of each layer (0.096 and 0.128 um), merged by height and spread evenly
       over the spine
   * - West, spine height
     - ``clk_reg``, ``rst_reg_n``, ``rst_lane_n``, ``reg_*``
     - M4
     - 0.48 um apart from the top of the spine
   * - West, row height
     - ``scan_en``, ``test_mode``, ``scan_in[19]``, ``scan_out[19]``
     - M4
     - 0.48 um apart from the top of the row
   * - South
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - M5
     - Straight below lane 0's scan inputs and lane 7's scan outputs
   * - South
     - ``scan_in`` and ``scan_out`` of chains 16 to 18
     - M5
     - At the west end of the chain's stripe, set after global placement

Clocking
--------

``clk_lane`` enters at the centre of the north edge, above the sequencer. A root buffer under the
pin drives a binary trunk that comes down to the partition row and runs along it: two branches
to the quarter points of the row, four to the eighth points and eight taps, one 3 um above the
middle of each partition. Mirrored branches have the same length, and every branch is cut into
equal segments of at most 120 um by ``BUFx12f`` repeaters, so the trunk is balanced by its shape.
Each partition's clock pin hangs on its own tap, and every top flop on the tap of its column, the
columns meeting halfway between partitions. The tree builder then takes the eight taps (and
``clk_reg``) as roots of their own trees.

The tree builder leaves each partition's pin at the head of its tap's tree, about 150 ps ahead
of the tap's flops, and the taps' flops differ by up to 50 ps in depth. The flow then reads each
partition's insertion delay from the clock-tree arcs of its timing model and brings every
partition's registers (pin arrival plus insertion delay) and every tap's own flops to the latest
of them, with chains of ``BUFx4`` between the tap and each part of its tree. The first round
counts 20 ps a buffer. Each later round measures what every chain has added, takes the mean delay
of its buffers from that (25 to 47 ps at the slow corner, the last buffer of a chain driving the
most) and adds or removes buffers at the chain's end. In run ``top-base-12`` all sixteen ended
between 820 and 847 ps. Run ``top-base-11`` counted 20 ps in every round, and its top flops ended
60 ps after the partitions' registers.

Before the balance, a tree buffer further than 30 um from the centre of its loads moves there,
the leaf buffers first and then those above them whose loads lie close together, so that a long
wire between the spine and the south channel comes before the buffer and not after it.

``clk_reg`` enters on the west edge and serves only the register port's ``clk_reg`` half, with a
tree of its own. The two clocks are asynchronous, and every path between them is a crossing of
the register port with a bound and a written reason in the constraints.

After the tree ``::clock_tree_built`` is set and the constraints are read again, so the port
budgets count from the registers' mean clock arrival. The flow keeps ``scan_en`` and
``test_mode`` free from there on, with their own paths cut, so that shift paths get hold repair
together with the functional ones.

Scan
----

Every top flop is swapped for its scan twin at the floorplan. After global placement the
``clk_lane`` flops are cut into three stripes of equal count, west to east, as chains 16 to 18,
and the ``clk_reg`` flops form chain 19. Each chain runs east through the north half of its stripe
and back west through the south half, so that both ends lie at the stripe's west end, and the
pins of chains 16 to 18 are then moved to the south edge there. The partitions' chains 0 to 15
enter below lane 0 and leave below lane 7, so that no chain end runs far to its port. In
functional mode the scan ports are asynchronous ports bounded to one lane period, as the resets
are; in run ``top-base-10`` their paths were cut outright, which left the scan inputs unbounded
into ``clk_lane``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch per net
   * - M1, M2
     - Rails of the top's rows
     - 0.018 um
   * - M5, M6
     - Straps over the top's rows, stopped at the partitions
     - 0.12 and 0.288 um, 5.4 um
   * - M7
     - Straps over the whole die, landed on the partitions' M6 straps
     - 0.544 um, 10 um
   * - M8, M9
     - Mesh fed from the bumps
     - 1.6 um, 10 um

Vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um and between M8 and M9 0.114 um, because
the default via arrays break the kit's cut spacing there. The top grid keeps 0.54 um from the
partitions, except below them, where it keeps 0.2 um. The south channel's last rail (VSS, at
y = 10.26 um) lies 0.55 um below the partition row, and its via stack to the M5 straps reaches
0.023 um above it, so a 0.54 um halo left that rail without straps. It was then fed only at the
row's ends and dropped 20.6 % in run ``top-base-11``. M8 and M9 have no resistance in the
platform's RC settings, so the flow sets 8.4 and 8.9 mohm/sq for its own analysis.

The IR limit of the specification is shared between the levels, 0.75 % in the partition and
2.25 % at the top, since their drops add. We size the bumps from power density. The sign-off
tool's notes (closing, section asap7 at 20,000 cells and more) give 1.3 % for a mesh up to M9 fed
from bumps 50 um apart on each rail at 1.6 W/mm2, with feed points on the straps under a 16 um
pad. The drop scales with density times the square of the bump pitch.

The lane's own sign-off run (its workload, TT) gives 163.4 mW, of which 125.2 mW is the register
files' power. Over the lane's 15,300 um2 that is 10.7 W/mm2, well above the plan's 4 W/mm2, which
counted the register files at their sign-off allowance alone. The pitch must then be at most
``50 x sqrt(2.25 / (1.3 x 10.7 / 1.6)) = 25.5 um``, and we take 25 um. Before that run existed,
an estimate with ``report_power`` on the lane after its clock tree (activity 0.2 at the inputs,
0.15 elsewhere) gave 141 mW and a pitch of 27 um.

- VDD bumps stand on a 25 um grid from (12.5, 12.5) um, VSS bumps on the same grid offset by
  12.5 um in x and y, which leaves 1.7 um between the corners of neighbouring 16 um pads.
- Each bump lands on the nearest M9 strap of its net and is given to sign-off as four feed points
  along that strap under its pad, 2 and 6 um either side of its centre.
- ``make top-bumps`` writes the list to ``build/ifec_top/VARIANT/bumps.toml`` and copies it into
  the top's sign-off configuration as ``power.sources``.

Routing
-------

The top routes signals on M2 to M7 and its clock trees on M4 to M7. The partitions take M1 to M6,
so only M7 crosses them, and a net between the spine and the south channel either crosses a
partition on M7 or runs down a channel. The global router counts M7 as blocked over a macro whose
M6 is obstructed, although M7 is free there. For the global route alone the partitions therefore
take a copy of their abstract without the M6 obstruction, and M6 over them is blocked at the top
instead. Their own master is back before the database is written, and the detailed router works
from the real abstract.

The global router's cells are 0.57 um wide from x = 0. A cell lying wholly inside a partition has
only M7 free, so a pin whose access point falls in one is taken straight up to M7 there, and the
detailed router must then land M6 inside the partition's obstruction. That happened at lane 0,
whose east edge lay 0.072 um beyond a cell boundary (seven M6 shorts in run ``top-base-11``). The
routing view therefore keeps only the outer 0.024 um of each east pin, so that every east pin
falls in the cell astride its partition's edge, and the written guides of the east pins' nets
are checked for any layer above M4 within 1 um inside the edge. The ECO leaves those nets alone,
since it routes without that view. A shifted grid origin was tried first, but the detailed
router keeps its own grid from 0 and did not follow the shifted guides.

Global routing holds back 20 % of M2 and M3 and 10 % of M4 to M7, and over the spine 60 % of M2
and 50 % of M3, so that the spine's long nets go up to layers of half M2's resistance per um.
The south channel keeps its lower layers, which its packed counters need. No overflow is allowed,
and slew, setup and hold are repaired once more on global-route parasitics, setup in at most
three passes, since each move there reroutes. The detailed router runs with 8 threads, a fixed
count since its result depends on it.

Hand-off views
--------------

The top has no abstract or timing model of its own. The final stage writes ``final.odb`` and
``final.def`` ahead of extraction, the netlist ``views/final.v``, the functional constraints as
read after the tree (``views/ifec_top.sdc``) and the extracted parasitics of each corner
(``views/ifec_top_slow.spef``, ``_typical`` and ``_fast``, equal since the kit has one set of
extraction rules). ``final.gds`` is the top streamed with the platform's layer map and cell
layouts, each partition's cell then replaced by the lane's own ``final.gds``.

Partition views
---------------

The top's layout stages read an early abstract and early slow and fast timing models of the
partition, which ``make top-lane-abstract`` writes with ``flow/ifec_lane/abstract_early.tcl`` from
the lane's global-routed database (``6_grt.odb``): propagated clocks, the global route redone for
its parasitics, one corner a session, the constraints of ``func.sdc`` without their driving cell.
The top can so be laid out while the partition is in detailed routing. Pins, outline and
obstructions are fixed at the partition's floorplan and do not change after global routing; its
timing does, by the detailed routes and extraction, so the top's own timing figures are estimates
against the early model. Sign-off reads the lane's final views (``views/``) and its GDS. In
the abstract the supply pins ``VDD`` and ``VSS`` must be the lane's M6 straps, each over its full
length, because the top's M7 straps land on them at every crossing; the lane's power grid makes
its M6 straps the block's pins. The obstructions may cover M1 to M6 and nothing above. Every pin must lie on the top's
tracks once the row is placed, which the floorplan checks for the north (M5) and east (M4) pins
and corrects by moving the row.

What was run
------------

- The whole flow to GDS, against the partition's early abstract and timing model (run
  ``top-base-10``), and a whole sign-off run, whose misses stand in the sign-off pending
  list. Every timing figure of the flow is an estimate on that model.
- Run ``top-base-9`` showed the broadcasts from the centre missing setup by 318 ps
  over 700 um, which brought the broadcast stages above.
- Not run: an ECO of the top, a run against the partition's final views, and the strip revision.
