lane-base-4: reference placement at the committed RTL
=====================================================

The flow from synthesis to placement, and a first clock tree, on the RTL as committed with
``LRP_COUNT`` 1, built from a clean export of an earlier working tree, with the clock tree stage as committed after it. This run sets the figures in the floorplan and clocking section of the
specification.

.. image:: lane-base-4.png

Floorplan and placement
-----------------------

From the stage reports::

   29108 4.64E+03 cells
   scan flops: 10272
   core: 171.666 x 85.860 um, free 10959.9 um2, utilisation 49.9 %
   strip: 21 rows, 5.670 um, free area less 8.9 %
   scan chains: 16, lengths 642 642 642 642 ...
   setup WNS (ss, ps): 67.7
   setup TNS (ss, ps): 0.0
   hold WNS (ps): -14.3
   cells: 34220
   utilisation of free area: 52.8 %

The core is set by the macro row (170.48 um), so the channels got only 0.17 um each beyond their
minimum. The worst setup path runs through the aligner's sync search, from an input register to a
shift select, 13 cells in 730 ps.

Port buffers (about 800) and the placer's repair raised the utilisation from 49.9 % to 52.8 %.
The channels hold 11 % to 22 % cells, well under their 55 % cap: few of the read registers
settle there, because the read data fans out to logic north of the row. Some cells are placed in
the 21 rows under the macros, which the strip revision removes; their netlist stays and is placed
again there.

Checks
------

- ``scripts/check_floorplan.tcl``: all 15 items pass. The same script with ``CHECK_DAMAGE=1``,
  which turns one bypass RAM to ``R0`` and moves ``rst_lane_n`` to y = 20 um, fails on
  orientation, keep-out, channel count and east pins (4 failed).
- ``signoff run --early`` on ``4_place.odb``: SIGNOFF PARTIAL with lock, placement (taps), sdc,
  constrained and exceptions passing, 43,912 timed endpoints in both modes.
- A global route of the placed database outside the flow (M2 to M6, adjustment 0.3): no overflow,
  44.7 % of the resources used, M2 53 %, M3 52 %, M4 51 %, in 2 min 34 s. The clock nets were
  still unbuffered (5,562 and 3,581 sinks on the two largest).

An earlier run on uncommitted decoder RTL (``lane-base-3``, nearly the same netlist) left one
overflow on M4 in one tile just below the deinterleaver RAMs, where their read data leave the
pins, after 50 rounds and 12 minutes. It did not recur here.

Clock tree
----------

The first attempt of the clock tree stage stopped in hold repair::

   [INFO RSZ-0046] Found 3476 endpoints with hold violations.
   0 |  ... | -935.649 | ... | u_deskew_fifo.g_ram[2].u_ram.u_macro/wdata_in[4]
   [ERROR RSZ-0060] Max buffer count reached.

The RAM clock pins had been hung on the first net below the root buffer, with 28 loads and
684 fF, and the wire to the FIFO RAMs gave their clock a 1,001 ps slew and a 1,110 ps arrival.
The search for a leaf of the register tree now passes through every buffer below the RAM's old net
and takes the nearest net that clocks flops. With that, setup met and hold went from -79 ps to
the 10 ps margin, but the repair again stopped at its default cap of 20 % of the instances: 3,664
endpoints, almost all of them SI pins. The cap was raised to 30 %, and the stage completed::

   RAM clock pins joined to the register tree: 32
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 7566 hold buffers.
   setup WNS (ps): 17.8
   setup TNS (ps): 0.0
   hold WNS (ps): 3.2
   cells: 40209
   SLVT: 0 cells, 0.0 %

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - Setup WNS at SS
     - +67.7 ps (ideal clocks)
     - +17.8 ps
   * - Hold WNS at FF
     - -14.3 ps (ideal clocks)
     - +3.2 ps
   * - Cells without taps
     - 34,220
     - 40,209
   * - SLVT share
     - 0
     - 0

Both columns are on placement parasitics. The hold figure fell from the 10 ps margin to 3.2 ps in
the legalisation after repair.

Open points
-----------

- 7,566 hold buffers are a fifth of the cells, and almost all serve shift paths from QN to SI:
  neighbouring flops of one stripe sit on different gated trees (``clk_fec``, ``clk_plain``, the
  gearbox gates and the free clock) whose latencies differ. Chains ordered by clock tree leaf, or
  stitched after the tree, should need far fewer. Not tried yet.
- The clock tree is built without the builder's dummy loads, because it finds no layout for its
  inverter (CTS-0118).
- The reported skew (274 ps) is between a register and a clock gate's clock pin, not between
  registers, and signoff's clock checks have not been run.
- Global routing after the tree, detailed routing, extraction, and timing at the FF corner with
  extracted parasitics were not run.
