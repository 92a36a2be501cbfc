Integration notes
=================

These notes are for the chip team that places ``ifec_top`` between the equalizer, the RS decoder
and the register bus. Ports and registers are in :doc:`interface`.

Placement and pins
------------------

- The equalizer buses enter from the north edge, each straight above its lane, in the order of the
  committed pin-order list. The RS output leaves from the east edge, and the register port, scan,
  clocks other than ``clk_lane`` and the resets sit on the west edge. ``clk_lane`` enters at the
  centre of the north edge.
- Top signals use M1 to M7. M8 and M9 carry the power mesh, fed from bumps above the block.
- The equalizer buses have no register at the top. Each lane registers them at its north edge, so
  the chip must deliver them within the 300 ps input budget.
- The RS outputs leave from registers two stages behind the lanes, inside the 380 ps output budget.

Start-up
--------

1. Hold ``rst_lane_n`` and ``rst_reg_n`` low for at least four cycles of their clocks, with both
   clocks running, then release them in either order.
2. Write ``CONFIG.groups`` if the line does not use ``G = 8``.
3. Each lane locks after two good markers. Deskew completes at the next marker at which all eight
   lanes report inside 24 cycles, and every lane then reads its FIFO from the same cycle on. A lane
   delivers data (``rsdN_valid`` high) from the first period whose path a sequencer command has set,
   so lanes that locked in different periods start delivering up to a period apart.
4. The lanes follow the far end's mode from then on. No register write is needed for a switch.

Monitoring
----------

- ``STATUS`` shows lock per lane, the path of each lane, deskew and the target of the last sequencer
  command.
- The counters clear when read, so software reads each one at a fixed interval and adds.
- A bit in ``REPAIR`` means that the majority of lanes moved a lane that was on the wrong path. The
  codewords of that period in that lane were lost and counted.

Test
----

- ``test_mode`` opens every clock gate. Scan shift runs with ``scan_en`` and ``test_mode`` high and
  both clocks at 10 ns.
- Chains 0 to 15 pass through the eight lanes in order, chains 16 to 18 hold the top's ``clk_lane``
  registers and chain 19 its ``clk_reg`` registers. The scan flops of the kit hold their data
  inverted, so each chain inverts.
- Scan pins: ``scan_in[i]`` and ``scan_out[i]`` of chains 0 to 15 sit on the south edge straight
  below lane 0's and lane 7's own scan pins, those of chains 16 to 18 on the south edge at the west
  end of the chain's stripe of flops, and ``scan_en``, ``test_mode`` and chain 19 on the west edge.
- In functional mode the scan ports are asynchronous, bounded to one lane period without a hold
  check, since ``scan_en`` is 0 and every scan flop ignores its ``SI``; they are timed against the
  4 ns budget in shift.
