Model checking of the mode switch
=================================

The mode switch is checked with two Murphi models in ``model/murphi``. We check them with rumur,
which writes each model out as a C verifier. The first model, ``switch_protocol.m``, follows the
messages of the protocol in the MAINLAND-IFEC plan (Markers, Aligner, Path select and switching,
Sequencer). The second, ``path_select.m``, follows one lane's path select cycle by cycle, with its
table, clock gates and fill. Both run at the smallest size at which commands, markers and faults
meet, and every configuration finishes in two seconds or less.

``make model`` runs them outside CI through ``model/murphi/run.sh``. The script copies each model
to ``build/model``, sets the configuration's constants, generates the verifier with rumur (4
threads), compiles it with ``cc -O2 -mcx16`` and runs it. A run fails on an error statement, a
broken invariant or assertion, a deadlock, a build failure or a run of more than five minutes.
``MODEL_SET="NAME=value ..."`` sets a constant in every model that declares it, which is how the
variants below are checked. The rule lives in ``model/model.mk``, which the top Makefile
includes.

By default the models follow the plan as written, and ``make model`` passes every configuration.
The path is set only by sequencer commands after lock, and a countdown-2 round also holds
``k + 1``. The line mode is unknown after reset and after a silence, and no hold is sent while it
is unknown. On a tie it follows a remembered switch whose marker is ``k`` or ``k - 1``. A
remembered switch is kept only inside its window and is forgotten by the silence, and ``k``
comes from the bad reports when no report is good.

Protocol model
--------------

The model holds the far end, two lanes, the sequencer and the commands in flight. Nothing in it
counts cycles. Its moves are ordered only where the plan's timing orders them, and each such
order is a guard:

- the sequencer closes a round only after every lane's aligner has seen the marker, because the
  skew (24 cycles) is shorter than the round (32 cycles);
- a marker block reaches a path select only after the round's commands are in that lane's table,
  because the report loop (about 40 cycles) is shorter than the path latency (about 107 cycles);
- the far end sends the next marker only after the last one has passed both path selects,
  because the period is longer than the latency plus the skew.

Within these limits the two lanes move in any order, which is how skew appears in the model.

The far end steps the marker index, may start an announcement at any marker that carries no
countdown of 2, sends countdown 2 and then 1 with the new mode as pending, and switches at the
following marker. Each lane's aligner hunts, verifies and locks as in the plan, and counts up to
three bad markers before it returns to hunt. At each marker the environment may show a lane the
marker clean, missed (hunt and verify only), bad (locked only), dropped (locked only), or with
one field misread (index, current mode, pending mode or countdown). A dropped lane loses lock at
the slot without a report, as the aligner does when its input valid falls. A misread index in a
locked lane is a bad marker, so the model lists it only once.

The sequencer applies the plan's rules in their order, with one remembered switch. A round takes
``k`` from the lowest-numbered good lane, or from the lowest-numbered reporting lane when every
report is bad, and a bad report carries the lane's own counter. The line mode is updated first,
then the remembered switch is forgotten if ``k`` is outside its window, and then a round with a
good report picks its command. A countdown-2 round puts the switch and then the hold for
``k + 1`` into each lane's inbox, and each lane writes them into its four-entry table in that
order. While the line mode is unknown the hold is left out.

A period in which no lane reports starts no round. The next round then starts about two periods
after the last one, so the sequencer's silence timer (one and a half periods) has run out before
the next marker. The model therefore forgets the remembered switch and makes the line mode
unknown at the end of such a period. The first period after reset is not counted, because a lane
that hunts at a marker just after reset locks within one and a half periods of reset.

Each path select applies entries by the tag's index. After lock its path is unset until an entry
is applied, and while the path is unset the period is not checked, since it is not delivered. The
table is cleared while the aligner is not locked.

