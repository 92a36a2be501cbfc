-- SIZES AND SWITCHES
const
  LANES: 2;
  BURSTS: 1;                          -- runs of bad markers allowed, one lane each
  MISREADS: 1;                        -- misread fields allowed
  FAULTS: 1;                          -- bursts and misreads together
  START_LOCKED: true;                 -- false: both lanes hunt from the first marker
  PERIODS: 8;                         -- period numbers kept modulo 8, twice the index range
  TIED_PENDING_SWITCHES: true;        -- a countdown that holds with a tied pending mode switches
                                      -- away from a known line mode; false: it is ignored

type
  lane_t: 0..LANES-1;
  mode_t: 0..1;                       -- 0 FEC, 1 plain
  index_t: 0..3;
  count_t: 0..2;
  slot_t: 0..1;
  period_t: 0..PERIODS-1;
  burst_t: 0..BURSTS;
  misread_t: 0..MISREADS;
  bad_t: 0..2;

  aligner_t: enum { Hunt, Verify, Locked };
  view_t: enum { Clean, Miss, Bad, Drop, MisIndex, MisCurrent, MisPending, MisCount };

  report_t: record
    valid: boolean;
    good: boolean;
    index: index_t;
    current: mode_t;
    pending: mode_t;
    count: count_t;
  end;

  command_t: record
    valid: boolean;
    index: index_t;
    target: mode_t;
    hold: boolean;
    marker: period_t;                 -- ghost: period the round meant it for
  end;

  tag_t: record
    valid: boolean;
    index: index_t;
    period: period_t;                 -- ghost
    mode: mode_t;                     -- ghost: far end's mode of the period
  end;

  lane_state_t: record
    aligner: aligner_t;
    counter: index_t;
    bad: bad_t;
    burst: boolean;                   -- last marker was missed or bad
    done: boolean;                    -- aligner has seen this period's marker
    pipe: tag_t;                      -- marker block on its way to the path select
    inbox: array [slot_t] of command_t;  -- commands in flight, in order
    table: array [index_t] of command_t;
    seen: boolean;                    -- a marker block has reached the path select since lock
    set: boolean;                     -- a command has set the path since lock
    path: mode_t;
    last: period_t;                   -- ghost: last period at the path select
    checked: boolean;                 -- ghost: this period's path was checked
    owed: boolean;                    -- ghost: last round wrote the entry for this period's marker
    owed_next: boolean;               -- ghost: this round wrote the entry for the next marker
  end;

var
  -- FAR END
  far_period: period_t;
  far_current: mode_t;
  far_pending: mode_t;
  far_count: count_t;

  -- SEQUENCER
  reports: array [lane_t] of report_t;
  round_done: boolean;
  line_mode: mode_t;
  line_known: boolean;
  memory: command_t;

  -- LANES
  lanes: array [lane_t] of lane_state_t;
  bursts: burst_t;
  misreads: misread_t;
  starting: boolean;                  -- before the second marker misses are free
  misread_reported: boolean;          -- ghost: a misread field went into a good report this round
  heard: boolean;                     -- ghost: the announcement in flight held in a round
  excluded: boolean;                  -- ghost: the run broke an assumption

function next_index(index: index_t; step: 0..3): index_t;
begin
  return (index + step) % 4;
end;

function next_period(period: period_t; step: 0..3): period_t;
begin
  return (period + step) % PERIODS;
end;

procedure clear_command(var command: command_t);
begin
  undefine command;
  command.valid := false;
end;

procedure clear_tag(var tag: tag_t);
begin
  undefine tag;
  tag.valid := false;
end;

procedure clear_report(var report: report_t);
begin
  undefine report;
  report.valid := false;
end;

procedure unlock(l: lane_t);
begin
  lanes[l].aligner := Hunt;
  undefine lanes[l].counter;
  undefine lanes[l].bad;
  for i: index_t do
    clear_command(lanes[l].table[i]);
  end;
  lanes[l].seen := false;
  lanes[l].set := false;
  undefine lanes[l].path;
  undefine lanes[l].last;
  lanes[l].owed := false;
  lanes[l].owed_next := false;
end;

procedure send_report(l: lane_t; good: boolean; index: index_t; current: mode_t; pending: mode_t;
                      count: count_t);
