top-base-20: the base top's ECO rounds and final database on the current RTL
============================================================================

The ECO, hold and threshold-voltage rounds and the final stage of the base top (``make top``,
twelve threads) on ``top-base-19``'s filled database, against the final views of ``lane-base-15``
(try 1's final database, with one slew budget a group: 80 ps on the equalizer inputs, 200 ps on
the other data inputs). The earlier stages were not run again. The partition's second hold-round
try and its sign-off ran beside it.

.. list-table:: Flow's extraction of each round's input, 5 % derates
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - Filled database (before the ECO)
     - -3.7 ps
     - -33.5 ps (TNS -13.99 ns)
     - against the final views, whose derated input arcs the filled database had not seen
   * - ECO round
     - -38.8 ps
     - -9.4 ps
     - 2,859 changed cells, 18,843 nets routed again; 11004 949 681 94 8 5 5 0 violations by
       pass, 52 minutes, 24.4 GB
   * - Hold round
     - +0.1 ps (estimate)
     - -9.4 ps (estimate)
     - 32 slew buffers, 8 hold buffers, 31 cells sized up; 1,877 nets routed again; 1112 116 107
       0 violations by pass, 41 minutes, 24.6 GB
   * - Threshold-voltage round
     - +4.4 ps
     - -3.6 ps
     - 29 cells swapped; short: ``u_lane1/rx_soft[144]`` (-3.6 ps), ``u_lane0/rx_soft[66]``
       (-0.5 ps)
   * - Final report
     - +7.6 ps
     - -9.6 ps (TNS -62.2 ps)
     - 34,246 top cells; 27 pins over their slew limit

The hold miss lies on the equalizer inputs, from the top's port through two buffers to the
partition's pin, against the partition's derated hold arc (130.3 ps at FF on
``u_lane1/rx_soft[144]``). The hold round's repair found 34 endpoints short, added 8 buffers and
left the worst unchanged; why it placed no delay on this one was not traced. The equalizer paths
have about 10 ps of setup to spare at SS (``eq1_soft[87]`` +10.2 ps), so there is little room
for delay on them. The slew misses are 22
control inputs of the partitions over their 200 ps budget (``u_lane5/seq_cmd_valid`` 0.317 ns,
the sequencer commands, deskew read enables and lane resets), four equalizer inputs over 80 ps
(``u_lane5/rx_soft[74]`` 85.7 ps) and one top pin (``_15947_/B`` 0.330 ns).

Own checks pass on the final database: scan shift through the 20 chains of 5,200 bits (10,337
cycles), the SLVT share (0.0 %, 7 cells), the channel and pin-side check (channels of 8.424 um)
and flat timing across the hierarchy at both corners (SS: setup +7.6 ps, hold +11.6 ps; FF: setup
+201.6 ps, hold +4.6 ps). Flat timing thus passes hold at FF where the top against the partition
models misses it.

Sign-off
--------

The whole run (``signoff run signoff/ifec_top.toml -j 4 --record``, commit ``75956fc``) was
killed by the kernel for memory on its first try, beside the strip's detailed route and the own
checks' scan simulation (its main process held 16 GB). The second try, with the strip stopped,
took 2 h 48 min:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 27 pins over; worst u_lane5/seq_cmd_valid 0.3172 ns (at most 0.2), u_lane3/rst_lane_n 0.2828 ns (at most 0.2)
   OPEN  slack        28 of 30 items passed
         fail hold/func/FF: -0.00356 ns (at least 0), eq1_soft[144] to u_lane1/rx_soft[144]; 2 of 14485 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 92.784 ps (at most 60), u_row_lane2.inward_strobe$_SDFF_PN0_/CLK; 5 of 4838 pins over
   PASS  ir           2 of 2 items passed
   FAIL  levels       0 of 1 items passed
         fail ifec_lane: build/signoff/ifec_lane-base/report.json says FAIL
   SIGNOFF FAIL ifec_top-base (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical

Setup +4.4 ps and hold -3.6 ps in sign-off, static drop 1.91 % (13.4 mV), power 510.6 mW.
Slack, electrical and clocks are open on their pending rows, whose figures were rewritten for this
run, and levels fails on the partition's own FAIL (``lane-base-15``). The top is not signed off.
