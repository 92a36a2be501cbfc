top-base-6: first placements of the top
=======================================

Six runs of the top flow from synthesis to placement (``make top-place``). Runs 1 and 2 read the
top RTL of an earlier working tree. Runs 3 to 6 read that tree an hour later, with the row stages
of the register read chain; run 6
had 12,434 cells after synthesis. The lane flow writes no views yet, so every run used an
abstract and a timing model of the lane written in a scratch folder from the lane's placed
database of run ``lane-base-2`` (179.226 x 90.720 um, ideal clock, placement parasitics). All
timing figures here are estimates on that model.

.. image:: top-base-6.png

Synthesis
---------

From the last run::

   top cells after synthesis: 12434 (4675 flops), 96 % of the estimate of 13000; partitions not counted

The estimate of 13,000 cells leaves out buffering. Placement adds 6,173 port buffers (one per
switching port) and repair adds about 12,000 more on the long nets of the spine, the row chains
and the broadcasts, so the placed top holds about 30,000 cells. Buffers are more than half of
that.

A timing model with the lane's untreed clock
--------------------------------------------

Run 1 ended with a setup WNS of -3,381 ps and a hold WNS of -2,567 ps. Both came from the model,
not the top::

   -2611.9 -1790.7   macro clock tree delay
   -2558.0 -2558.0 v u_lane7/rsd_data[117] (ifec_lane)

The lane had been placed without a clock tree, so ``write_timing_model`` saw one unbuffered net to
10,000 flops and wrote clock-tree arcs of 2.6 to 14 ns and a clock pin of 2,460 fF. We took those
arcs and that load out of the scratch views by hand, so that the top's ideal clock reaches the
partitions' registers without latency, as it does its own. The same run showed a 3.6 ns slew into
``u_lane7/dsk_rd_en``: a partition pin has no slew limit in the model, so ``repair_design`` left
the 750 um wire alone. The flow now gives ``repair_design`` a maximum wire length of 150 um.

Counters and the register read path
-----------------------------------

.. list-table:: Setup at SS with 5 % derates, ideal clocks, placement parasitics
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Failing endpoints
   * - 2
     - Counters anchored in the south channel, read mux at the centre
     - -786.2 ps
     - -135.8 ns
     - counters, ``file_read_data``, spine flags
   * - 3
     - Row stages in the RTL; counters left to the placer; wire RC of M4 to M7
     - -1,276.8 ps
     - -370.2 ns
     - 1,071: counters 719, read chain 244
   * - 4
     - Counters and each lane's read-chain stage anchored under the lane
     - -373.1 ps
     - -30.0 ns
     - 317: counters 192, read chain 96
   * - 5
     - ``port_acknowledge`` moved to the centre; timing-driven global placement
     - -98.7 ps
     - -18.8 ns
     - 321: counters 222, read chain 96
   * - 6
     - Row shifted by two sites to put the north pins on the M5 tracks
     - -92.1 ps
     - -16.7 ns
     - 327: counters 228, read chain 96

In run 2 a counter's add and saturation logic sat about 350 um from its flops, pulled towards the
register file's read mux at the centre, and each bit crossed that distance twice in one cycle
(-786 ps on ``counter[682]`` to ``counter[703]``). With the row stages the read is local to each
lane, so the counters, their stage of the read chain and the status stages are now anchored
together in the south channel under their lane (run 4).

Run 3 also changed the wire estimate from the kit's average (about 32 ohm/um) to the mean of M4 to
M7. The top's long nets belong on those layers, and at 32 ohm/um repair put a buffer every 35 um.
Global routing must keep them there; it has not been run yet.

In run 4 the worst path was ``port_acknowledge`` to itself (-373 ps). Its name matched the
pattern of the ``clk_reg`` registers, so the flow anchored this ``clk_lane`` register at the west
end while its logic sits at the centre. The patterns now name the ``clk_reg`` registers one by one.

