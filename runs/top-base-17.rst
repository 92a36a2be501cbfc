top-base-17: port budgets by each corner's own reference, to global routing
==========================================================================

The top from synthesis through global routing (``make top-grt VARIANT=base``, eight threads) on
commit ``038e241``, against the early views of ``lane-base-13``'s first ECO round. The run was
made to judge one change before detailed routing. In the flow's two-corner sessions each port
budget now keeps the register that ``at_mean_arrival`` picks for both corners, shifted by the
arrival difference to the register that a one-corner pick gives (late arrival at SS for
``-max``, early arrival at FF for ``-min``), measured again once each session's parasitics are in
(``flow_sdc.tcl``, ``flow_port::refresh``). In ``top-base-16`` the two-corner pick had left the
flow about 30 ps more lenient on the equalizer inputs at SS than sign-off.

Figures
-------

.. list-table:: Setup and hold WNS, 5 % derates
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS / FF
     - Top cells
   * - Clock tree and balance (105 balance buffers, target 851.5 ps)
     - -95.5 ps
     - -103.4 / -73.1 ps
     - 29,436
   * - Repair
     - +0.8 ps
     - +12.1 / +10.0 ps
     - 30,763
   * - Global route, before its repair
     - -46.5 ps (TNS -0.87 ns)
     - -11.7 / -15.2 ps
     - 30,763
   * - Global route, after its repair
     - +7.7 ps
     - +18.3 / +1.3 ps
     - 30,929

Global routing had no overflow (13.53 % of the tracks in use, 1,860,607 um of wire). The whole
run to global routing took 25 minutes.

The shifts the flow applied at global routing, from its log::

  port reference clk_lane, max at ss: the flow's rsd1_cw_start$_DFF_P_/CLK at 966.1 ps, the corner's own rsd4_data[170]$_DFF_P_/CLK at 951.7 ps (-14.4 ps)
  port reference clk_lane, min at ff: the flow's rsd1_cw_start$_DFF_P_/CLK at 551.3 ps, the corner's own counter[210]$_SDFF_PP0_/CLK at 545.3 ps (-6.0 ps)

Check against one-corner sessions
---------------------------------

The probe ``runs/top-base-17-probe.tcl`` reads the repaired database (``5_repair.odb``) on the
placement estimate, once with both corners and the new constraints, once with both corners and
the constraints before the change, and once with each corner alone, where the budgets follow
the register that ``at_mean_arrival`` picks on that session's parasitics, as sign-off picks it.
Worst slack of the port paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Two corners, before
     - Two corners, new
     - One corner
   * - Equalizer inputs, setup at SS
     - +55.3 ps
     - +63.6 ps
     - +63.6 ps
   * - Decoder outputs, setup at SS
     - +49.2 ps
     - +41.0 ps
     - +41.0 ps
   * - Equalizer inputs, hold at FF
     - +33.9 ps
     - +32.1 ps
     - +32.1 ps
   * - Decoder outputs, hold at FF
     - +37.4 ps
     - +39.2 ps
     - +39.2 ps
   * - Equalizer inputs, hold at SS
     - +140.9 ps
     - +139.2 ps
     - +134.3 ps
   * - Decoder outputs, setup at FF
     - +212.9 ps
     - +204.7 ps
     - +210.8 ps

The two-corner sessions now read the binding checks (setup at SS, hold at FF) exactly as the
one-corner sessions do. Hold at SS and setup at FF keep the other corner's shift, which is off
by about 5 ps against slacks of over 130 ps. The worst slack of the whole design did not move
(+0.8 ps at SS, on ``reg_rdata[10]``, and +10.1 ps hold at FF), since neither lies on a port path.

Not done
--------

Detailed routing, the ECO rounds and sign-off of this run were not started within the working
session: the partition's own rebuild and the strip's ECO took the machine's memory. The slew
repair added after the hold round's buffers (``eco_hold.tcl``) has not run yet.
