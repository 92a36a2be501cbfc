lane-base-13: the partition rebuilt from synthesis on a new machine
===================================================================

The build folder of the earlier runs was gone, so the partition was built again from synthesis
with an empty build folder (``make lane-eco``, ``make lane-views-eco`` and ``make lane``, base
revision, twelve threads), on the flow of ``lane-base-12`` (commit ``c7749c2``; the later commits
up to ``fb0d28d`` change no base stage), with the strip revision's stages running beside it at
six threads.

The run repeats ``lane-base-12`` figure for figure up to the clock tree and parts from it in the
repair at global routing: the same tool versions, configuration and thread count gave a
different first repair round (hold -5.6 ps against -3.4 ps). So a rebuild on another machine, or
beside other runs, is not bound to give the same database, and each rebuild is signed off
anew.

Figures
-------

.. list-table:: Setup and hold WNS, 5 % derates
   :header-rows: 1

   * - Stage
     - lane-base-12
     - lane-base-13
   * - Synthesis, cells
     - 29,114
     - 29,114
   * - Placement, setup / hold (ideal clocks)
     - +82.6 / -13.9 ps
     - +82.6 / -13.9 ps
   * - Clock tree and repair
     - +39.7 / -9.8 ps
     - +39.7 / -9.8 ps
   * - Global route, after repair (round 1, round 2)
     - +6.8 / -3.4 ps, +4.6 / -8.2 ps
     - +6.8 / -5.6 ps, +1.9 / -2.9 ps
   * - Global route, cells / area / overflow
     - 37,419 / 6,176.3 um2 / 0
     - 37,520 / 6,183.7 um2 / 0
   * - Detailed route, violations by pass
     - 22275 4948 4484 256 16 1 1 0
     - 22697 5090 4827 235 32 4 4 0 (37 minutes)
   * - ECO round 1, flow's extraction before it, setup SS / hold FF
     - +6.8 / -16.3 ps
     - +0.6 / -6.4 ps
   * - Last round, flow's extraction before it
     - 
     - +0.7 / -3.1 ps
   * - Hold round, flow's extraction before it (setup SS / hold FF)
     - 
     - +11.6 / -7.3 ps
   * - Final database, flow's extraction (setup SS / hold FF)
     - +18.0 / +4.7 ps
     - +11.4 / +2.9 ps
   * - Final cells / area
     - 39,659 / 6,352 um2
     - 40,089 / 6,382.0 um2

ECO rounds
----------

The first round moved 138 of the 801 port registers to a leaf nearer their mean clock arrival
(317.3 ps), upsized one leaf buffer, changed 244 cells and routed all 39,182 signal nets again
without violations.

The last round found 132 long nets of few loads and buffered 141 nets for slew. Its hold repair
at the 15 ps margin had 1,787 endpoints to mend and stopped at the limit of 5 % new buffers::

  [INFO RSZ-0032] Inserted 2028 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The repair had then reached +12.9 ps, so the limit was raised to 8 % (commit ``c0ccd42``), where
2,288 buffers took hold to +15.0 ps on the placement estimate; the base's 50 % of the free area
took them without a legalisation failure. The round changed 2,430 cells and routed 39,175 nets
again to no violations (22762 5355 4659 214 22 0). The hold round after it added one slew buffer
and repaired hold from -7.3 ps to +5.0 ps at FF on 40 changed cells, with 2,966 nets routed again
and no violations.

Sign-off of the first final database
------------------------------------

``signoff run signoff/ifec_lane.toml -j 8 --record`` on that final database (flow of commit
``c0ccd42``), 13 minutes beside the strip's ECO: 27 checks passed and one failed::

  FAIL  clocks       9 of 10 items passed, 708 s
        fail port_skew/func/SS/clk_lane: 0.044617 ns (at most 0.04231), u_deskew_fifo.g_ram[0].u_ram.read_enable$_SDFF_PN0_/CLK at 0.3619, mean 0.3173; 22 of 832 port registers over
  SIGNOFF FAIL ifec_lane-base (not signed off): 27 passed; failed: clocks

Port skew passed at TT (42.28 ps against 42.31) and FF (41.7 ps). Setup (+10.8 ps) and hold
(+2.9 ps) passed. The own scan shift and SLVT checks passed on this database.

The first ECO round moves the port registers beyond 90 % of the bound, but only onto a leaf within
20 um, and only registers that reach a port through buffers and inverters (801 of them). The
deskew FIFO's read enable is one gate from its port, so the round never looked at it, and the
later rounds moved other registers' arrivals by a few picoseconds. The hold round now repeats the
move just before its hold repair (commit ``111f1ab``): it takes the port registers from the timed
paths of the inputs and outputs, which gives sign-off's 832, and moves each one beyond 38.1 ps
from the mean to a leaf within 40 um, with fewer than 30 sinks, whose sinks arrive within 80 % of
the bound, choosing the leaf that shifts the register least. Both leaves are routed again with the
changed nets. On the last round's extraction 32 registers lay beyond 38.1 ps and every one found a
leaf, the read enable the worst (361.2 ps, to a leaf at 356.4 ps, 39.0 ps from the mean, the best
within reach).

