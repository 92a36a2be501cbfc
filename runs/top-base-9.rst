top-base-9: the top against the partition's early model
=======================================================

The top flow from synthesis to detailed routing (``make top-final``) on commit ``a727f7d``, the
first top run to read a timing model of the partition with its clock tree. The model and abstract
came from the lane's global-routed database (``make top-lane-abstract``), whose slow model gives
an insertion delay of 360.7 ps. Run ``top-base-8`` had used a stand-in with none. The run was
stopped in detailed routing once the cause below was found, so it has no DRC count.

Clock tree
----------

The trunk (25 ``BUFx12f``) and the balance to the partitions' registers worked as planned::

   ifec_lane insertion delay from its slow model: 360.7 ps
   tap 3: partition pin 544.2 ps, its flops 904.9 ps; top flops mean 974.9, 953.8 to 1008.1 ps (728)
   tap 7: partition pin 541.2 ps, its flops 901.9 ps; top flops mean 969.1, 951.3 to 1029.4 ps (1471)

Broadcasts
----------

Every failing path after repair and after global routing started at a registered broadcast of the
centre (``seq_cmd_*``, ``dsk_rd_en``) and ended in lane 0 or lane 7::

   1078.4 1078.4   clock network delay (propagated)
     87.3 1165.7 ^ seq_cmd_target$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    ...   seven buffers over about 700 um
    176.8 1805.5 v u_lane7/seq_cmd_target (ifec_lane_route)
    551.0 1397.2   clock network delay (propagated)
   -317.6   slack (VIOLATED)

The plan gave such a broadcast 350 ps for about 730 um. The run needed 640 ps, mostly on M2 and M4,
since the global router left M6 and M7 almost empty (3.9 % and 0.6 %). The partition's model then
asks for a further 256 ps inside the lane (360.7 ps insertion less a setup of -104 ps). The
broadcast flops cannot take an earlier clock for all of it: their own inputs come from the marker
report stages, which take the far lanes' reports over the same 700 um in the cycle before.

.. list-table:: Slow corner, placement parasitics unless noted
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS (SS / FF)
   * - Placement, ideal clocks
     - -112.2 ps
     - -0.85 ns
     - +41.6 / -12.0 ps
   * - Clock tree and balance
     - -366.5 ps
     - -6.72 ns
     - -75.3 / -50.3 ps
   * - Repair
     - -277.8 ps
     - -3.61 ns
     - +10.4 / +8.8 ps
   * - Global route, after its repair (route parasitics)
     - -317.6 ps
     - -3.81 ns
     - +16.6 / +2.1 ps
   * - Trial: repair with an earlier clock on the broadcast flops
     - -221.9 ps
     - -2.03 ns
     - +10.4 / +7.6 ps

Global routing had no overflow (13.45 % of the resources in use).

Fixes
-----

- Each lane now takes the broadcasts through a register stage of its own (``u_bcast_laneN``),
  anchored halfway between the centre and the lane's command pins, so each half runs about
  365 um. All lanes still see a command in the same cycle, one cycle later. The bench passes with
  it (latency 118 cycles), and the plan's latency table counts the stage.
- Yosys merged the eight alike stages into lane 0's. The synthesis script now marks their
  registers to be kept.
- The repair stage gives a flop an earlier clock, from higher up its own branch, where the paths it
  starts fail and its own input has time to spare. The trial row above is that step on this run's
  clock tree.
- The detailed-route script failed at once on a router option that the installed OpenROAD no
  longer has (``-bottom_routing_layer``); it now sets the layers with ``set_routing_layers``.

Not done in this run: detailed routing to the end, fill, the final views, and any check after
global routing.