begin
  if reports[l].valid then
    error "second marker report from one lane in a round";
  end;
  reports[l].valid := true;
  reports[l].good := good;
  reports[l].index := index;
  if good then
    reports[l].current := current;
    reports[l].count := count;
    reports[l].pending := pending;
  end;
end;

procedure send_tag(l: lane_t; index: index_t);
begin
  if lanes[l].pipe.valid then
    error "marker block overtakes the one ahead";
  end;
  lanes[l].pipe.valid := true;
  lanes[l].pipe.index := index;
  lanes[l].pipe.period := far_period;
  lanes[l].pipe.mode := far_current;
end;

-- START
ruleset start_mode: mode_t do
startstate "line up"
  far_period := 0;
  far_current := start_mode;
  far_pending := start_mode;
  far_count := 0;

  for l: lane_t do
    clear_report(reports[l]);
  end;
  round_done := START_LOCKED;
  line_known := START_LOCKED;
  if START_LOCKED then
    line_mode := start_mode;
  else
    undefine line_mode;
  end;
  clear_command(memory);

  for l: lane_t do
    undefine lanes[l];
    unlock(l);
    lanes[l].burst := false;
    lanes[l].done := START_LOCKED;
    clear_tag(lanes[l].pipe);
    for s: slot_t do
      clear_command(lanes[l].inbox[s]);
    end;
    lanes[l].checked := false;
    lanes[l].owed := false;
    lanes[l].owed_next := false;
    if START_LOCKED then
      lanes[l].aligner := Locked;
      lanes[l].counter := 0;
      lanes[l].bad := 0;
      lanes[l].seen := true;
      lanes[l].set := true;
      lanes[l].path := start_mode;
      lanes[l].last := 0;
    end;
  end;
  bursts := 0;
  misreads := 0;
  starting := !START_LOCKED;
  misread_reported := false;
  heard := false;
  excluded := false;
end;
end;

-- FAR END
-- The next marker goes out only when the last one has passed every path select, because the period
-- is longer than the path latency plus the skew.
ruleset announce: boolean do
rule "far end sends the next marker"
  round_done
  & forall l: lane_t do lanes[l].done & !lanes[l].pipe.valid & !lanes[l].inbox[0].valid end
  & (announce -> far_count != 2)
==>
begin
  for l1: lane_t do
    for l2: lane_t do
      if lanes[l1].checked & lanes[l2].checked & lanes[l1].path != lanes[l2].path then
        error "lanes left one period by different paths";
      end;
    end;
  end;

  far_period := next_period(far_period, 1);
  if far_count = 2 then
    far_count := 1;
  else
    if far_count = 1 then
      far_current := far_pending;
      if !heard then
        excluded := true;
      end;
      heard := false;
    end;
    if announce then
      far_count := 2;
      far_pending := 1 - far_current;
    else
      far_count := 0;
      far_pending := far_current;
    end;
  end;

  for l: lane_t do
    lanes[l].done := false;
    lanes[l].checked := false;
  end;
  round_done := false;
  starting := false;
end;
end;

-- ALIGNER
function new_burst_allowed(): boolean;
begin
  return bursts < BURSTS & bursts + misreads < FAULTS;
end;

function misread_view(view: view_t): boolean;
begin
  return view = MisIndex | view = MisCurrent | view = MisPending | view = MisCount;
end;

-- A run of missed or bad markers in one lane counts as one burst, however long, so a lock loss and
-- the hunt after it cost one. Misses before the second marker are free, because the stream may
-- start between the lanes' markers.
ruleset l: lane_t; view: view_t; misread: index_t do
rule "aligner sees the marker"
  !lanes[l].done
  & (view = Miss -> lanes[l].aligner != Locked & (starting | lanes[l].burst | new_burst_allowed()))
  & ((view = Bad | view = Drop) -> lanes[l].aligner = Locked & (lanes[l].burst | new_burst_allowed()))
  & (view = MisIndex -> misread != far_period % 4 & lanes[l].aligner != Locked)  -- locked: Bad
  & (view = MisCount -> misread != far_count & misread <= 2 & lanes[l].aligner != Hunt)
  & ((view = MisCurrent | view = MisPending) -> lanes[l].aligner != Hunt)
  & (view != MisIndex & view != MisCount -> misread = 0)
  & (misread_view(view) -> misreads < MISREADS & bursts + misreads < FAULTS)
==>
var
  index: index_t;
  current: mode_t;
  pending: mode_t;
  count: count_t;
  good: boolean;
