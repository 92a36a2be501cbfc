-- SIZES AND SWITCHES
const
  PERIOD: 6;                          -- cycles a marker period: marker block and two data blocks
  LATENCY: 4;                         -- cycles from the aligner to the path select
  FILL: 3;                            -- cycles a path must run before its output is good
  LOOP_MIN: 1;                        -- cycles from a marker at the aligner to its round's command
  LOOP_MAX: 4;                        -- equal to LATENCY, so a command can meet its round's marker

type
  cycle_t: 0..PERIOD-1;
  mode_t: 0..1;                       -- 0 FEC, 1 plain
  index_t: 0..3;
  fill_t: 0..FILL;
  delay_t: LOOP_MIN..LOOP_MAX;
  kind_t: enum { Silent, Hold, SwitchNext, SwitchLater, SwitchLaterHold };
  slot_t: 0..1;

  command_t: record
    valid: boolean;
    index: index_t;
    target: mode_t;
    hold: boolean;
    due: cycle_t;                     -- cycle of arrival at the lane
  end;

  tag_t: record
    valid: boolean;
    index: index_t;
  end;

var
  cycle: cycle_t;                     -- marker slot at the aligner in cycle 0
  marker_index: index_t;              -- index of the next marker
  locked: boolean;
  hunted: boolean;                    -- an unlocked slot has passed, so the next may lock
  flight: tag_t;                      -- marker block on its way to the path select
  incoming: array [slot_t] of command_t;  -- commands on their way from the sequencer

  -- PATH SELECT
  table: array [index_t] of command_t;
  set: boolean;                       -- a command has set the path since lock
  path: mode_t;
  delivered: boolean;                 -- blocks now at the path select came from a locked aligner
  fill: array [mode_t] of fill_t;     -- cycles each path has run, up to FILL
  expected: array [index_t] of command_t;  -- ghost: last command taken for each index

procedure clear_command(var command: command_t);
begin
  undefine command;
  command.valid := false;
end;

function awake(mode: mode_t): boolean;
begin
  if !locked | !set | path = mode then
    return true;
  end;
  return exists i: index_t do table[i].valid & table[i].target = mode end;
end;

startstate "reset"
  cycle := 0;
  marker_index := 0;
  locked := false;
  hunted := false;
  undefine flight;
  flight.valid := false;
  for s: slot_t do
    clear_command(incoming[s]);
  end;
  for i: index_t do
    clear_command(table[i]);
    clear_command(expected[i]);
  end;
  set := false;
  undefine path;
  delivered := false;
  for m: mode_t do
    fill[m] := 0;
  end;
end;

-- ONE CYCLE
-- Lock changes and the round's commands are chosen at the marker slot. In other cycles every
-- choice is pinned so that each cycle has one successor. A lane locks no sooner than the second
-- slot after it was unlocked (hunt, then verify). A countdown-2 round sends its hold for k + 1
-- one cycle after the switch for k + 2.
ruleset lock_next: boolean; kind: kind_t; target: mode_t; delay: delay_t; line: mode_t do
rule "clock"
  (cycle != 0 -> lock_next = locked & kind = Silent)
  & ((cycle != 0 | kind = Silent) -> target = 0 & delay = LOOP_MIN)
  & (kind != SwitchLaterHold -> line = 0)
  & (lock_next & !locked -> hunted)
==>
var
  awake_now: array [mode_t] of boolean;
  select_phase: cycle_t;
  entry: command_t;
  old_path: mode_t;
  old_set: boolean;
begin
  clear_command(entry);

  -- clock gates from this cycle's state
  for m: mode_t do
    awake_now[m] := awake(m);
  end;
  old_set := set;
  if set then
    old_path := path;
  end;

  -- path select
  select_phase := (cycle + PERIOD - LATENCY) % PERIOD;
  if select_phase = 0 then
    if flight.valid then
      delivered := true;
      if table[flight.index].valid then
        entry := table[flight.index];
        set := true;
        path := entry.target;
        clear_command(table[flight.index]);
      end;
      if expected[flight.index].valid then
        if path != expected[flight.index].target then
          error "command not applied at its marker";
        end;
        clear_command(expected[flight.index]);
      end;
      undefine flight;
      flight.valid := false;
    else
      delivered := false;
      set := false;
      undefine path;
    end;
  end;

  if set & old_set & path != old_path & select_phase != 0 then
    error "path changed away from a marker block";
  end;
  if select_phase >= 2 & delivered & set & fill[path] < FILL then
    error "data block leaves by a path that has not filled";
  end;

  -- command arrival
  -- The write lands after the marker's clear, so a command for the index being applied would wait
  -- for that index to come round again. A round names k + 1 or k + 2, so this does not occur.
  for s: slot_t do
    if incoming[s].valid & incoming[s].due = cycle then
      if locked then
        table[incoming[s].index] := incoming[s];
        expected[incoming[s].index] := incoming[s];
        if select_phase = 0 & entry.valid & entry.index != incoming[s].index then
          assert table[entry.index].valid = false "entry applied in the cycle of a command was kept";
        end;
      end;
      clear_command(incoming[s]);
    end;
  end;

  -- marker slot at the aligner
  if cycle = 0 then
    if locked & !lock_next then
      for i: index_t do
        clear_command(table[i]);
        clear_command(expected[i]);
      end;
    end;
    hunted := !locked & !lock_next;
    locked := lock_next;
    if locked then
      flight.valid := true;
      flight.index := marker_index;
    end;

    if kind != Silent then
      if incoming[0].valid | incoming[1].valid then
        error "command overtakes an undelivered one";
      end;
      incoming[0].valid := true;
      incoming[0].target := target;
      incoming[0].hold := kind = Hold;
      incoming[0].index := (marker_index + (kind = SwitchLater | kind = SwitchLaterHold ? 2 : 1)) % 4;
      incoming[0].due := delay;
    end;
    if kind = SwitchLaterHold then
      incoming[1].valid := true;
      incoming[1].target := line;
      incoming[1].hold := true;
      incoming[1].index := (marker_index + 1) % 4;
      incoming[1].due := delay + 1;
    end;
    marker_index := (marker_index + 1) % 4;
  end;

  -- clocks
  for m: mode_t do
    if awake_now[m] then
      if fill[m] < FILL then
        fill[m] := fill[m] + 1;
      end;
    else
      fill[m] := 0;
    end;
  end;
  cycle := (cycle + 1) % PERIOD;
end;
end;

invariant "selected path is awake" set -> awake(path);
