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

Revisions and hand-off views
----------------------------

The block comes in two revisions of the same frozen netlist. ``base`` is the first stepping's
outline; ``strip`` gives up a full-width strip of 21 rows (5.67 um) at each partition's south
edge, built as an ECO of the frozen base (buffers, sizes and hold cells alone may change). At the
top, the strip revision keeps every partition's north edge, the spine, the north pins and the east
pins where the base has them, relative to the die's north edge, and the die loses 24 rows
(6.48 um, a whole number of rows and of M4 tracks) at the south.

``make handoff VARIANT=base`` (or ``strip``) collects the views of one revision into
``build/handoff/VARIANT`` from the final databases that ``make lane`` and ``make top`` build; none
of them is committed. ``MANIFEST.txt`` there names the commit and the SHA-256 of every file.

.. list-table:: Hand-off views of each revision
   :header-rows: 1

   * - View
     - ``ifec_lane``
     - ``ifec_top``
   * - Layout
     - ``final.gds`` (register files left as empty cells, as the kit ships them), ``final.odb``
     - ``final.gds`` with the partition's GDS merged, ``final.odb``
   * - Abstract
     - ``ifec_lane.lef``: pins, obstructions on every layer it uses (M1 to M6), supply pins on M6
     - none: the top is the block that integration places
   * - Timing models
     - ``ifec_lane_slow.lib``, ``ifec_lane_typical.lib``, ``ifec_lane_fast.lib``, each written in
       a session with its corner alone, from ``views.sdc`` (``func.sdc`` without
       ``set_driving_cell``)
     - none
   * - Netlist
     - ``final.v``
     - ``final.v``, with ``ifec_lane`` as a block
   * - Parasitics
     - ``ifec_lane_slow.spef``, ``ifec_lane_typical.spef``, ``ifec_lane_fast.spef``
     - ``ifec_top_slow.spef``, ``ifec_top_typical.spef``, ``ifec_top_fast.spef``
   * - Constraints by mode
     - ``func.sdc``, ``shift.sdc``
     - ``func.sdc``, ``shift.sdc``
   * - Pin list
     - ``pins.csv``: each port's edge, place in that edge's order, layer and centre
     - ``pins.csv``

.. list-table:: What stands behind each revision's views today
   :header-rows: 1

   * - Revision
     - ``ifec_lane``
     - ``ifec_top``
   * - ``base``
     - run ``lane-base-13``, flow of commit ``55f8cd2``: SIGNOFF PASS (commit ``d637236``); its
       models written again with derated input checks (commit ``d26ce53``) from the same database
     - run ``top-base-18``: final database and GDS; sign-off of slack, electrical and clocks alone,
       open on hold at FF (-5.8 ps), slew at partition pins and clock slew; not signed off
   * - ``strip``
     - run ``lane-strip-10``, flow of commit ``8dea247``: SIGNOFF OPEN (commit ``59ca279``), slew,
       port skew, clock slew and IR drop open; north and east pins equal the base's
     - run ``top-strip-1``: global routing only, no views

No release has been made, and no view of either revision is signed off at the top.

What each view rests on:

- The register files are the kit's fakeregfile models, with a typical-corner Liberty only. At the
  slow and fast corners their typical view is taken with a cell derate of 10 % (``func.sdc``),
  twice the standard cells' 5 %, so every path into or out of a register file is an estimate; so
  is the partition's power, whose register-file share is the specification's figure.
- The partition's timing models are written from its final database with its own extraction; the
  top's sign-off times the partitions through them and not flat. The top's flow is laid out up to
  its filled database against the same kind of views written from the partition's first ECO round
  (``make lane-views-eco``), so that it can run beside the partition's last rounds, which keep the
  pins, the abstract and the clock insertion (352.7 against 352.0 ps at the slow corner in
  ``lane-base-12``) and add only hold and slew buffers and clock-leaf copies; those rounds moved
  port arcs by up to 62 ps, so the top's ECO rounds and final database, like sign-off, take the
  final views (run ``top-base-15``). Flat timing across the
  hierarchy (``make flat-timing-top``) is an own check beside sign-off.
- The partition's timing models are written by OpenROAD's ``write_timing_model``, which sets the
  constraints' derates aside while it times the model and times every input from an ideal edge.
  A second session at each corner (``flow/ifec_lane/views_checks.tcl``) therefore times each
  input's setup and hold arcs again with the 5 % derates of ``views.sdc``, setup with the input at
  its group's slew budget and hold from an ideal edge, and writes those values over the model's.
  The equalizer inputs (``rx_soft``, ``rx_valid``) have a budget of 80 ps and every other data
  input one of 200 ps. Each data input of the model carries its budget as its ``max_transition``,
  which a top's slew repair and a slew check then hold the top to. On ``rx_soft[383]`` of
  ``lane-base-13``'s slow model (80 ps budget on every input) the setup arc
  went from -98.9 ps to -48.1 ps: 23.5 ps from the derates and 27.3 ps from the input slew, the
  two parts by which the top's flat timing (``top-base-16``) missed and the model passed. The
  model's delay arcs (clock to output) stay nominal, and the top's own derates apply to them.
- The parasitics are the flow's extraction with the kit's rules, one file a corner.

What integration must keep:

- Pin coordinates: the top's pins are placed on the top's tracks in the order of ``pins.csv``; the
  equalizer buses come from the north straight above each lane, the RS outputs leave east and the
  register port, resets and scan control sit west. In the strip revision the north and east pins
  of the partition keep the base's coordinates exactly (``make check-pins-strip``).
- The partition's clock insertion: the top's clock tree is balanced against the insertion delay
  that each corner's partition model states, so a partition placed without the top's tree, or with
  another revision's model, is not balanced.
- Port budgets: 300 ps for the equalizer inputs and 380 ps for the RS outputs against
  ``clk_lane``, and the register port's 4 ns against ``clk_reg``, as in ``func.sdc``.
- Input slew of the partition at each corner: at most 80 ps at the equalizer inputs and 200 ps at
  every other data input of ``ifec_lane``, the slews at which its models time setup; a faster edge
  only helps setup, and hold is timed from an ideal edge. The routed top ``top-base-18``, laid out
  against models with 80 ps on every input, reached 200 to 300 ps on the control inputs (sequencer
  commands, deskew read enable, resets), which cross the die; no top has yet been laid out against
  the models with a budget a group.
