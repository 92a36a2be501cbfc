lane-base-12: the partition with its ECO in two rounds
=====================================================

The partition's whole flow from synthesis on a new machine with an empty build folder
(``make lane-fill VARIANT=base``, then ``make lane VARIANT=base``), twelve threads, on the flow of
commit ``649af71`` (ECO) with the later commits named below. Against ``lane-base-11`` it changes:

- twelve threads in every stage in place of eight (the machine had nothing else to run at first);
- the second ECO round, which repaired timing and routed every signal wire again, is gone: its
  ``repair_design``, setup and hold repair now run in the last round, which works on the first
  round's result (each whole reroute took over an hour and moved slack by a few picoseconds);
- the first round moves a port register only onto a leaf of fewer than 30 sinks (1.5 clusters):
  in ``lane-base-11`` it put 51 on one ``BUFx8`` leaf of 20, whose clock slew then reached 107 ps
  at SS;
- the last round's copies of a leaf over the clock slew bound stand beside the leaf's driver, in
  at least two groups of at most half a cluster, so that the input net keeps its length and the
  flops their arrival (at the groups' centres they clocked ``rsd_data`` 48 ps late in
  ``lane-base-11``);
- the last round repairs hold at a 20 ps margin (10 ps left -1.0 ps at FF after its reroute) and
  setup at 10 ps (5 ps).

Figures
-------

.. list-table:: Setup and hold WNS, all corners, 5 % derates
   :header-rows: 1

   * - Stage
     - lane-base-11
     - lane-base-12
   * - Synthesis, cells
     - 29,114
     - 29,114
   * - Placement, setup / hold (ideal clocks)
     - +82.6 / -13.9 ps
     - +82.6 / -13.9 ps
   * - Clock tree and repair
     - +39.7 / -9.8 ps
     - +39.7 / -9.8 ps
   * - Global route, after repair (round 1, round 2)
     - +6.8 / -3.4 ps, +4.6 / -8.2 ps
     - +6.8 / -3.4 ps, +4.6 / -8.2 ps
   * - Global route, cells / area / overflow
     - 37,419 / 6,176.3 um2 / 0
     - 37,419 / 6,176.3 um2 / 0
   * - Detailed route, violations by pass
     - 22275 4948 4484 256 16 1 1 0
     - 22275 4948 4484 256 16 1 1 0
   * - ECO round 1, flow's extraction before it, setup SS / hold FF
     - +6.8 / -16.3 ps
     - +6.8 / -16.3 ps

Up to the first ECO round the run repeats ``lane-base-11`` figure for figure at twelve threads
in place of eight. Stage times: synthesis to the clock tree 13 minutes, global routing with its
two repair rounds 25 minutes, detailed routing 55 minutes (65 at eight threads with another run
beside it).

The global-route stage's key was stamped again while detailed routing ran: the stage's check of
its congestion report files changed (commit ``e3e6860``, for the strip), which changes no
database, and the stage was not run again.

ECO
---

The first round found the same extraction figures as ``lane-base-11``, upsized two leaf buffers
and moved 146 of the 812 port registers to a leaf nearer the registers' mean clock arrival
(318.1 ps); 97 times a nearer leaf was passed over for having 30 sinks. It changed 416 cells and
routed all 39,246 signal nets again.

Last ECO round
--------------

On the flow's extraction of ``9_eco.odb`` the round found +5.7 ps setup at SS and -4.0 ps hold at
FF, no clock leaf over the clock slew bound (the first round's cap on a leaf's sinks left none to
split), 147 long nets of few loads over 70 um and half the slew limit, and 153 nets to buffer in
all.

Its first try (commit ``649af71``) then stopped in the resizer's design repair, which the removed
second round had run and which this round took over::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output4344/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _02330_

The round holds the port cells, so the design repair goes (commit ``2fa8b83``); the round's own
slew buffers closed slew in ``lane-base-11`` without it. The second try stopped in the hold repair
at its 20 ps margin, which 2 % of the cells in new buffers did not cover::

   [INFO RSZ-0032] Inserted 813 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Between the tries a comment in ``eco.tcl`` was changed and the first round's key stamped anew for
