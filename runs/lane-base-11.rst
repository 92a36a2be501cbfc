lane-base-11: the partition rebuilt from synthesis, with the last ECO's bound on long nets
=========================================================================================

The partition's whole flow from synthesis on a new machine with an empty build folder
(``make lane VARIANT=base``, eight threads), started on commit ``be6bcef`` with the last ECO
round's long-net buffering of commit ``c970072`` and ``821a5a6`` in the working tree; the later
stages ran on the scripts of the commits named below. Against ``lane-base-10`` it changes:

- the last ECO round also buffers each net of at most four loads whose far load lies over 70 um
  from its driver and whose slew is over half the limit on the extraction (``lane-base-10`` left
  one such net, a 118 um two-pin net from a placement repair ``BUFx3``, at 0.469 ns after the
  round's whole reroute);
- the second ECO round routes every signal wire from fresh global routes from the start
  (commit ``7b22765``), since its local reroute stopped on ``DRT-1231`` and ``DRT-0206`` in
  ``lane-base-10`` before the same whole reroute made the database.

Figures
-------

.. list-table:: Setup and hold WNS, all corners, 5 % derates
   :header-rows: 1

   * - Stage
     - lane-base-10
     - lane-base-11
   * - Synthesis, cells
     - 29,114
     - 29,114
   * - Placement, setup / hold (ideal clocks)
     - +82.6 / -13.9 ps
     - +82.6 / -13.9 ps
   * - Clock tree and repair
     - +39.7 / -9.8 ps
     - +39.7 / -9.8 ps
   * - Drop estimate after the tree, VDD / VSS
     - 0.60 / 0.57 %
     - 0.599 / 0.573 %
   * - Global route, before repair
     - -106.7 / -14.9 ps
     - -106.7 / -14.9 ps
   * - Global route, after repair (last round)
     - +1.9 / -2.9 ps
     - +4.6 / -8.2 ps (round 1: +6.8 / -3.4 ps)
   * - Global route, cells / area / overflow
     - 
     - 37,419 / 6,176.3 um2 / 0
   * - Detailed route
     - 8 rounds to 0 violations (40 minutes)
     - 8 rounds to 0 violations (65 minutes)
   * - ECO round 1, flow's extraction before it, setup SS / hold FF
     - +0.6 / -6.4 ps
     - +6.8 / -16.3 ps

Up to the first global route the run repeats ``lane-base-10`` exactly; its global-route repair
rounds end elsewhere (+4.6 / -8.2 ps against +1.9 / -2.9 ps), although none of the global-route
stage's inputs in the repository (``grt.tcl``, ``func.sdc``, the kit scripts and its sections of
``config.tcl``) changed between the two runs. The cause was not found (the machine and its
OpenROAD build are new, which was not compared further), and the layout from there is a new one. Detailed routing fell as follows::

   22275  4948  4484  256  16  1  1  0

ECO
---

The first round found the flow's extraction of the filled database at +6.8 ps setup at SS and
-16.3 ps hold at FF, upsized two leaf buffers (worst clock pin slew 60.9 ps), moved 146 of the 812
port registers to a leaf nearer the registers' mean clock arrival (318.1 ps), changed 417 cells
and routed all 39,247 signal nets again from fresh global routes, to no violations (71 minutes).