begin
  index := far_period % 4;
  current := far_current;
  pending := far_pending;
  count := far_count;
  switch view
  case MisIndex:
    index := misread;
  case MisCurrent:
    current := 1 - current;
  case MisPending:
    pending := 1 - pending;
  case MisCount:
    count := misread;
  end;
  if misread_view(view) then
    misreads := misreads + 1;
  end;
  if (view = Bad | view = Drop | view = Miss) & !lanes[l].burst & !starting then
    bursts := bursts + 1;
  end;
  lanes[l].burst := (view = Bad | view = Drop | view = Miss) & !starting;
  lanes[l].done := true;

  switch lanes[l].aligner
  case Hunt:
    if view != Miss then
      lanes[l].aligner := Verify;
      lanes[l].counter := index;
    end;

  case Verify:
    if view != Miss & index = next_index(lanes[l].counter, 1) then
      lanes[l].aligner := Locked;
      lanes[l].counter := index;
      lanes[l].bad := 0;
      send_report(l, true, index, current, pending, count);
      send_tag(l, index);
      misread_reported := misread_reported | misread_view(view);
    else
      lanes[l].aligner := Hunt;
      undefine lanes[l].counter;
    end;

  case Locked:
    lanes[l].counter := next_index(lanes[l].counter, 1);
    good := view != Bad & index = lanes[l].counter;
    -- A drop loses lock without a report, as when the lane's input stops.
    if view = Drop then
      unlock(l);
    else
      send_report(l, good, lanes[l].counter, current, pending, count);
      if good then
        lanes[l].bad := 0;
        send_tag(l, lanes[l].counter);
        misread_reported := misread_reported | misread_view(view);
      elsif lanes[l].bad = 2 then
        unlock(l);
      else
        lanes[l].bad := lanes[l].bad + 1;
        send_tag(l, lanes[l].counter);
      end;
    end;
  end;
end;
end;

-- SEQUENCER
-- The round closes after every lane has seen its marker, because the skew is shorter than the
-- round.
function holds_mode(field: 0..1; value: mode_t): boolean;
var
  votes: 0..LANES;
  good: 0..LANES;
begin
  votes := 0;
  good := 0;
  for l: lane_t do
    if reports[l].valid & reports[l].good then
      good := good + 1;
      if field = 0 & reports[l].current = value then
        votes := votes + 1;
      end;
      if field = 1 & reports[l].pending = value then
        votes := votes + 1;
      end;
    end;
  end;
  return 2 * votes > good;
end;

function holds_count(value: count_t): boolean;
var
  votes: 0..LANES;
  good: 0..LANES;
begin
  votes := 0;
  good := 0;
  for l: lane_t do
    if reports[l].valid & reports[l].good then
      good := good + 1;
      if reports[l].count = value then
        votes := votes + 1;
      end;
    end;
  end;
  return 2 * votes > good;
end;

rule "sequencer closes the round"
  !round_done
  & forall l: lane_t do lanes[l].done end
==>
var
  any_report: boolean;
  any_good: boolean;
  good_lanes: 0..LANES;
  k: index_t;
  pending: mode_t;
  pending_holds: boolean;
  command: command_t;
  hold: command_t;