Faults are counted as events. A run of missed, bad or dropped markers in one lane is one burst,
however long, so one burst can drop lock and cover the hunt that follows. A misread field is one
misread. At start-up the misses at the first marker are free, because the stream may begin
between the lanes' markers.

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Check
     - Meaning
   * - blocks of a period leave by the wrong path
     - At every marker once a command has set the lane's path, the path after the table is
       applied equals the far end's mode for that period. Blocks are represented by their period
       number and mode.
   * - no entry at the marker after a round with a known line mode
     - Every round with a good report and a known line mode writes the entry for ``k + 1`` in
       every locked lane. This includes the round of a lane's lock marker, so a lane delivers
       from the period after its lock whenever the line mode is known.
   * - marker block lost or repeated
     - A locked lane's marker blocks reach the path select in consecutive periods.
   * - lanes left one period by different paths
     - Two lanes that were both checked in a period used the same path.
   * - command replaces an entry whose marker has not arrived
     - The four entries are enough. Each entry carries the period it was meant for, kept modulo
       8.
   * - entry applied at the wrong marker
     - An entry is applied only at the marker it was meant for.
   * - second marker report, marker block overtakes, command overtakes, marker block of an
       unlocked lane
     - Each is a message that the receiving state does not expect.
   * - deadlock
     - Some move is always possible (rumur's stuttering check).

Idle fields (reports, tags, inboxes, table entries, counters of unlocked lanes, the line mode
while unknown) are undefined, so states differ only in live data.

Path select model
-----------------

The cycle model has one lane, a period of 6 cycles (the marker block and two data blocks), a
latency of 4 cycles from the aligner to the path select, and a fill of 3 cycles for either path.
The aligner may lock at any marker slot once it has spent one slot unlocked, and may drop lock at
any slot. The sequencer's round may send nothing, a hold for ``k + 1``, a switch for ``k + 1`` or
``k + 2``, or a switch for ``k + 2`` followed one cycle later by a hold for ``k + 1``, with any
targets. A round with an unknown line mode or without a good report is one of these choices. Its
first command arrives 1 to 4 cycles after the marker leaves the aligner, so it can land in the
very cycle in which that round's marker is applied.

A path is awake while it is selected, while a valid entry targets it, while the lane is not
locked, and while the path is unset after lock. Its fill counter counts consecutive awake
cycles. The clock gate of a cycle follows the state at the start of that cycle. The marker flag
and tag travel on a delay line that is never gated. The plan states no flush and none is
modelled. Both paths carry the same blocks at the same time, so the old path holds nothing that is
still needed once the switch is made, and it is gated from the next cycle.

The model checks that:

- every data cycle that leaves valid comes from a path that has run for at least the fill
  depth;
- the selected path is always awake (invariant);
- the path changes only in the first cycle of a marker block;
- every command taken by a locked lane is applied at the next marker of its index, compared
  against a separate record of the last command for each index;
- an entry applied in the cycle of a command for another index is still cleared;
- no command overtakes another.

The write of a command lands after the clear of the entry being applied in the same cycle. A
command for the index being applied would therefore wait for that index to come round again. A
round names ``k + 1`` or ``k + 2`` and never the marker now at the path select, so this case does
not occur.

The fill check passes for any fill up to 6 cycles and fails at 7. A command for ``k + 1`` arrives
``P + L - C`` cycles before its marker reaches the path select, where ``P`` is the period, ``L``
the latency and ``C`` the command's delay, which is one cycle longer for the hold of a countdown-2
round. The path has run one cycle more than that by the first data block. On the line at
``G = 1`` that is about ``274 + 107 - 41 + 1 = 341`` cycles against a fill of 105.

Results
-------

Every configuration passes with the constants at their defaults, which are the plan as written.
The last column sets ``TIED_PENDING_SWITCHES=false`` (finding 8). The times are the verifier's own
run. ``make model`` takes about 35 s on this machine, nearly all of it spent compiling the
verifiers.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Faults
     - Plan
     - Time
     - Tied pending ignored
   * - ``switch_one_fault``
     - Lanes locked at start, one burst or one misread
     - passes, 11,898 states
     - 1 s
     - passes, 12,124 states
   * - ``switch_three_bursts``
     - Lanes locked at start, three bursts, no misread
     - passes, 91,956 states
     - 1 s
     - passes, 91,956 states
   * - ``switch_start_up``
     - Both lanes hunt from the first marker, two bursts
     - passes, 49,594 states
     - 1 s
     - passes, 49,594 states
   * - ``switch_start_up_misread``
     - Both lanes hunt from the first marker, one misread
     - passes, 7,230 states
     - 1 s
     - fails (8)
   * - ``switch_burst_misread``
     - Lanes locked at start, one burst and one misread
     - passes, 37,906 states
     - 1 s
     - passes, 39,060 states
   * - ``switch_bursts_misread``
     - Lanes locked at start, three bursts and one misread
     - passes, 383,344 states
     - 2 s
     - fails (8)
   * - ``switch_start_up_bursts_misread``
     - Both lanes hunt from the first marker, two bursts and one misread
     - passes, 217,324 states
     - 1 s
     - fails (8)
   * - ``path_select``
     - Any lock, loss and command sequence
     - passes, 181,867 states
     - 1 s
     - not affected

A time of 1 s means one second or less. Two larger runs were made outside ``make model``. Locked
lanes with four bursts and one misread pass (577,856 states). Two misreads fail, but only on
the cases listed below as left out, two lanes misreading one field in the same round and a lane
locked on a wrong index.

Findings settled in the plan
----------------------------

Each of these failed against an earlier plan. The plan now carries the change it led to, and the
model fails again on the same trace when that change is taken out (see "Plan rules taken out"
below). The bench case named with each should reproduce it on the RTL.

1. Tie on the current mode at the switch marker. The far end announces a switch to plain at
   marker 1 (countdown 2, switch at 3). Rounds 1 and 2 send the switch for index 3, and both
   lanes apply it at marker 3. At marker 3 lane 1 misreads its current mode as FEC while lane 0
   reads plain. No current mode held, so the line mode stayed FEC, the remembered switch was
   forgotten, and the round sent a hold for marker 4 with target FEC. With eight lanes the same
   happens whenever the good lanes at the switch marker are evenly split.

   - Plan change: when no current mode holds, the line mode takes the target of a remembered
     switch whose marker is ``k`` or ``k - 1``, and the switch is forgotten only after the line
     mode has been updated.
   - Bench case to write, or to match to an existing run: ``+test=switch_faults``, a switch in which the good lanes split evenly on the
     current mode at the switch marker. The data after the next marker must still leave in the
     new mode in every lane.

2. Stale remembered switch. A switch to plain is announced at marker 2 and falls at marker 4.
   Round 2 remembers it (index 0). Both lanes report bad markers at 3 and 4, so round 4 had no
   good report and never forgot the switch. After a relock, round 7 (``k = 3``) found a remembered
   switch for index 0 and sent it again, and it was applied at marker 8, four periods after the
   marker it was meant for. The path was right only because the target equalled the line's mode,
   and a change it made would not have pulsed ``sts_repair``.

   - Plan change: a remembered switch for marker ``M`` is kept only while ``k`` is ``M - 2`` or
     ``M - 1``, and is forgotten in any other round. Every configuration fails without this rule.
   - Bench case to write, or to match to an existing run: ``+test=relock``, every lane's marker bad at the switch marker, then three clean
     periods. The sequencer's command four rounds later must be a hold.

3. Lock at countdown 2 with a misread current mode. Lane 1 missed the first marker and locked at
   marker 2, which carries countdown 2 for a switch to plain at marker 4, and misread its current
   mode as plain. It took its first path from that reading. Round 2 sent the switch for marker 4
   and round 3 sent it again, so no hold reached marker 3, and lane 1 left period 3 by the plain
   path while the far end was still in FEC.

   - Plan change: a countdown-2 round also sends a hold for ``k + 1`` with the line mode in the
     next cycle, and after lock a lane's path is unset and its output invalid until the first
     command is applied. The lane's own reading never sets its path, and the lock period is not
     delivered.
   - Bench case to write, or to match to an existing run: ``+test=switch_faults``, one lane locking a period after the others on a
     countdown-2 marker whose current-mode field it reads wrongly.

4. Both paths gated between lock and the first marker. A lane locked with an empty table and no
   path, so both paths were gated until a command woke one. The first marker selected the path of
   the lane's own reading before that path had filled, and the first data blocks left valid from
   it.

   - Plan change: both paths stay awake while the path is unset after lock. With the path now set
     only by a command, the path that the command names has been woken by that command for more
     than the fill before it is selected, so the cycle model no longer needs the rule (see the
     surviving mutants below).
   - Bench case to write, or to match to an existing run: ``+test=relock``, a relock of one lane, checking the data of the first delivered
     period against the reference model.

5. Line mode at reset. The far end runs in plain. Both lanes lock at marker 1, and lane 1 misreads
   the current mode as FEC. No current mode held, so the line mode kept its reset value (FEC),
   and the round sent a hold for marker 2 with target FEC. Both lanes left period 2 by the FEC
   path. With eight lanes it needs an even split among the lanes locked so far, and any fixed
   reset value fails in the same way for the other mode.

   - Plan change: the line mode is unknown after reset, and no hold is sent while it is unknown.
     Lanes then stay unset until a current mode has held, so the new check on the entry after a
     round applies only once the line mode is known.
   - Bench case to write, or to match to an existing run: ``+test=relock``, start-up from reset with the far end in plain and the first
     round split evenly on the current mode. No lane may deliver before a round in which a
     current mode holds.

6. Remembered switch forgotten before its own marker. A switch to plain is announced at marker 1
   and falls at marker 3. Lane 1 drops lock at marker 1 without a report, and round 1 remembers
   the switch. Lane 0 read marker 2 as bad, so round 2 had no good report and forgot the switch.
   At marker 3 lane 1 locks again and misreads the current mode as FEC while lane 0 reads plain.
   No mode held and no switch was remembered, so the line mode stayed FEC, the hold for marker 4
   carried FEC, and lane 0 left period 4 by the FEC path. Both lanes bad at marker 2 gave the
   same result.

   - Plan change: a round of bad reports only is still a round. It takes ``k`` from the
     lowest-numbered lane, whose bad report carries its own counter, and applies the line-mode
     and forgetting rules, but it sends no command.
   - Bench case to write, or to match to an existing run: ``+test=switch_faults``, every lane bad or dropped at the marker after the
     countdown-2 marker, then the good lanes split evenly on the current mode at the switch
     marker.

7. Stale remembered switch after a silence. A switch to plain is announced at marker 1 and falls
   at marker 3. Lane 0 drops lock at marker 1 without a report, lane 1 reads marker 1 as bad, and
   round 2 remembers the switch from lane 1. Lane 1 drops lock at marker 3 without a report, so no
   lane reports until lane 0 locks again at marker 6. Round 6 (``k = 2``) found the switch for
   index 3 inside its window as if it were new and sent it again, and it was applied at marker 7,
   four periods late. The earlier plan's bound of four silent periods did not cover this. When the
   switch is forgotten but the line mode kept, a second trace fails on the path: both lanes relock
   after the switch marker, lane 1 misreads the current mode as FEC, no mode holds, and the hold
   for the next marker carries the stale FEC line mode.

   - Plan change: when no round starts for one and a half periods, the remembered switch is
     forgotten and the line mode becomes unknown.
   - Bench case to write, or to match to an existing run: ``+test=relock``, every lane's input valid low across the switch marker for two
     periods, then a relock split evenly on the current mode. The first command after the relock
     must not be the old switch, and no lane may deliver until a current mode has held.

Finding settled later
---------------------

8. Countdown with a tied pending mode. The plan said to switch "to the pending mode that holds"
   and left open what happens when the countdown holds and neither pending mode does. In the model
   with ``TIED_PENDING_SWITCHES=false`` the far end announces a switch to plain at marker 1. Both
   lanes report bad markers at marker 1, and at marker 2 (countdown 1) lane 1 misreads the pending
   mode as FEC. Countdown 1 holds and no pending mode does, so no switch is sent, and both lanes
   leave period 3 by the FEC path. Start-up gives the same trace when both lanes lock at the
   countdown-1 marker. With eight lanes it needs the countdown-2 round to miss the announcement and
   an even split on the pending mode in the countdown-1 round.

   - Plan change: when the countdown holds and the pending mode is tied, the switch goes to the
     mode other than the line mode, if the line mode is known. A pending mode equal to the current
     mode never goes with a countdown, so the tie can only hide a real announcement. With the line
     mode unknown the countdown is ignored. This is the model's default
     (``TIED_PENDING_SWITCHES=true``), and the sequencer RTL follows it.
   - Bench cases: ``tied_pending`` (a tie with the line mode unknown, then known) and
     ``marker_faults`` (every lane bad at the countdown-2 marker, then an even split on the pending
     mode at countdown 1).

Decisions
---------

The plan leaves these points open, and the models take the following choices:

- Without an announcement, the far end sends a pending mode equal to the current mode.
- The marker that completes lock is reported as good and reaches the path select as the lane's
  first marker, where it applies no entry.
- The third bad marker in a row is reported as bad, drops lock at its slot and clears the table.
  It is not delivered, and the blocks already in flight leave by the current path.
- A countdown that holds while neither pending mode holds is handled as in finding 8.
- A lane that is not locked drops commands, as the plan states.
- When every lane starts locked, the line mode starts known and equal to the far end's mode, as
  on a line that has been running.
- At two lanes, a value holds only when both good lanes report it. Two assumptions limit the
  faults. One of the two announcements of each switch must reach the sequencer with a countdown
  that holds. Every misread field must have a second good report beside it in its round. Without
  them a lone good lane's misread, or a switch heard by no good lane, is taken as the truth, and
  no rule can do better.
- In a same-cycle write and clear of one entry, the write wins. No bypass is modelled from a
  command to the marker in its own cycle.

What the models leave out
-------------------------

- Eight lanes. Majorities at two lanes are unanimity, so any single misread leaves no majority.
  Eight lanes need an even split among the good lanes for findings 1, 5, 6 and 8.
- Two misreads in one round. Both lanes misreading the same field make a false majority, which no
  rule can outvote at two lanes. A tie on both the current and the pending mode in one round,
  which leaves the line mode unknown beside a tied countdown, also needs two misreads.
- A lane locked on a wrong index, which needs two consistent index misreads. Every locked lane's
  counter is right, so ``k`` never skips, and a remembered switch is never found at ``k - 1``,
  because the silence forgets it first. The ``k - 1`` part of the line-mode rule is therefore not
  exercised (see the surviving mutants).
- The silence timer as a time. It is modelled as a whole period without a report, which is exact
  only because the skew is far shorter than half a period. After reset the first period is never
  taken as a silence.
- The timing figures themselves. The three guards above rest on the plan's numbers and are not
  derived.
- ``CONFIG`` writes, resets other than the start, deskew, the counters, the ``sts_repair`` pulse,
  and the counting of corrected bits by path.
- Liveness. No check says that a lane whose line mode stays unknown ever delivers again.
- The path select model is scaled to a period of 6 cycles and one lane. It does not model the
  memories' read pipeline inside a path.

Checks seen to fail
-------------------

We ran each check once against a model with one deliberate fault, in a configuration that passes
without it. The mutants are not kept in the repository. Each protocol mutant ran in the first six
protocol configurations, and the table names one that tripped the check.

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant that tripped it
   * - blocks of a period leave by the wrong path
     - Line mode ignores the remembered switch on a tie (``switch_one_fault``)
   * - no entry at the marker after a round with a known line mode
     - Countdown-2 round sends no hold (``switch_one_fault``)
   * - entry applied at the wrong marker
     - Forgetting outside the window removed (``switch_one_fault``)
   * - command replaces an entry whose marker has not arrived
     - Hold sent for ``k + 3`` (``switch_one_fault``)
   * - lanes left one period by different paths
     - Lane 1 keeps its first path, with the per-lane check removed (``switch_one_fault``)
   * - deadlock
     - Path select waits for a lane without bad markers (``switch_one_fault``)
   * - marker block lost or repeated
     - Path select does not record the period (``switch_one_fault``)
   * - second marker report from one lane in a round
     - Aligner may see one marker twice (``switch_one_fault``)
   * - marker block overtakes the one ahead
     - Far end does not wait for the path selects (``switch_one_fault``)
   * - command overtakes an undelivered one (protocol)
     - Far end and path selects do not wait for the inboxes (``switch_one_fault``)
   * - marker block of an unlocked lane
     - Third bad marker still sends its tag (``switch_one_fault``)
   * - path changed away from a marker block
     - Table applied in the marker block's second cycle
   * - selected path is awake
     - Selection no longer wakes a path
   * - data block leaves by a path that has not filled
     - Fill of 7 cycles
   * - command not applied at its marker
     - Hold applied inverted
   * - entry applied in the cycle of a command was kept
     - Applied entry not cleared
   * - command overtakes an undelivered one (cycle model)
     - First command of a round never leaves the incoming slot

The cycle mutants ran in ``path_select``.

Plan rules taken out
--------------------

Each rule of the sequencer was also taken out alone, in all seven protocol configurations, to see
which configuration needs it. ``switch_start_up_bursts_misread`` fails on every one of them that
does not survive, and the table lists the other configurations that fail. Every failure is on
"blocks of a period leave by the wrong path" or "entry applied at the wrong marker".

.. list-table::
   :header-rows: 1

   * - Rule taken out
     - Configurations that fail
     - Finding
   * - Line mode on a tie from a switch at ``k`` or ``k - 1``
     - ``switch_one_fault``, ``switch_start_up_misread``, ``switch_burst_misread``,
       ``switch_bursts_misread``
     - 1
   * - Forgetting outside the window
     - the other six
     - 2
   * - Line mode updated before forgetting
     - ``switch_one_fault``, ``switch_start_up_misread``, ``switch_burst_misread``,
       ``switch_bursts_misread``
     - 1
   * - Line mode unknown at reset (reset to FEC instead)
     - ``switch_start_up_misread``
     - 5
   * - No hold while the line mode is unknown (hold FEC instead)
     - ``switch_start_up_misread``, ``switch_bursts_misread``
     - 5
   * - Round of bad reports only (it changes nothing instead)
     - ``switch_three_bursts``, ``switch_start_up``, ``switch_bursts_misread``
     - 6
   * - Round of bad reports only keeps the switch (it forgets it instead)
     - ``switch_bursts_misread``
     - 6
   * - Silence timer
     - ``switch_three_bursts``, ``switch_start_up``, ``switch_bursts_misread``
     - 7
   * - Silence forgets the switch (line mode only made unknown)
     - ``switch_three_bursts``, ``switch_start_up``, ``switch_bursts_misread``
     - 7
   * - Silence makes the line mode unknown (switch only forgotten)
     - ``switch_bursts_misread``
     - 7
   * - Tied pending mode switches away from the line mode
     - ``switch_start_up_misread``, ``switch_bursts_misread``
     - 8

Three mutants survive:

- The ``k - 1`` part of the line-mode rule. With only ``k`` kept every configuration passes,
  because no round reaches a remembered switch one period late (see above). With only ``k - 1``
  kept the four configurations with a misread fail.
- Commands from rounds of bad reports only. Every configuration passes when such a round also
  sends a reissue or a hold. The plan's rule is the safer one, since the votes of that round
  are empty, but no check here depends on it.
- The rule that both paths stay awake while the path is unset. ``path_select`` still passes
  without it, at the default fill and at 6 cycles. The first command after lock wakes the path it
  names at least ``P + L - C`` cycles before it is selected, which is the same margin as in any
  switch, so no check depends on the rule. The lane smoke test checks the rule on the RTL instead
  ("both paths awake until a command sets the path"), and it fails there when the rule is
  removed.