Its session then stopped with ``can not find channel named "file4"`` after writing
``9_eco.odb``. OpenROAD reads a script incrementally, and ``eco.tcl`` was rewritten (commit
``7b22765``, the second round's routing) while this round ran: the session's reader, at its old
offset, took a stretch of the script's tail a second time and failed on a channel closed already.
``9_eco.odb`` was written before that and reads back whole (183,295 instances). Since the change
lies inside the second round's branch of the script, the first round's key was stamped again for
the new script and its database kept, rather than routed again. From here on no script of a
running stage is edited.

The second round, on the extraction of ``9_eco.odb`` (+2.3 ps setup at SS, -6.3 ps hold at FF),
changed 82 cells and routed every signal wire again from fresh global routes from the start, to no
violations in eight passes (66 minutes)::

   22870  5055  4477  211  11  7  7  0

It also reported 107.2 ps of clock slew at SS: the first round's port-register move had put 71
sinks, the output registers ``rsd_data[139]`` to ``rsd_data[167]`` among them, on one ``BUFx8``
leaf (``clkbuf_leaf_151_clk_lane_regs``), and the second round moves no clocks. The last round now
splits such leaves (commit ``34244b0``).

The flow's extraction of the second round's result, ``10_eco.odb``, reads +11.9 ps setup at SS and
+1.1 ps hold at FF, and slew up to 410.8 ps at SS (``_33153_/A2``, 127 um from its ``BUFx3``
driver ``place2314``) with six more pins near or over the limit, all on nets of 95 to 151 um.

Last ECO round
--------------

Its first try split two clock leaves (``clknet_leaf_151_clk_lane_regs`` into four copies of its
driver, the old leaf removed; two flops of ``clknet_leaf_19_u_cw_gearbox.clk_b`` onto one copy),
found 157 long nets over 70 um and 160 ps, and stopped while buffering them::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output4351/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _01697_

``output4351`` is a port buffer, which the round holds. The round now leaves the pins of held
cells out of both buffer kinds (commit ``64c13a4``) and was run again.

The second try (commit ``64c13a4``) split the same two leaves into five copies, buffered 157 nets
(six over 90 % of the slew limit, 151 long nets over 70 um and 160 ps), repaired hold at a 10 ps
margin (+10.0 ps on the placement's estimate), changed 434 cells and routed all 39,318 signal nets
again, to no violations in eight passes::

   22981  5276  4775  215  34  6  6  0

The flow's extraction of the final database reads +8.7 ps setup at SS and -1.0 ps hold at FF on
one endpoint; 38,197 cells, 6,246.2 um2, 18 SLVT cells.

.. image:: lane-base-11.png

The picture was drawn by ``flow/common/layout_image.py`` from the final DEF.

Sign-off of the final database
------------------------------

``signoff run signoff/ifec_lane.toml -j 12 --record`` on the final database, GDS and views
(flow of commit ``64c13a4``), 19 minutes beside the own checks: 25 checks passed, among them
``ir``, ``lvs``, ``drc``, ``equiv``, ``routing``, ``gatesim`` and ``electrical``'s slew items
(``electrical`` failed only on its pending row of ``lane-base-10``, which no longer fails).
Open::

   fail hold/func/FF: -0.001027 ns (at least 0), u_aligner.stage_out[539]$_DFF_P_/QN to al_soft[539]$_DFF_P_/D; 1 of 21737 endpoints miss
   fail hold/shift/FF: -0.001027 ns (at least 0), the same endpoint
   fail port_skew/func/SS/clk_lane: 0.047933 ns (at most 0.04231), rsd_data[171]$_DFF_P_/CLK at 0.3651, mean 0.3172; 22 of 832 port registers over
   fail slew/func/TT: 62.593 ps (at most 60), plain_data[38]$_DFF_P_/CLK; 8 of 10272 pins over

So the long-net buffers closed the slew that ``lane-base-10`` left, and the clock split opened port
skew: the copies of ``clkbuf_leaf_151`` stand at their flops' centres, further from the leaf's
input net, and clock the output registers about 48 ps after the registers' mean arrival. The
split should keep the leaf's arrival (a copy beside the old leaf, or the sinks regrouped under the
old leaf and one copy there), and the hold endpoint needs the round's repair to count the
reroute's drift; neither was run in this session.

Own checks on the final database: ``make scan-shift-lane`` passes (16 chains, 706 bits each,
1,349 cycles: each chain's 642 flops and a margin of 64 bits), and ``make vt-share-lane`` passes
(SLVT 0.0 % of cells, 18 cells).
