lane-base-15: the partition's hold round as a whole reroute, to its final database
==================================================================================

The hold round and final stage of the base partition (``make lane VARIANT=base``, twelve threads)
on ``lane-base-14``'s last-round result (``11_eco.odb``, RTL of commit ``aef5148`` with the
register port mend of ``0a8489f``), whose earlier stages were not run again. In ``lane-base-14``
the round's local reroute ended with 187 router violations. The base's round now routes every wire
again from fresh guides and access points, as the last round does (commit ``e55d7ff``). The top's
first ECO round (``top-base-20``) ran beside it.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Flow
     - Repair
     - Route
     - Result
   * - 1
     - ``e55d7ff``: whole reroute, slew buffers from 0.75 of the limit
     - 53 slew buffers; setup +28.3 ps at SS, hold +8.4 ps at FF on the placement estimate
     - 22600 4117 3747 235 16 13 13 0 violations by pass, 31 minutes, 18.9 GB
     - final database: setup +23.9 ps at SS, hold +4.5 ps at FF on the flow's extraction;
       sign-off slack passed (36 of 36), electrical failed on 18 pins at SS up to 0.879 ns
       (``_34497_/B``, an 80 um net from a ``BUFx2`` across the macro row, and ``_33548_/A2``,
       115 um from a ``BUFx3``, 0.619 ns)
   * - 2
     - ``85dec87``: also a buffer on each net of at most four loads whose far load lies over
       60 um, whatever its slew
     - 813 buffers, 793 of them on long nets; setup +28.3 ps at SS, hold +8.4 ps at FF on the
       placement estimate
     - the incremental route of the 41,300 nets had not ended after 40 minutes on one core; with
       it ending with congestion allowed, the full route overflowed on 1,463 edges by up to three
       tracks, in the macro row's channels (x 30 to 110 um, y 0 to 40 um) where the new buffers
       stand
     - stopped; reverted (``676fa40``), so try 1's database stands

Between the two tries a local slew round on try 1's result was tried by hand (the round's script
from ``12_eco.odb``, local reroute of the 1,513 nets around 27 buffers, four threads). Its router
stopped twice on pins without access point (``DRT-1231`` on the scan enables of
``a_rel[75]`` and then ``u_decoder_b.data_pipe[1][36]``), each after about 12 minutes, and it was
stopped; it is not part of the flow. A swap of the over-limit nets' drivers to SLVT on try 1's
database, timed on its extraction without a new route, took the worst pins from 0.879 to 0.847 ns
and 0.619 to 0.599 ns: the slew of these nets comes from their wires, not their drivers.

Result
------

Try 1's final database stands (``final.odb`` from ``12_eco.odb``): 38,984 cells, 6,250.9 um2,
setup +23.9 ps at SS and hold +4.5 ps at FF on the flow's final report, SLVT 0.1 % (21 cells).
Own checks pass: scan shift through the 16 chains of 642 flops (706 bits, 1,349 cycles), and the
SLVT share. Sign-off of the whole run (``signoff run signoff/ifec_lane.toml -j 4 --record``,
commit ``676fa40`` with the slew row added to ``signoff/pending``, uncommitted then):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst _34497_/B 0.8794 ns (at most 0.32), _33548_/A2 0.6187 ns
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.0231 % (at most 0.75), 7.16 mV at clkbuf_ram_2 (36.018, 40.77)
   FAIL  goals        0 of 1 items passed
         fail die_area_um2: 15305 (at most 15301)
   SIGNOFF FAIL ifec_lane-base (not signed off): 25 passed; failed: ir, goals; open: electrical

Setup +23.9 ps and hold +10.6 ps in sign-off, port skew 28.0 ps, power 58.0 mW. The mutant
check passes with two survivors, the RAM's write clock inverted and the path select's FEC wake
term stuck at 1. Not fixed in this run:

- The IR drop sits where two of the RAM clock tree's ``BUFx12f`` stand 3.5 um apart on the first
  rows above the RAMs (``clkbuf_ram_2`` and ``clkbuf_ram_3``). The flow's own estimate after
  ``lane-base-14``'s tree had shown it (1.103 %, six cell pins over 0.75 %), but the tree stage
  only reports the estimate. The tree has to place those buffers apart or on strap pairs.
- The die is one site wider than the RTL-freeze outline: the floorplan sizes the core at 50 % of
  the synthesized cells, which the RTL mends grew by 2.9 um2, and rounds up to the site.
- The slew misses are long nets across the macro row that the whole reroute laid anew.

All three stand in ``signoff/pending``. The partition is not signed off.