begin
  any_report := false;
  any_good := false;
  good_lanes := 0;
  for l: lane_t do
    if reports[l].valid & !any_report then
      k := reports[l].index;
    end;
    any_report := any_report | reports[l].valid;
  end;
  for l: lane_t do
    if reports[l].valid & reports[l].good then
      if !any_good then
        k := reports[l].index;
      end;
      any_good := true;
      good_lanes := good_lanes + 1;
    end;
  end;

  if misread_reported & good_lanes < 2 then
    excluded := true;
  end;
  if any_good & far_count != 0 then
    heard := heard | holds_count(far_count);
  end;
  misread_reported := false;

  -- silence
  -- A period without a report leaves two periods between round starts, so the timer of one and a
  -- half periods has run out before the next marker. The first period after reset is not counted,
  -- because a lane that hunts at a marker just after reset locks within one and a half periods.
  if !any_report & !starting then
    clear_command(memory);
    line_known := false;
    undefine line_mode;
  end;

  -- line mode and remembered switch
  if any_report then
    if any_good & holds_mode(0, 0) then
      line_mode := 0;
      line_known := true;
    elsif any_good & holds_mode(0, 1) then
      line_mode := 1;
      line_known := true;
    elsif memory.valid & (memory.index = k | memory.index = next_index(k, 3)) then
      line_mode := memory.target;
      line_known := true;
    end;
    if memory.valid & memory.index != next_index(k, 1) & memory.index != next_index(k, 2) then
      clear_command(memory);
    end;
  end;

  -- commands
  clear_command(command);
  clear_command(hold);
  if any_good then
    pending_holds := true;
    if holds_mode(1, 0) then
      pending := 0;
    elsif holds_mode(1, 1) then
      pending := 1;
    else
      pending_holds := TIED_PENDING_SWITCHES & line_known;
      if pending_holds then
        pending := 1 - line_mode;
      end;
    end;

    if holds_count(2) & pending_holds then
      command.valid := true;
      command.index := next_index(k, 2);
      command.target := pending;
      command.hold := false;
      command.marker := next_period(far_period, 2);
      memory := command;
      if line_known then
        hold.valid := true;
        hold.index := next_index(k, 1);
        hold.target := line_mode;
        hold.hold := true;
        hold.marker := next_period(far_period, 1);
      end;
    elsif holds_count(1) & pending_holds then
      command.valid := true;
      command.index := next_index(k, 1);
      command.target := pending;
      command.hold := false;
      command.marker := next_period(far_period, 1);
      memory := command;
    elsif memory.valid & memory.index = next_index(k, 1) then
      command := memory;
    elsif line_known then
      command.valid := true;
      command.index := next_index(k, 1);
      command.target := line_mode;
      command.hold := true;
      command.marker := next_period(far_period, 1);
    end;
  end;

  for l: lane_t do
    if command.valid then
      if lanes[l].inbox[0].valid then
        error "command overtakes an undelivered one";
      end;
      lanes[l].inbox[0] := command;
      lanes[l].inbox[1] := hold;
    end;
    lanes[l].owed := lanes[l].owed_next;
    lanes[l].owed_next := any_good & line_known & lanes[l].aligner = Locked;
  end;

  for l: lane_t do
    clear_report(reports[l]);
  end;
  round_done := true;
end;

-- PATH SELECT
-- Each command is a registered broadcast, so every lane takes it in the same cycle.
rule "lane takes the command"
  exists l: lane_t do lanes[l].inbox[0].valid end
==>
var
  command: command_t;
begin
  for l: lane_t do
    command := lanes[l].inbox[0];
    if command.valid & lanes[l].aligner = Locked then
      if lanes[l].table[command.index].valid
         & lanes[l].table[command.index].marker != command.marker then
        error "command replaces an entry whose marker has not arrived";
      end;
      lanes[l].table[command.index] := command;
    end;
    lanes[l].inbox[0] := lanes[l].inbox[1];
    clear_command(lanes[l].inbox[1]);
  end;
end;

-- The command is in every table before the marker reaches a path select, because the report
-- loop is shorter than the path latency.
ruleset l: lane_t do
rule "marker block reaches the path select"
  lanes[l].pipe.valid & round_done & !lanes[l].inbox[0].valid
==>
var
  tag: tag_t;
begin
  tag := lanes[l].pipe;
  clear_tag(lanes[l].pipe);
  if lanes[l].aligner != Locked then
    error "marker block of an unlocked lane";
  end;

  if lanes[l].seen & tag.period != next_period(lanes[l].last, 1) then
    error "marker block lost or repeated";
  end;

  -- The entry is applied whatever the marker says, and only an entry sets the path after lock.
  if lanes[l].table[tag.index].valid then
    if lanes[l].table[tag.index].marker != tag.period then
      error "entry applied at the wrong marker";
    end;
    lanes[l].set := true;
    lanes[l].path := lanes[l].table[tag.index].target;
    clear_command(lanes[l].table[tag.index]);
  elsif lanes[l].owed then
    error "no entry at the marker after a round with a known line mode";
  end;

  if lanes[l].set then
    if lanes[l].path != tag.mode then
      error "blocks of a period leave by the wrong path";
    end;
    lanes[l].checked := true;
  end;
  lanes[l].seen := true;
  lanes[l].last := tag.period;
end;
end;

-- ASSUMPTIONS
-- One of the two announcements of every switch must reach the sequencer with a countdown that
-- holds, and a misread field must have a second good report beside it. No rule can recover from
-- less.
assume "switch announced through a good lane, misread outvoted" !excluded;
