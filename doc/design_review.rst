Design review
=============

Each row gives a case that broke the plan, how serious it was, what changed, and the test or run
that covers it. Rows R1 to R13 come from the first review of the plan. Rows C1 to C5 come from a
second reading of the plan, which also produced the four-entry command table and the hold
commands that the plan now describes. Rows M1 to M8 are counterexamples of the model checking
(:doc:`model_checking`), each of which changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lanes armed by an announcement disarmed before the switch marker reached the path select,
       because the path select counted markers that still carried the old mode. Nothing switched
       on a clean line.
     - serious
     - A command names the switch marker's index. The lane applies it at the marker block whose
       index (from the lane's own counter) matches, with no give-up count at the select.
     - Murphi switch model; bench ``switch_back`` (FEC to plain and back at G = 1, all lanes at once)
       and ``workload`` (FEC to plain at G = 8)
   * - R2
     - A mode field of "this period, next period" let only ``M - 1`` announce a switch, so one lost
       marker in one lane stopped it.
     - serious
     - Field of index, current mode, pending mode and countdown (2 at ``M - 2``, 1 at ``M - 1``),
       five copies voted.
     - Murphi switch model; bench ``marker_faults`` (bad countdown-2 marker in one lane)
   * - R3
     - A locked lane with a bad ``M - 1`` blocked agreement, and a lane relocking at ``M - 1`` kept the
       old mode, with nothing to correct either.
     - serious
     - The sequencer decides on good reports only, and every round without a switch sends a hold
       command with the line mode, which moves any lane on the wrong path at the next marker.
     - Murphi switch model; bench ``marker_faults`` (bad ``M - 1``) and ``relock_switch`` (relock at
       ``M - 1`` and at ``M``)
   * - R4
     - Switches at ``M`` and ``M + 2``: the second command overwrote the first before ``M`` reached the
       select, or a flushed path was gated off after being woken again.
     - serious
     - Command table of four entries, one for each marker index. A path stays awake while any valid
       entry targets it.
     - Murphi path-select model; bench ``switch_back`` (switches at 3, 5 and 7)
   * - R5
     - A lane reset after the lane side raised the acknowledge still delivered ``reg_ack`` with reset
       data while the lane domain was in reset.
     - serious
     - ``reg_ack`` is held low by a synchronised lane-reset flag, and read data is captured in
       ``clk_reg``. A reset too short for that flag still let the lane side repeat the held access
       under a completion on an acknowledge taken before it, so after a lane reset the lane side
       takes no request until the ``clk_reg`` side has answered its reset note.
     - Bench ``resets`` (each domain alone, mid-traffic and mid-access, with an access in the first
       cycle after each reset); the register port's sweep of lane resets of 1 to 40 cycles at every
       phase around the acknowledge (``tests/unit/run_reg_reset.sh``)
   * - R6
     - Address and data used directly in ``clk_lane`` could be sampled before they settled, and the
       4 ns budgets timed no ``clk_reg`` register.
     - serious
     - Every ``reg_*`` input is registered on ``clk_reg``; the held buses are sampled after the
       synchronised request and bounded with ``set_max_delay``.
     - Top constraints and the early sign-off run; bench ``registers``; the crossings check has not
       run on a final netlist yet
   * - R7
     - Decoders woken ahead of a switch to FEC decoded padded plain blocks and raised the counters on
       an error-free stream.
     - serious
     - Decoder events travel with their codeword and count only when it leaves by the selected FEC
       path.
     - Bench ``switch_back`` (counters read exactly in plain periods with the FEC path awake)
   * - R8
     - With 20 cycles of skew, a lane that locked a period earlier wrapped its FIFO and read a marker
       of another period.
     - serious
     - Lanes restart the FIFO write at every marker until deskew; reports pair only inside a
       24-cycle window.
     - Bench ``skew_relock`` (23 cycles of skew, random start phase, relock after a spacing change)
   * - R9
     - The latest lane's deskew occupancy is the control loop, not zero, so the latency figure
       overran 127 cycles with a 27-cycle decoder.
     - minor
     - Loop counted in the budget, spine cut to two stages, total 119 with the broadcast stage,
       decoder limit 24.
     - ``latency_cycles`` of ``workload``: 118 cycles
   * - R10
     - Four spine stages and the port buffers alone took the top near its cell estimate.
     - serious
     - Two spine stages of equal depth for every lane.
     - Top synthesis, 12,434 cells; spine stages meet setup at placement (run ``top-base-6``)
   * - R11
     - At the partition's power density the top's IR drop exceeded a 2 % share.
     - serious
     - Drop split 0.75 % partition and 2.25 % top; bump pitch derived from measured power.
     - Sign-off ``ir``: passes on the final databases of ``lane-base-10``, ``lane-base-11`` and ``lane-base-12``; earlier, the lane's static drop was 1.77 % on VDD and 1.14 % on VSS against
       0.75 %, worst at the register files' clock buffers (run ``lane-base-6``)
   * - R12
     - Narrow channels between facing RAMs could not hold their read flops and hold buffers.
     - serious
     - Channels sized from their contents at 55 % fill at most (about 8 um and 10 um).
     - Lane global route with no overflow and the channel-fill item of the floorplan check (run
       ``lane-base-4``)
   * - R13
     - East pins in the base's northern half fell into the strip revision's southern half.
     - minor
     - East pins above the strip outline's midpoint.
     - Floorplan check, east pins against the strip outline's midpoint; in the strip revision, the
       pin check of its placed abstract against the base's (run ``lane-strip-1``)
   * - C1
     - A lane that misread three of five current-mode copies of the switch marker dropped its queued
       switch and ran two periods of plain data through the decoders.
     - serious
     - The lane applies the command at the marker that its own index counter names, whatever that
       marker's fields say. A misread index makes a bad marker and leaves the counter alone.
     - Bench ``marker_faults`` (switch marker's mode misread in one lane, index misread in another)
   * - C2
     - With the metric as the sum of flipped reliabilities, three reliability-0 flips cost 0 and beat
       the correction of one reliability-1 bit, leaving four wrong bits.
     - serious
     - Each changed position costs ``2 r + 1``, counted over the net changes from the received word;
       ties go to the lowest pattern.
     - Decoder unit test; bench ``switch_back`` (reference model's cases through one lane)
   * - C3
     - One lane misreading its current mode in steady state moved itself to the wrong path for a
       whole period.
     - serious
     - Only sequencer commands move a path. The hold command carries the majority's mode of the good
       lanes.
     - Bench ``marker_faults`` (one lane misreads, no path change) and ``relock_switch`` (five lanes
       misread, repair); Murphi switch model
   * - C4
     - In extended Hamming every odd-parity word decodes, so with any least reliable position there
       is always a candidate and the uncorrectable counter could never move.
     - serious
     - A codeword is also uncorrectable when its least metric is above 7.
     - Decoder unit test; bench ``switch_back`` (uncorrectable cases counted)
   * - C5
     - The codeword-start rule gave whole codewords per lane while the deskew section said that
       codewords are striped over the eight lanes.
     - serious
     - Striping is stated once: symbol ``k`` of a codeword goes to lane ``k mod 8``, so a codeword
       starts every 68 lane symbols.
     - ``rsd_cw_start`` checked in every bench run
   * - M1
     - The good lanes split evenly on the current mode at the switch marker, so the line mode
       stayed old and the next hold sent a period by the old path.
     - serious
     - On a tie, the line mode takes the target of a remembered switch whose marker is ``k`` or ``k
       - 1``.
     - Murphi ``switch_one_fault``; bench ``marker_faults`` (even split at a switch marker)
   * - M2
     - A switch remembered across a whole-line loss of markers was issued four periods late.
     - minor
     - A remembered switch is kept only while ``k`` is two or one below its marker.
     - Murphi ``switch_three_bursts``
   * - M3
     - A lane that locked on the countdown-2 marker and misread its mode sent a period by the wrong
       path, because no hold reached the next marker.
     - serious
     - A countdown-2 round also sends a hold for ``k + 1``; a lane's path is set only by commands.
     - Murphi ``switch_start_up``; bench ``skew_relock``
   * - M4
     - Both paths were gated between lock and the first marker, so the first selected path had not
       filled.
     - serious
     - Both paths stay awake while the path is unset after lock.
     - Murphi ``path_select``; lane smoke test
   * - M5
     - A fixed line mode at reset sent the first period by the wrong path when the lanes split on
       the mode.
     - serious
     - The line mode is unknown after reset, and no hold is sent until a mode holds.
     - Murphi ``switch_start_up_misread``
   * - M6
     - Forgetting a switch in a round with only bad reports lost the target that the tie rule
       needed at the switch marker.
     - serious
     - Rounds with only bad reports still give ``k`` and apply the window rule.
     - Murphi ``switch_bursts_misread``
   * - M7
     - Two silent periods let a stale switch come round again with the marker index.
     - minor
     - A silence of one and a half periods forgets the switch and makes the line mode unknown.
     - Murphi ``switch_three_bursts``
   * - M8
     - A countdown that held with the pending mode split evenly sent no switch.
     - serious
     - The switch goes to the mode other than the line mode; with the line mode unknown the
       countdown is ignored.
     - Murphi ``switch_start_up_bursts_misread``; bench ``tied_pending`` and ``marker_faults``
