top-base-23: the base top's clock tree with no far clock wire at a register
============================================================================

``top-base-22``'s floorplan and placement, with the tree and repair stages run again (``make
top-grt``, twelve threads) after three changes to the clock tree (commit ``0c9b356``), against
the same early views of ``lane-base-17``.

Cause
-----

On ``top-base-22``'s filled database the placement estimate at SS put six register clock pins over
66 ps, the 60 ps bound at TT scaled by the corners' ratio as the partition's flow does
(``outward_lane[7]`` 238 ps, ``u_south_b_lane7.out_locked`` and ``out_path`` 131 ps,
``u_east_lane7.out_dsk_marker`` and ``out_mk_valid`` 106 ps, ``lane_groups[20]`` 71 ps). Each sat
at the end of a long clock wire:

- ``repair_clock_nets`` had put a buffer (``wire30071``) in the spine at y 99.6 um over twelve
  leaf buffers in the south channel 90 um below, among them the leaf of ``u_row_lane2``'s
  registers, whose clock pins missed the bound at TT in ``top-base-20``'s sign-off (92.8 ps). The
  tree stage moved only the builder's ``clkbuf_*`` drivers to their loads.
- The builder had hung flops on upper tree nets far from their drivers.
- The repair stage's useful skew had joined flops to an earlier net whose driver stood 95 to
  100 um away.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - a
     - wire buffers move to the centre of their loads whatever their spread
     - 26 tree buffers moved (24 before); ``outward_lane[7]`` 58.5 ps; four pins still over
       66 ps (the useful-skew flops) and ``lane_groups[20]`` at 71.2 ps; stopped in global routing
   * - b
     - also a leaf buffer of their own for flops further than 30 um from their upper net's driver
     - three such leaves; ``lane_groups[20]`` below the bound, the four useful-skew flops unchanged
       (the repair stage joins them after the tree); stopped in global routing
   * - c
     - also a node of the useful skew whose driver lies further than 30 um from the flop is taken
       through a balance buffer beside the flop, counted at the buffers' mean delay
     - 6 flops with an earlier clock, up to 56.9 ps, 4 through such a buffer; no register clock pin
       over 66 ps at SS on the placement estimate after repair (worst 54.3 ps,
       ``u_south_b_lane0.out_path``); after repair setup +7.3 ps at SS, hold +9.8 ps at FF,
       35,137 top cells, as in ``top-base-22``

Try c's global route: no overflow (13.62 %, 1,875,960 um); before repair setup -117.0 ps at SS,
hold -3.3 ps at FF; after repair setup -26.9 ps at SS (TNS -1395.6 ps, worst ``eq3_soft[429]``
into ``u_lane3``, an equalizer input against the early views' derated arc) and hold +3.0 ps at FF,
35,377 top cells. ``top-base-22`` had read -81.1 and -20.4 ps there; the equalizer inputs' setup
moves between runs (``top-base-21``: -4.9 ps after repair), and why it moved here was not traced.

The detailed route, the ECO, hold and threshold-voltage rounds against the partition's final
views, and sign-off were not run in this session: the detailed route takes about 75 minutes and
23 GB, which did not fit beside the partition's last rounds and sign-off and the strip's ECO
round before the session's end. The clock slew figures above are the placement's estimate, not
sign-off's.
