lane-base-6: the partition routed, filled and signed off as it stands
=====================================================================

The lane flow from synthesis to GDS and hand-off views (``make lane VARIANT=base``) on commit
``e354b64``, the same RTL and flow settings as ``lane-base-5``, then a whole sign-off run. Every
stage up to global routing gave the figures of ``lane-base-5`` again, to the cell, since the flow
runs at a fixed eight threads.

.. image:: lane-base-6.png

Detailed routing
----------------

The router needed 26 rounds and 83 minutes to reach no violations. It fell quickly to about 300
and then stayed near there for six rounds before it cleared them::

   [INFO DRT-0199]   Number of violations = 24549.
   ...
   [INFO DRT-0199]   Number of violations = 327.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 403143 um.
   Total number of vias = 461545.

Fill placed 142,281 filler cells.

Sign-off run on the routed database
-----------------------------------

``signoff run signoff/ifec_lane.toml`` passed 23 checks (lock, placement, size, structure, design,
grid, equiv, lvs, parasitics, corners, crossings, power, coverage, exceptions, macros, constrained,
sdc, routing, bench, gatesim, drc, rtl, mutants) and failed five::

   FAIL  slack        setup/func/SS: -0.014014 ns, in_soft[0]$_DFF_P_/QN to u_aligner.sel_rest[1]$_DFFE_PP_/D; 3 of 21737 endpoints miss
   FAIL  electrical   slew/func/FF: 242 pins over; worst _20446_/C2 0.4611 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk_lane: 0.046534 ns (at most 0.04231), u_decoder_a.rel_pipe[1][12]$_DFF_P_/CLK at 0.357, mean 0.3105
                      slew/func/TT: 60.986 ps (at most 60), u_cw_gearbox.tail[157]$_DFF_P_/CLK; 3 of 10272 pins over
   FAIL  ir           drop/VDD: 1.7677 % (at most 0.75), 12.4 mV at clkbuf_ram_5 (65.664, 38.61)
                      drop/VSS: 1.1411 % (at most 0.75), 7.99 mV at clkbuf_ram_11 (140.346, 38.34)
   ERROR record       runs/signoff.csv has no row for ifec_lane-base

The figures of that run: 29,098 cells after synthesis, 6,211 um2 of cells in a 14,739 um2 core,
59.7 mW, setup slack -14.0 ps, hold slack +5.2 ps.

- Setup: the ``in_soft`` registers sit at the far end of the free clock's tree, 60 ps after the
  aligner's select registers, and ``in_soft[0]`` drives a wide decode through an ``INVx1``.
- Slew: ``place3266``, a ``BUFx10`` that the placement repair added, drives 126 pins of the
  deinterleaver's read multiplexers. Its slew was within the limit on the flow's estimate and not
  on the extracted wires.
- Port skew: two scan-chain heads. The chains are restitched after the tree by falling clock
  arrival, so each chain begins at its latest leaf, and a register fed from ``scan_in`` counts as
  a port register.
- IR drop: the worst points are the register files' own clock buffers (``clkbuf_ram_N``), each
  ``BUFx12f`` beside the clock pins of a RAM pair, where the RAMs leave the M1 and M2 rails short.
- Record: the first whole run of the partition, so no recorded figures existed yet.

ECO
---

The ECO stage (``make lane-eco``) repairs the routed database against sign-off's extraction and
reroutes only the nets it touches. For the port skew it now also moves a port register whose clock
arrival lies more than 80 % of the bound from the port registers' mean to a nearby leaf closer to
it. On sign-off's parasitics the repair inserted 19 buffers on 20 slew violations and 2 for setup
(WNS +9.8 ps), and moved the two chain heads::

   before: setup WNS ss -14.0 ps, hold WNS ff 5.2 ps
   clock leaf buffers upsized: 0, worst clock pin slew 63.7 ps
   port registers: 842, mean clock arrival 342.7 ps, 2 moved to another leaf
   changed cells: 23, nets routed again: 2735

The ECO's routing did not finish, so none of it reached the database:

- The first attempt stopped on a database method that does not exist (``isSignal``).
- The second stopped in its third round on a pin that was not touched::

     [ERROR DRT-1231] Pin u_aligner.stage_out\[91\]$_DFF_P_/SI does not have access point

- The stage now reads that pin from its log, destroys the wires of its cell's nets and routes
  again. That third attempt ended in the router's post-processing::

     Error: rx_soft[215] 1 pin not visited #guides = 19
     [ERROR DRT-0206] checkConnectivity error.

The final database, views and GDS are therefore those of the filled database, and the sign-off
run was repeated on them with ``--record`` to write the partition's figures to
``runs/signoff.csv``. It gave the same five misses less the record, as listed in
``signoff/pending``. The clock slew at TT needs more than the leaf upsizing, since every leaf
driver is already a ``BUFx12f``. The IR drop needs a change to the power grid around the RAMs'
clock buffers and a new run from the power-grid stage.

Own checks on the filled database: ``make scan-shift-lane`` (16 chains, 706 bits each, 1,349
cycles, pass) and ``make vt-share-lane`` (SLVT 0.0 %, pass).
