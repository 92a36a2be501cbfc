lane-base-10: the partition with channel strap pairs, routed clean in eight rounds
=================================================================================

The lane flow from the power grid on (``make lane VARIANT=base``, flow of commit ``ba352ae``):
the fixes of ``lane-base-9`` and two more for the static drop, which that run's estimate still put
at 0.71 %:

- each channel end further than 2 um from a strap pair gets a pair of its own over the macro row
  (seven pairs), since the RAMs cut the channel rows' rails and the worst cells sat 2.8 um from the
  only pair that crossed their channel;
- every buffer of the tree moves onto the nearest strap pair (644 buffers).

.. image:: lane-base-10.png

Figures
-------

.. list-table:: Setup and hold WNS, all corners, 5 % derates
   :header-rows: 1

   * - Stage
     - lane-base-6
     - lane-base-10
   * - Placement, setup / hold (ideal clocks)
     - +63.5 / -14.3 ps
     - +82.6 / -13.9 ps
   * - Clock tree and repair
     - +37.6 / -11.0 ps
     - +39.7 / -9.8 ps
   * - Drop estimate after the tree, VDD / VSS
     - 1.48 / 0.92 %
     - 0.60 / 0.57 %
   * - Global route, before repair
     - +11.2 / -38.5 ps
     - -106.7 / -14.9 ps
   * - Global route, after repair (last round)
     - -29.9 / +9.4 ps
     - +1.9 / -2.9 ps
   * - Detailed route
     - 26 rounds to 0 violations
     - 8 rounds to 0 violations (40 minutes)
   * - Final, flow's extraction, setup SS / hold FF
     - -14.0 / +5.2 ps
     - +0.6 / -6.4 ps
   * - Cells / cell area
     - 36,318 / 6,211.0 um2
     - 37,520 / 6,183.7 um2

Before its repair the global route missed setup by 106.7 ps on 160 slew violations, which the
design repair at global routing removed (201 buffers, 55 resized). The hold repair then added 808
and 452 buffers in two rounds. No round of global routing overflowed.

Detailed routing fell as follows::

   22697  5090  4827  235  32  4  4  0

against 26 rounds and 83 minutes in ``lane-base-6``. The north band took away the violations under
the input pins that had stopped ``lane-base-8``, and the channel pairs added none that lasted.

Sign-off before the ECO
-----------------------

A sign-off run on the filled database (``final.odb`` from ``8_fill.odb``, without ``--record``)
gave setup met at every corner and mode, and hold at FF missed by 6.4 ps on five endpoints::

   fail hold/func/FF: -0.00638 ns (at least 0), u_out_gearbox.data0[96]$_DFF_P_/QN to sel_data[96]$_DFF_P_/D; 5 of 21737 endpoints miss

These are the output gearbox's gated registers into the output select registers, as in
``lane-base-8``.

ECO
---

The ECO stage repairs the filled database against the flow's own extraction of it, which gave the
same slack as sign-off's here (+0.6 ps setup, -6.4 ps hold). Before the timing repair it moves
clocks: port registers more than 90 % of the skew bound from the registers' mean arrival go to a
nearby leaf closer to it (138), and flops whose clock slew passes the bound go to a nearer leaf of
their clock or get a leaf buffer of their own (one leaf buffer, for the two flops 24 and 31 um from
their ``BUFx8``). It took three attempts:

- Flow of commit ``9decd48``, the nets within 2 um of the 328 changed cells routed again (11,069
  nets) on the incremental global route. The router stopped after two rounds on a pin that was not
  touched (``DRT-1231`` on ``u_decoder_a.data_pipe[0][1894]$_DFF_P_/SI``), and after the stage had
  destroyed that cell's wires, on two input ports' nets::

     Error: checkConnectivity break, net rx_soft[391]
     Error: checkConnectivity break, net rx_soft[87]
     [ERROR DRT-0206] checkConnectivity error.

  This is the stop of ``lane-base-6``'s ECO again. The incremental route's guides leave some port
  pins unreached, which no full global route has done.
- Commit ``92e0469``: every signal wire routed again from fresh global routes, as the global-route
  stage makes them. The router reached no violations in eight rounds (21,862, 4,923 ... 6, 5, 5,
  0), and the flow's extraction then read +12.7 ps setup and -1.2 ps hold at FF. A sign-off run on
  that database, stopped once its verdict was clear, showed slew met (``electrical`` passed) and
  hold missed by 1.2 ps on one shift hop (``u_aligner.head[87]`` to ``in_soft[15]/SI``), and
  ``equiv`` failed::

     fail registers: 48 of 10272 registers' next states differ from the synthesised netlist: al_soft[320], al_soft[523], b_rel[24], b_rel[92], b_rel[94] and 43 more

  The port-register move took the nearest leaf with the best arrival whatever clock gate drove it,
  so 48 registers changed gate, and with it their enable. The move now keeps each register among
  the leaves of its own gate or port, as the slew move already did.
- Commit ``95b2eb3``: the ECO in two rounds, the first as above with that fix, the second on the
  first's result with timing repair alone and only the touched nets routed again.