The failures left after run 5 are local. A counter's 32-bit add with saturation, and a read-chain
stage's address decode with its 32-bit select, each take 600 to 700 ps of logic at SS before the
wires, in a south channel only 9 um high. Both need a pipeline cut in the RTL or a wider channel.

North pins off the M5 tracks
----------------------------

The channel check failed on run 5::

   FAIL north alignment: 4616 pins compared, 4616 off their partition pin

The lane's north pins lie 0.036 um off the M5 grid of its own origin (``rx_soft[0]`` at
7.152 um), so with the row on the 0.432 um grid every ``eqN`` pin was snapped to a track 0.012 um
away from the pin below it. The floorplan now measures that offset from the abstract and moves the
row east by whole sites (two here) until the pins fall on the top's tracks. On the same database
after the floorplan::

   PASS north alignment: 4616 pins compared, 0 off their partition pin

Last run
--------

From the stage reports of run 6::

   die: 1516.752 x 191.160 um
   partition pitch: 187.488 um, channel 8.262 um
   lane 0: output pins at x 152.0, stages at 697.5 and 1242.9, longest segment 545.5 um
   VDD: 190 bumps, 760 feed points
   VSS: 148 bumps, 592 feed points
   [INFO GPL-1001] Global placement finished at iteration 482
   setup WNS ss: -92.1 ps
   setup TNS ss: -16693.5 ps
   hold WNS ff: 16.1 ps
   top cells: 31219, of which 18789 buffers, taps and partitions not counted
   top cell area: 4787.6 um2

.. list-table:: First and last valid run
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 6
   * - Setup WNS at SS
     - -786.2 ps
     - -92.1 ps
   * - Setup TNS at SS
     - -135.8 ns
     - -16.7 ns
   * - Hold WNS at FF, ideal clocks
     - +16.1 ps
     - +16.1 ps
   * - Top cells, of which buffers
     - 32,978, 21,575
     - 31,219, 18,789
   * - Top cell area
     - 5,579 um2
     - 4,788 um2

The spine itself meets timing: no spine stage or port path fails. Of the broadcasts from the
centre, only the farthest receiver misses, ``u_lane7/dsk_rd_en`` by 41 ps and
``u_lane7/seq_cmd_target`` by 2 ps, about 750 um east of the sequencer, and one marker-report
stage (``u_east_lane*.out_dsk_locked``) misses too. The top
synthesised netlist grew by about 1,000 cells between runs 2 and 6 with the RTL's row stages.

Checks and what was not run
---------------------------

- ``make check-channels-top`` on the last run: every item passes (channels 8.262 um, pin sides,
  north alignment, clock pin, signal layers, M8 and M9 on both supplies).
- ``make check-channels-top-bad``, the same check on a copy with ``u_lane5`` moved 4 um east and
  ``rsd3_valid`` moved to the north edge: it fails on three items, the 12.262 um channel, the pin
  on the wrong edge and the 577 ``eq5`` pins no longer above their partition pins. Its first
  attempt stopped on ``ODB-0359`` (a FIRM instance can't be moved) before judging anything; the
  damage now frees the instance first.
- ``check_power_grid`` passes on VDD and VSS. The partitions' M6 supply pins in the lane's database
  are only stubs where the straps meet the die edge, so no M7 strap can land on them. The scratch
  abstract turned the lane's M6 straps into pins, and the lane flow has to do the same.
- ``signoff run --early`` on the synthesized netlist: SIGNOFF PARTIAL (lock, sdc, constrained and
  exceptions pass). Two scan false paths match no path yet, as the chains are stitched only at
  placement and the lane has no Liberty in that run.
- Not run: global routing (no overflow figure), clock tree, hold repair, IR drop. Hold is against
  ideal clocks. No figure here rests on the lane's own views.
- After run 6 a change to ``flow/common/scan.tcl`` made ``make`` redo the floorplan. The placed
  database of run 6 was built before that change.
- The picture was drawn by ``flow/common/layout_image.py`` from the placed DEF (``make top-place``).
