lane-base-7: denser M5 straps for IR drop, stopped in detailed routing
=====================================================================

The lane flow from the power grid on (``make lane VARIANT=base``) with three changes against
``lane-base-6``, each from one of its sign-off misses:

- M5 supply straps every 2.7 um in place of 5.4 um (IR drop of 1.77 % at the register files'
  clock buffers, whose rows in the 8 um channels were fed from one strap 5 um away);
- each register file's clock buffer 3 um from its clock pins in place of 1.5 um;
- clock leaves of at most 20 sinks within 40 um, in place of the tree builder's own choice of 30
  within 50 um (clock slew of 61 ps at TT on three leaves).

The run was stopped in detailed routing, so it has no database after global routing, no GDS and
no sign-off run.

Figures
-------

.. list-table:: Setup at SS, 5 % derates, 25 ps uncertainty
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
   * - Placement (as ``lane-base-6``)
     - +65.0 ps
     - -14.1 ps
     - 34,201
   * - Clock tree and repair
     - +22.4 ps
     - +2.7 ps
     - 35,859
   * - Global route, after its repair
     - +20.0 ps
     - -3.7 ps (TNS -33.6 ps)
     - 37,189

Global routing
--------------

The first route had no overflow. After the timing repair (290 hold buffers) the incremental route
ran over an hour in maze routing without an end (a stack taken with gdb showed
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``) and was stopped. The stage
now routes the whole design again after the timing repair. That full route ended on four
global-routing cells over by one track each, next to the north inputs ``rx_soft[109]`` to
``rx_soft[115]``::

   [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 16%
   [ERROR GRT-0116] Global routing finished with congestion.

and the route after the repair now holds back 16 % of the tracks, as the router proposed, which
routed without overflow.

Detailed routing
----------------

The router's violations fell far more slowly than in ``lane-base-6`` on the same placement::

   lane-base-6:  24549   8351   6845   2163 ...
   lane-base-7:  35629  17936  16228

The denser M5 straps took the vertical tracks that the register files' pins and the north inputs
need. The run was stopped after its third round, and the straps went back to 5.4 um. For the IR
drop the next run (``lane-base-8``) puts each register file's clock buffer on an M5 supply strap
pair in place of the denser grid.

The rounds here took 11 to 12 minutes each, against about 3 in ``lane-base-6``, since the top's
detailed routing ran beside it with eight threads too, and a trial and the CI run at low priority
took the rest of the 15 cores and 43 of the 47 GB, until they were stopped.

lane-base-8: straps back at 5.4 um, stopped in detailed routing
---------------------------------------------------------------

The next run (flow of commit ``07f99cb``) kept the 5.4 um straps, put
each RAM clock buffer on the M5 supply strap pair nearest to 3 um from its pins, and kept the
smaller clock leaves and the full route after the timing repair. Its figures: after the tree
+49.6 ps setup and +8.8 ps hold; at global routing +17.4 ps setup but -20.9 ps hold (TNS
-2.13 ns), worst from ``u_out_gearbox.data0[11]`` to ``sel_data[11]`` at FF with 87 ps of clock
skew between the gearbox's gated clock and the register. The hold repair had ended at +10.0 ps
before the full route, which rerouted the clock nets too. Detailed routing fell as in
``lane-base-6`` (27546, 10050, 8549, 2808 ... 151) and then stayed at 13 to 17 violations from the
29th to the 43rd round, when the run was stopped at the end of the session's time, so it has no
database after global routing and no sign-off run. The hold at global routing needs the repair
after the full route, or the ECO stage.