- The third attempt's first round gave -6.2 ps setup and -6.8 ps hold at FF on the flow's
  extraction of its full reroute. Its second round (66 changed cells, 4,854 nets rerouted) stopped
  once on ``DRT-1231`` (``rsd_data[165]$_DFF_P_/SE``), rerouted that cell's nets, stopped again
  on ``DRT-0206`` (``rx_soft[341]``, whose hold buffer ``hold7922`` lay near a changed cell), and
  then, as its fallback, routed every signal wire again from fresh global routes, to no
  violations. The final database, views and GDS come from that round. No sign-off run has been
  made on them yet, so the partition's pending rows keep the figures of the run before the ECO.

On the flow's extraction the final database reads +15.9 ps setup at SS and -1.0 ps hold at FF
(one endpoint), so the hold repair of the second round has not closed the last picosecond.

Sign-off of the final database
------------------------------

``signoff run signoff/ifec_lane.toml -j 8 --record`` on the final database, GDS and views above
(flow of commit ``ebd6aee``), 8 minutes: 25 checks passed, among them ``ir`` (within the 0.75 %
share), ``lvs``, ``drc``, ``equiv`` and ``crossings``. ``clocks`` failed only because its pending
row (port skew and clock slew before the ECO) no longer fails: port skew and clock slew now pass.
Open::

   fail slew/func/SS: 2 pins over; worst _32766_/A2 0.5334 ns (at most 0.32), _32871_/A2 0.3468 ns (at most 0.32)
   fail hold/func/FF: -0.001048 ns (at least 0), u_decoder_b.data_pipe[5][7]$_DFF_P_/QN to u_decoder_b.data_pipe[2][85]$_DFF_P_/SI; 1 of 21737 endpoints miss

Both slew pins sit at the far end of two-pin nets from a ``BUFx3`` about 120 um away
(``place2401``, 51 fF of wire; ``place2261``, 36 fF), laid by the second round's full reroute after
its repair had run, so no repair saw them. The flow's extraction of the final database gives the
same figures (533.4 and 346.8 ps), and the hold miss equals the flow's -1.0 ps. Both are the
subject of the last ECO round below.

Last ECO round
--------------

A third round (``make lane-eco-last``, ``flow/ifec_lane/eco_last.tcl``) works on the second
round's database against the flow's extraction of it. Each net with a load pin over 90 % of the
slew limit at SS gets one ``BUFx6f`` halfway from its driver to the farthest such pin; setup and
hold are then repaired, hold at a 10 ps margin (5 ps in the earlier rounds), and the cells on port
nets are held. On the extraction of the second round's result it found::

   before: setup WNS ss 15.9 ps, hold WNS ff -1.0 ps
   slew net2401: 533.4 ps on _32766_/A2, 128.8 um from its driver
   slew net2261: 346.8 ps on _32871_/A2, 118.6 um from its driver
   slew buffers added: 7
   after, on the placement's estimate: setup WNS ss 15.9 ps, hold WNS ff 10.0 ps

Seven nets were buffered: the two that sign-off reports, four others over 288 ps (two of them
into register-file write-data pins) and one scan net. 170 cells changed.

Its first trial (flow of commit ``b1fc822``) routed the nets within 2 um of the changed cells
again (10,474 nets) on the incremental global route's guides. The router stopped twice on
``DRT-1231`` (``plain_data[34]`` and ``plain_data[5]``, pins next to new hold buffers), and the
third attempt, after four rounds (2,965 violations left), on ``DRT-0206`` with 26 nets broken,
``rx_soft[182]`` and ``rx_soft[191]`` among them and ``sts_locked``: port nets that the stage had
not destroyed and the router had ripped up itself. The incremental guides do not serve here, so
the round now routes every signal wire again from fresh global routes, as the first round does.

Its second trial routed every signal wire again from fresh global routes (39,244 nets) to no
violations, and the final database, views and GDS were made from it. The flow's extraction then
read +19.5 ps setup at SS and +1.9 ps hold at FF. ``signoff run`` on that database (8 minutes,
recorded in ``runs/signoff.csv``) passed 25 checks, setup and hold at every corner and mode among
them; ``slack`` and ``clocks`` failed only on their pending rows, which no longer fail. One slew
pin stayed open, on a net that the new routes laid::

   fail slew/func/SS: 1 pins over; worst _33099_/A2 0.4692 ns (at most 0.32)

So each full reroute moves some long two-pin nets from the placement's repair buffers (``BUFx3``
over about 120 um) onto longer routes, and a repair made before the route cannot see them. The
cause lies in the placement's repair, which leaves such nets within the limit on its estimate only;
a bound on wire length in the flow's repairs would remove it, at the cost of a new layout.

A third trial (flow of commit ``536cd17``) routed the nets round the changed cells again on
fresh global routes of every net, keeping the other wires, in case the router had lacked guides
for the nets it ripped up itself. It stopped after its first round (14,892 violations) on
``DRT-0206`` again, with ``rx_soft[184]`` and ``rx_soft[58]`` broken, and was stopped before its
fallback, a whole reroute like the second trial's, which would have given the same database. The
stage was put back to the second trial's script (commit ``e090b1b``), so the final database,
views and GDS stay those of the second trial. The partition is not signed off: one slew pin is
open. The next layout should bound the wire length of the placement's repairs.