Second final database
---------------------

The hold round with the moves (commit ``111f1ab``) moved all 32 registers and routed 3,543 nets
again without violations. Its sign-off (run from a second work tree of the same commit, where
the lock check found no locked limits to compare and was not applicable) passed 26 checks and
failed clocks again, worse than before::

  fail port_skew/func/SS/clk_lane: 0.049258 ns (at most 0.04231), rsd_data[162]$_DFF_P_/CLK at 0.3666, mean 0.3173; 11 of 832 port registers over
  fail port_skew/func/TT/clk_lane: 0.045972 ns (at most 0.04231), rsd_data[162]$_DFF_P_/CLK at 0.282, mean 0.236; 11 of 832 port registers over
  fail port_skew/func/FF/clk_lane: 0.045294 ns (at most 0.04231), rsd_data[162]$_DFF_P_/CLK at 0.2364, mean 0.1912; 11 of 832 port registers over

Where no leaf near the mean had room, the move took the nearest to it within reach: eleven of the
output registers went to a leaf whose sinks arrived at 350.4 ps, 33 ps from the mean, and the
added load clocked them at 366.6 ps. Setup (+11.6 ps) and hold (+1.8 ps) passed, as did the own
scan shift and SLVT checks.

The moves now go only to a leaf whose sinks arrive within 70 % of the bound (26.7 ps) from the
mean, at most eight to a leaf, within 60 um (commits ``f7a461c`` and ``ca92056``). On the last
round's extraction, with four to a leaf, 40 um and half the bound, 26 of the 32 registers found
no leaf; with four, 60 um and 70 %, ten; with six, five (a hold round with six was stopped in its
route for that).

Third final database
--------------------

With eight to a leaf, the hold round moved 31 of the 32 registers (``rsd_valid`` at 358.7 ps found
no leaf) and routed 3,797 nets again without violations. The final database reads +11.1 ps setup
at SS and +2.8 ps hold at FF on the flow's extraction (40,104 cells, 6,383.1 um2). Sign-off
(commit ``ca92056``, 10 minutes) passed 27 checks and failed clocks::

  fail port_skew/func/SS/clk_lane: 0.044449 ns (at most 0.04231), u_deskew_fifo.g_ram[0].u_ram.read_enable$_SDFF_PN0_/CLK at 0.3617, mean 0.3173; 3 of 832 port registers over
  fail slew/func/TT: 62.17 ps (at most 60), u_deskew_fifo.g_ram[0].u_ram.read_enable$_SDFF_PN0_/CLK; 7 of 10272 pins over
  SIGNOFF FAIL ifec_lane-base (not signed off): 27 passed; failed: clocks

Port skew passed at TT (40.2 ps) and FF (38.4 ps). Setup +11.6 ps, hold +2.8 ps, drop 0.61 % VDD
and 0.57 % VSS, power 58.2 mW. The own scan shift through the 16 chains and the SLVT check (0.0 %,
20 cells) passed.

The read enable went to a leaf whose sinks arrived at 341.5 ps, but that leaf stood near the
edge of the 60 um reach: the clock wire to it made the register's arrival 361.7 ps and its clock
slew 62.2 ps at TT. Moving a register far is no cure where the leaves near it are all late, as
they are at the deskew FIFO's RAMs. A leaf of its own, a copy of an earlier leaf's driver on that
driver's input net placed beside it, would keep the wire short. That is not built yet.

Fourth final database: signed off
---------------------------------

The hold round of commit ``55f8cd2`` moves port registers only within 30 um, and a register with
no leaf near the mean there gets a leaf of its own beside it, a copy of the nearest leaf driver of
its clock domain within 70 % of the bound, on that driver's input net. It made five such leaves
(copies of ``clkbuf_leaf_151`` and ``clkbuf_leaf_167``, whose sinks arrive at about 301 ps), moved
all 32 registers, changed 74 cells and routed 4,354 nets again without violations. The final
database reads +7.2 ps setup at SS and +3.0 ps hold at FF on the flow's extraction (40,122 cells,
6,384.9 um2).

Its first sign-off run failed only on the stale pending row of the partition's clocks. With the
row removed, ``signoff run signoff/ifec_lane.toml -j 8 --record`` (commit ``d637236``, 10
minutes)::

  SIGNOFF PASS ifec_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +10.7 ps
   * - Hold slack, FF
     - +3.0 ps
   * - Port skew, SS / TT / FF (at most 42.3 ps)
     - 36.5 / 34.3 / 33.8 ps
   * - Clock slew at TT (at most 60 ps)
     - 56.7 ps
   * - Static drop, VDD / VSS (at most 0.75 %)
     - 0.61 % / 0.57 %
   * - Power, workload activity
     - 58.2 mW
   * - Mutants caught, all / control
     - 96.7 % / 100 %

The own scan shift through the 16 chains and the SLVT check (0.1 %, 21 cells) pass on this
database.

.. image:: lane-base-13.png