it, which started the first round again; that start was stopped within a minute, the comment put
back, the key stamped again (it then equals the key that ``9_eco.odb`` was built under) and the
database's date renewed, so that the first round's database stands as routed.

The third try (commit ``8ceb154``) repairs hold at 15 ps, over the 11 ps by which the whole
reroute moved the worst endpoint in ``lane-base-11``, with up to 5 % of the cells in new buffers.

The third try (commit ``8ceb154``) added 153 slew and long-net buffers and 1,813 hold buffers
(+16.0 ps setup, +15.0 ps hold at FF on the placement's estimate), changed 1,967 cells and routed
all 39,240 signal nets again, to no violations. The flow's extraction of its result reads +18.1
ps setup at SS and -12.2 ps hold at FF (TNS -13.5 ps; 39,650 cells, 6,351.0 um2, 15 SLVT
cells)::

   read_address[5]$_DFF_P_/QN to sts_marker_loss$_SDFF_PN0_/SI   -12.2 ps (launch clock 173.1 ps, capture 230.6 ps)
   rx_valid to in_valid$_SDFF_PN0_/D                              -1.3 ps

So the whole reroute, which lays the clock wires anew too, moved the scan hop by 27 ps against the
repair's estimate. A sign-off trial on a copy of that final database (``-D variant=r11``, not
recorded) read the same scan hop (-12.2 ps at FF in func and shift; the ``rx_valid`` path passes
there) and two pins over the slew limit, ``_33114_/A2`` at 0.442 ns and ``_33120_/A2`` at 0.350 ns
at SS, each at the end of a 123 um two-pin net that the reroute had laid anew.

Hold ECO
--------

A fourth, local round on the routed result (``eco_hold.tcl``, commits ``5aba972`` and
``c7749c2``): against its own extraction it buffers every signal net with a load over 90 % of the
slew limit, repairs hold at a 5 ps margin, and routes again only the signal nets of the changed
cells and of the cells within 2 um of them, port nets and clock wires left as routed. On this
database it buffered four nets (the two above, ``_32811_/A2`` at 314 ps and a register-file data
pin at 427 ps), added hold buffers for +5.0 ps at FF on the estimate of the changed nets, changed
9 cells and routed 781 nets again.
It routed them to no violations in seven passes (2,140, 197, 114, ... 1, 0; about 20 minutes with
the top's router beside it). The flow's extraction of the final database reads +18.0 ps setup at
SS, +34.2 ps hold at SS and +4.7 ps hold at FF, no negative slack; 39,659 cells, 6,351.9 um2, 15
SLVT cells.

.. image:: lane-base-12.png

The picture was drawn by ``flow/common/layout_image.py`` from the final DEF.

Sign-off of the final database
------------------------------

``signoff run signoff/ifec_lane.toml -j 8 --record`` on the final database, GDS and views (flow of
commit ``c7749c2``), about 21 minutes beside the top's router: 26 checks passed, among them
``electrical`` (slew now within the limit), ``ir``, ``lvs``, ``drc``, ``equiv``, ``routing``,
``gatesim``, ``rtl`` and ``mutants``. ``slack`` and ``clocks`` failed only on their pending rows
of ``lane-base-11``, which no longer fail::

   fail pending/*: nothing fails under the pending row ifec_lane:slack: remove the row
   fail pending/*: nothing fails under the pending row ifec_lane:clocks: remove the row

Both rows were removed (commit ``aec4ba5``) and the whole run repeated, at ``-j 10``::

   SIGNOFF PASS ifec_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``runs/signoff.csv``): setup +18.0 ps, hold +5.1 ps, 6,351.9 um2 of cells,
58.1 mW. Port skew and clock slew pass without any leaf copy: the first round's cap of 30 sinks
left no leaf over the clock slew bound.

Own checks on the final database: ``make scan-shift-lane`` passes (16 chains, 706 bits each,
1,349 cycles) and ``make vt-share-lane`` passes (SLVT 0.0 % of cells, 15 cells).

A sign-off trial on a copy of the last round's result, before the hold ECO (``-D variant=r11``,
not recorded), was stopped after 16 checks to leave the routers memory (44 of 47 GB in use); its
slack and slew findings are given above.
