lane-base-17: the base partition rebuilt from synthesis, and its hold round made robust
======================================================================================

The base partition from synthesis (``make lane VARIANT=base``, nine threads) on the current RTL
and the flow of ``6a09750``, the flow that had given ``lane-base-16``'s SIGNOFF PASS. The build
folder of the earlier sessions was not there, so every stage ran again. The rebuild did not
repeat ``lane-base-16`` from the tree stage on (35,787 cells after the tree where
``lane-base-16`` had 36,598, setup +54.1 against +54.8 ps); its floorplan did, since the strip's
placement cut from it repeated ``lane-strip-13``'s to the last figure. Why the tree differs was
not traced.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Result
   * - Synthesis to placement
     - ``6a09750``
     - 29,153 cells after synthesis; placement at 52.4 % of the free area, setup +84.7 ps, hold
       -13.4 ps, 34,812 cells
   * - Tree
     - 
     - setup +54.1 ps, hold +8.0 ps, 35,787 cells; drop estimate 0.572 % (VDD), 0.583 % (VSS)
   * - Global route
     - 
     - no overflow (42.88 % of the derated resources, 474,971 um); before repair setup +6.0 ps,
       hold -20.1 ps; after two repair rounds setup +14.2 ps, hold -7.5 ps, 37,272 cells
   * - Detailed route and fill
     - 
     - 23306 5142 4724 336 24 2 2 0 violations by pass, 38 minutes, 15.7 GB
   * - First ECO round
     - 
     - before: setup -5.0 ps at SS, hold +3.9 ps at FF on the flow's extraction; 120 of 678
       port registers moved; 22825 5370 4779 281 34 12 12 0 violations by pass, 33 minutes,
       17.7 GB
   * - Last ECO round
     - 
     - before: setup -3.6 ps, hold +0.4 ps; 140 slew buffers (138 long nets), two clock leaf
       copies; setup +11.9 ps, hold +15.0 ps on the placement estimate; 23959 5279 4816 307 36 9
       9 0 violations by pass, 34 minutes, 18.2 GB
   * - Hold round, first try
     - 
     - before: setup +15.8 ps at SS, hold +5.4 ps at FF, above the 5 ps margin, so nothing was
       repaired; 37 changed cells (slew buffers); on the new global route's estimate hold
       -10.7 ps at FF; no router violations
   * - First final database
     - 
     - setup +14.4 ps at SS, hold -8.6 ps at FF (TNS -167.8 ps, ``stage_first[14]`` to
       ``stage_first[15]`` and ``in_soft`` input registers); 39,722 cells, 6,358.6 um2, SLVT 23
       cells

Sign-off of the first final database
------------------------------------

Whole run, ``signoff run signoff/ifec_lane.toml -j 4 --out build/signoff/ifec_lane-base -D
variant=base`` (not recorded), 27 minutes beside the strip's detailed route:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.008572 ns (at least 0), stage_first[14]$_DFF_P_/QN to stage_first[15]$_DFF_P_/D; 31 of 21737 endpoints miss, by 0.1214 ns in all
         fail hold/shift/FF: -0.008572 ns (at least 0), stage_first[14]$_DFF_P_/QN to stage_first[15]$_DFF_P_/D; 31 of 21737 endpoints miss, by 0.1214 ns in all
   FAIL  record       16 of 17 items passed
         fail hold_slack_ns: -0.008572, recorded as 0.008484 (within 0.0169)
   SIGNOFF FAIL ifec_lane-base (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed (electrical, clocks, ir, drc, lvs, bench, gatesim, mutants among them).

Diagnosis and mend
------------------

The hold round's whole reroute after its repair moved hold at FF by 14 ps (from +5.4 ps on its
input to -8.6 ps in the final report), and it had repaired nothing, since its input lay above
its 5 ps margin. On that input 6 endpoints lay below 8 ps, 21 below 10 ps, 57 below 12 ps and
393 below 15 ps at FF. The strip's threshold-voltage round, tried on the first final database,
swapped 131 cells and took hold at FF from -8.6 to -3.1 ps with setup unchanged; what it left
were ``in_soft`` input registers whose cells were already at the slowest flavour. Commit
``8cc9676`` therefore repairs to 12 ps in the hold round and runs the threshold-voltage round in
both revisions (``eco_vt.tcl``, ``final_vt.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Result
   * - Hold round, second try
     - ``8cc9676``
     - 94 changed cells; on the placement estimate of the changed nets hold +12.0 ps at FF; on the
       new global route's estimate setup +35.3 ps, hold +4.2 ps at FF
   * - Threshold-voltage round
     - 
     - before: setup +14.1 ps at SS, hold +4.9 ps at FF on the extraction of the hold round's
       result; nothing below the round's 3 ps margins, no cell swapped
   * - Final database
     - 
     - setup +14.1 ps at SS, hold +4.9 ps at FF (+29.8 ps at SS) on the flow's final report;
       39,774 cells, 6,362.0 um2, SLVT 0.1 % (23 cells)

Own checks on the final database pass: scan shift through the 16 chains of 642 flops (706 bits
each, 1,349 cycles) and the SLVT share (0.1 %, 23 cells).

Sign-off
--------

Whole run, ``signoff run signoff/ifec_lane.toml -j 4 --record --out build/signoff/ifec_lane-base
-D variant=base`` (commit ``0c9b356``), 26 minutes, beside the strip's first ECO round:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  goals        1 of 1 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 16 (all): rtl/lib/ram_128x64.sv:12: ... clk inverted at pin wclk ...
         note: survivor 92 (control): rtl/lane/path_select.sv:131: ... stuck at 1 ...
   SIGNOFF PASS ifec_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +14.1 ps at SS and hold +4.9 ps in sign-off; worst slew 0.278 ns at SS (``_37164_/C1``, at
most 0.32); static drop 0.503 % on VDD and 0.542 % on VSS (at most 0.75), at registers under the
north edge; port skew 31.2 ps (at most 42.3); clock slew 53.5 ps at TT (at most 60); die
15,300 um2 (at most 15,301); power 58.3 mW; the bench runs took 51 s. The partition is signed
off for the base revision on this flow. Its final views are those that the top's ECO rounds and
sign-off read next.
