lane-base-5: scan by clock leaf, RAM clock buffers, routed to sign-off
======================================================================

The lane flow from synthesis to a signed-off layout candidate, on the RTL as committed after the
``am_lock`` counter fix (29,114 cells after synthesis, 10,272 scan flops, core 171.666 x 85.860 um
as before). This run fixed the two defects that ``lane-base-4`` left open, added the stages from
global routing to the hand-off views, and was judged by a whole sign-off run.

.. image:: lane-base-5.png

Scan outputs
------------

The stitching moved each ``scan_out`` port to its chain's last flop but left the port's old
constant driver (``TIELOx1`` into ``BUFx2``) and its net, still named ``scan_out[i]``, in the
database. ``write_verilog`` then drove each scan output twice, and ``make scan-shift-lane`` stopped
on 16 nets with two drivers. The stitching now removes the driver back to the tie cell, each
buffer with the net that it drove, while nothing else reads that net. On the placed database the
check then passed::

   ifec_lane: 16 chains, 10272 flops, lengths 642 to 642, clocks clk_lane
   SCAN SHIFT PASS: 16 chains, 706 bits each, 1349 cycles

Hold buffers
------------

``lane-base-4`` needed 7,566 hold buffers after the tree, almost all on shift hops from ``QN`` to
``SI`` between flops of differently gated trees. We tried the following, one stage run each, with
the flow otherwise unchanged.

.. list-table:: Clock tree stage, placement parasitics
   :header-rows: 1

   * - Chains and RAM clocks
     - Hold buffers
     - Cells
     - Setup WNS
     - Hold WNS
   * - Stripes by location, RAMs on the nearest leaf (``lane-base-4``)
     - 7,566
     - 40,209
     - +17.8 ps
     - +3.2 ps
   * - Stripes within each clock-gate domain
     - 6,534
     - 39,148
     - +29.3 ps
     - +6.3 ps
   * - Domains at placement, restitched by leaf and arrival after the tree
     - 5,747
     - 38,364
     - +10.7 ps
     - +8.0 ps
   * - As above, each RAM on its own ``BUFx8`` two levels above its leaf
     - 4,080
     - 36,758
     - +39.0 ps
     - +6.8 ps
   * - Own ``BUFx12f``, four levels above
     - 4,693
     - 37,354
     - +2.0 ps
     - +5.5 ps
   * - Own ``BUFx12f``, three levels above (kept)
     - 1,863
     - 34,535
     - +37.6 ps
     - -11.0 ps

Sorting by clock-gate domain alone saved only 14 %. Flops of one gated tree still differ by up to
45 ps at FF, so neighbouring flops on different leaves needed buffers as before. The chains are
therefore stitched again once the tree is built: clock leaves take the place of flops in the
domain and stripe order, and within each chain the leaves, and the flops within a leaf, follow each
other by falling clock arrival. After that, 36 buffers remained on shift inputs.

Most of the rest sat on the RAM inputs. The RAMs hold their inputs for 50 ps, and on the nearest
leaf their clock came 15 to 45 ps after the flops that feed them, with their 50 fF of clock pins
slowing that leaf. Each RAM now has a buffer of its own beside its clock pins, fed from higher in
the tree. Two levels up, the long wire to the buffer still made the RAM late (449 buffers on RAM
paths). Four levels up, the added wire slowed the free clock's root, the input registers came
later and needed more buffers. Three levels up clocks the RAMs about 20 ps ahead of the flops that
feed them and left no hold buffer on a RAM input.

A trial that also took leaves made up mostly of input registers one level up the tree was
dropped: the input registers' hold improved, but the paths out of them lost as much.

The hold repair of the kept run reached its 10 ps margin, and the legalisation after it left
-11.0 ps on the ``rx_soft`` inputs, which the repair at global routing closed.

What remains is mostly the input registers. Inputs may change at the mean clock arrival (a minimum
input delay of 0), and the ``in_soft`` registers sit at the far end of the free clock's tree, up to
35 ps after that mean at FF, so each needs a few buffers.

Global routing
--------------

At the placement's layer adjustment of 0.30, the router ended its 50 extra rounds after 17 minutes
with six overflows on M5, all over the east FIFO RAMs, where the deskew FIFO's write data
(``sel_data``) crosses them::

   M5              301746        107295           35.56%             0 /  1 /  6
   [ERROR GRT-0116] Global routing finished with congestion.

The global routing stage now uses 0.20, and routed without overflow in 40 s. The repair after it
fixed 12 slew violations and added 1,051 hold buffers.

::

   M2              269841        133285           49.39%             0 /  0 /  0
   M3              402496        204636           50.84%             0 /  0 /  0
   M4              308434        143024           46.37%             0 /  0 /  0
   M5              337211         86319           25.60%             0 /  0 /  0
   M6              281790        102140           36.25%             0 /  0 /  0
   Total          1599772        669404           41.84%             0 /  0 /  0
   before repair: setup WNS 11.2 ps, hold WNS -38.5 ps
   setup WNS (ps): -29.9
   hold WNS (ps): 9.4
   cells: 36318

.. image:: lane-base-5-congestion.png

The picture shows the routing grid's usage over capacity as the database stores it, in tiles of
8 x 8 grid cells, each tile coloured by its most used layer (green under 70 %, yellow to 85 %,
orange to 100 %, red above). The red tiles lie over the RAMs. The router's own report for the same
routes has no overflow, so the stored figures there do not measure overflow.

The one setup miss (-29.9 ps) is the path from ``scan_in[5]`` to the first flop of its chain, in
the flow's timing, where ``scan_en`` is free. The restitched chain starts at its latest leaf, which
can lie far from its port, and the hold buffers that the port's minimum delay of 0 asks for come on
top of the wire.
