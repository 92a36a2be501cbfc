Own test scripts
================

Both levels carry scan chains that the flow stitches (the base by location after global
placement, the strip in the base's order before it), and the Vt swap of timing repair decides how
many cells are SLVT. The sign-off run neither traces the
chains nor counts Vt flavours, so we check both with two scripts of our own. Each prints a
``PASS`` or ``FAIL`` line and exits non-zero on a failure, and each was seen to fail on a damaged
input.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Database
   * - ``make scan-shift-lane``
     - ``scripts/scan_shift.sh``
     - latest lane stage database from ``4_place.odb`` on, or ``DB=...``
   * - ``make scan-shift-top``
     - ``scripts/scan_shift.sh --block LANE_DB``
     - latest top stage database, with the lane's netlist from ``LANE_DB=...`` or its latest
   * - ``make vt-share-lane``, ``make vt-share-top``
     - ``scripts/vt_share.tcl``
     - as above
   * - ``make scan-shift-lane-bad``, ``make vt-share-lane-bad``
     - the same scripts on damaged copies
     - must fail

Output goes to ``build/checks/VARIANT/``. The top targets fail until the top has a placed
database, and they read the lane's netlist from the lane's own database, which must match the
abstract that the top was placed with.

Scan shift
----------

The script writes the netlist from the database with OpenROAD ``write_verilog`` and traces every
chain backwards from ``scan_out[i]``, through buffers, inverters and the ``QN`` to ``SI`` links
of the scan flops, until it reaches a port. At the top it passes through each lane instance along
the lane's own chain of the same port. It then simulates the netlist in Verilator with
``scan_en`` and ``test_mode`` high, both clocks toggling together at 10 ns, and the other inputs
random in every cycle. A random pattern, 64 bits longer than the longest chain, goes into all
chains at once, a different one in each.

The check fails on any of the following:

- a netlist, Liberty file or port list that cannot be read, or a cell with no shift model;
- a net with two drivers;
- ``scan_out[i]`` that does not lead back to ``scan_in[i]``, or a ``scan_in`` with no output;
- a flop, or a lane chain at the top, that lies on no chain or on two;
- a scan flop whose ``SE`` does not come from ``scan_en`` through buffers alone;
- a flop clock that does not come from a port through buffers and clock gates, or that inverts;
- any bit of ``scan_out[i]`` that differs from the pattern of chain ``i`` delayed by exactly the
  traced length, and inverted when the chain holds an odd number of inverting stages (each
  ``SDFH`` counts, since only ``QN`` exists).

Cell models are written for each run into the output folder, never into the repository.
``scripts/scan/cells.vh`` holds shift models of the scan and plain flops, clock gates, buffers,
inverters and tie cells, and ``scripts/scan/liberty_models.py`` reads the kit's slow-corner
Liberty from ``$FLOW_HOME`` and writes those models for the cells that the netlist uses, with
every other combinational cell built from its ``function`` attributes. A latch, a falling-edge
flop or a flop with a reset has no model and stops the run. The register files use
``rtl/macros``.

A run on the lane took about 45 s (15 s to write the netlist, read the Liberty and trace, 28 s
to build with Verilator at four jobs, under 1 s to simulate). A run on the top took just under
4 minutes, nearly all of it in the Verilator build.

Options: ``--out DIR``, ``--block DB`` (repeated for each hardened block), ``--margin BITS``,
``--seed N`` and ``--break si|skip|gate``. The last damages the copy of the level's netlist
before the check.

.. list-table:: Seen to fail (lane netlist, ``make scan-shift-lane-bad``)
   :header-rows: 1

   * - Damage
     - Result
   * - ``si``: ``D`` and ``SI`` of one scan flop swapped
     - ``scan_out[1] does not reach scan_in[1]: after 180 flops it meets OR2x2_ASAP7_75t_L``
   * - ``skip``: one scan flop bypassed
     - ``1 flops or block chains on no chain``
   * - ``gate``: ``SE`` of the first clock gate tied low
     - simulation: 12 of 16 chains wrong, 4,028 bits

The ``gate`` case passes the trace and is caught by the simulation alone. The target checks that
each case fails for its own reason, not merely that it fails.

Vt share
--------

``scripts/vt_share.tcl`` counts the standard cells of a database by the suffix of their masters
(``_L``, ``_R``, ``_SL``), leaving out taps, fillers and decaps, and prints count and area for
each flavour. It fails when SLVT exceeds 32 % of the cells, and on any cell of no known flavour.
``VT_LIMIT`` sets another limit. At the top only the top's own cells are counted, since a lane is
a block there, and each lane is judged by the lane target.

It was seen to fail with ``VT_DAMAGE=40``, which swaps every 2.5th LVT logic cell of the lane to
its SLVT twin in memory before counting (38.8 % SLVT). With ``VT_DAMAGE=30`` it passed at 29.2 %.
A run takes under a second.

Results on the placed lane
--------------------------

``make vt-share-lane`` passes: 31,443 cells, all LVT, since the Vt swap comes after the clock
tree.

``make scan-shift-lane`` fails. The netlist written from ``4_place.odb`` drives every
``scan_out`` bit twice, once from its output buffer and once from a ``BUFx2`` fed by a
``TIELOx1``. These are the constant drivers that synthesis gave the unused scan outputs. The
stitching disconnects the port from their net, but the buffer, its tie cell and the net, which
still carries the port's name, stay in the database, so ``write_verilog`` ties each scan output
low. The top's ``4_place.odb`` fails in the same way on ``scan_out[16]`` to ``[19]``, where the
tie cells are removed but the buffers, now with a floating input, stay on the port nets beside
the new scan output buffers. The fix belongs in the stitching, which must remove the whole
constant driver.

Until that is fixed, ``make scan-shift-lane-bad`` fails on the lane's own database, because
every damaged copy stops on the two drivers first. The failures above were seen with ``DB`` set
to a copy of the lane's netlist without the 16 buffers.

On copies of both netlists with those buffers deleted, both levels pass: the lane with 16 chains
of 642 or 643 flops (10,276 in all, each chain inverting when its length is odd), the top with
20 chains and 86,441 flops, 66 to 5,144 a chain.

Strip revision
--------------

Two checks of the strip revision, each with a case that must fail. Sign-off's ``frozen`` item
compares pin order, not the shapes of the north and east pins alone, and its figures count cells
and macros over the whole core, so the pins and the free-area share are checked here.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
   * - ``make check-pins-strip``
     - ``scripts/check_pins_strip.py``
     - ``STRIP_BASE_LEF`` (default the base's final abstract) and ``STRIP_LEF`` (default the strip's
       abstract from ``make lane-strip-abstract``, written from its latest stage database)
   * - ``make check-pins-strip-bad``
     - the same, on a copy of the strip's abstract with ``rst_lane_n`` 0.048 um lower
     - must fail on that pin
   * - ``make check-utilisation-strip``
     - ``scripts/check_utilisation_strip.tcl``
     - the strip's ``4_place.odb``, its ``2_floorplan.odb`` and the base's
   * - ``make check-utilisation-strip-bad``
     - the same, on the base's ``4_place.odb``
     - must fail on the utilisation
   * - ``make lane-strip-checks``
     - all four, with the abstract
     -

The pin check reads both abstracts, each macro's outline from its ``ORIGIN`` and ``SIZE``, and
takes as north and east pins of the base every pin with a shape on its north or east edge. Each
must have the same shapes, layer and rectangle to the nanometre, in the strip's abstract, and no
other pin may lie on the strip's north or east edge. The edges themselves must coincide. A supply
pin is compared only above the strip's south edge, since its straps in the strip are gone. A
line inside a pin that the script does not know, a missing file or a second macro fails it.

The utilisation check measures, on the placed database, the cells and taps of the frozen netlist
(the instances that the strip's floorplan database holds, at their placed sizes) over the core
less the macros, and allows 0.5 points around 55 %. Placement's own buffers are printed beside it.
It also fails unless the die keeps the base's width and north edge and its free area is 9 % less
than the base's, to within half a row.

.. list-table:: Results, runs ``lane-strip-1`` and ``lane-strip-2``
   :header-rows: 1

   * - Target
     - Result
   * - ``check-pins-strip`` (abstracts of ``4_place.odb``, ``5_cts.odb`` and ``6_grt.odb``)
     - pass: 761 north and 17 east signal pins, VDD and VSS on the east edge, 0 differ; 6 supply
       shapes of the base lie in the strip
   * - ``check-pins-strip-bad``
     - fails: ``east: rst_lane_n at M4 173.586 56.628 173.826 56.652, base M4 173.586 56.676
       173.826 56.7``
   * - ``check-utilisation-strip``
     - pass: 54.77 % (5,469.5 um2 of 9,986.6 um2); with placement's buffers 57.92 %
       (``lane-strip-1``) and 57.87 % (``lane-strip-2``); free area 8.88 % less than the base's
   * - ``check-utilisation-strip-bad``
     - fails: 49.90 %, and the outline (0.00 % less)

The strip's final abstract does not exist yet, since the strip has not been routed, so the pin
check has run only on the abstracts of its placed, clock-tree and global-route databases. The pins are placed at the floorplan
and no later stage moves them.

Not covered
-----------

- The simulation has two states and no delays. Unknowns are not propagated, and shift timing
  (hold on ``QN`` to ``SI``) is left to static timing.
- Capture is not simulated, and no fault coverage is measured.
- Clock gates are trusted to open in test through the simulation only, because their test
  enable is ``scan_en | test_mode`` in the lane and passes through logic.
- Lockup latches would need a model before the check can pass with them.
- The ``--break`` modes read the netlist as OpenROAD writes it (one pin a line).
