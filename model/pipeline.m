-- Drain pipeline of the top

-- Slice 0 sits in column 0 and slice 1 in column 1, the east column.
const
  SLOTS: 2;
  MAX_ROWS: 2;
  QUEUE_DEPTH: 4;
  SLICE_FIFO_DEPTH: 4;
  CREDITS: 3;

type
  slice_number: 0..1;
  slot_count: 0..SLOTS;
  wave_position: 0..SLOTS-1;
  row_count: 0..MAX_ROWS;
  row_number: 0..MAX_ROWS-1;
  queue_position: 0..QUEUE_DEPTH-1;
  queue_fill: 0..QUEUE_DEPTH;
  slice_fifo_fill: 0..SLICE_FIFO_DEPTH;
  credit_count: 0..CREDITS;
  flight_position: 0..CREDITS-1;
  report_choice: 0..SLOTS * (MAX_ROWS + 1);

  row_id: record
    slice: slice_number;
    index: row_number;
    last: boolean;
  end;

  row_register: record
    valid: boolean;
    row: row_id;
  end;

  wave_report: record
    valid: boolean;
    skips: slot_count;
    rows: row_count;
  end;

  -- The expected row travels with a pull only in the model.
  drain_command: record
    pull: boolean;
    expected: row_id;
    skips: slot_count;
  end;

  order_token: record
    slice: slice_number;
    counted: boolean;
    rows: row_count;
  end;

  slice_wave: record
    reported: boolean;
    rows: row_count;
  end;

  slice_state: record
    push: boolean;
    waves: array [wave_position] of slice_wave;
    wave_count: slot_count;
    pulled: row_number;
    fifo_count: slice_fifo_fill;
    address_valid: boolean;
    data_valid: boolean;
    report: wave_report;
    drain: row_register;
  end;

  flight_entry: record
    row: row_id;
    follows: boolean;
  end;

var
  -- top
  queue: array [queue_position] of order_token;
  queue_count: queue_fill;
  head_row: row_number;
  capture: array [slice_number] of wave_report;
  command: array [slice_number] of drain_command;
  column_delay: drain_command;
  merge: array [slice_number] of row_register;
  out_count: credit_count;
  credits_used: credit_count;

  -- slices
  slices: array [slice_number] of slice_state;

  -- Pulled rows in pull order, each marked when it was pulled in the cycle
  -- after the previous pull. These exist only in the model.
  in_flight: array [flight_position] of flight_entry;
  flight_count: credit_count;
  pulled_before: boolean;
  output_before: boolean;
  expect_pull: boolean;
  popped: boolean;

-- Helpers

function reported_count(s: slice_number): slot_count;
var
  count: slot_count;
begin
  count := 0;
  for k: wave_position do
    if k < slices[s].wave_count then
      if slices[s].waves[k].reported then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function report_allowed(s: slice_number; skips: slot_count; rows: row_count): boolean;
begin
  if skips = 0 & rows = 0 then
    return true;
  endif;
  return skips + (rows > 0 ? 1 : 0) <= slices[s].wave_count - reported_count(s);
end;

function token_allowed(s: 0..2): boolean;
begin
  if s = 2 then
    return true;
  endif;
  return slices[s].wave_count + (slices[s].push ? 1 : 0) < SLOTS;
end;

function counted_empty(t: order_token): boolean;
begin
  if t.counted then
    return t.rows = 0;
  endif;
  return false;
end;

function counted_rows(t: order_token): boolean;
begin
  if t.counted then
    return t.rows > 0;
  endif;
  return false;
end;

procedure shift_waves(s: slice_number);
begin
  for k: wave_position do
    if k + 1 < slices[s].wave_count then
      slices[s].waves[k] := slices[s].waves[k + 1];
    endif;
  endfor;
  slices[s].wave_count := slices[s].wave_count - 1;
  undefine slices[s].waves[slices[s].wave_count];
end;

-- mark the oldest unreported tokens of a slice
procedure apply_report(var status: array [queue_position] of order_token;
                       count: queue_fill; s: slice_number; report: wave_report);
var
  marked: slot_count;
  needed: slot_count;
begin
  needed := report.skips + (report.rows > 0 ? 1 : 0);
  marked := 0;
  for i: queue_position do
    if i < count & marked < needed then
      if status[i].slice = s & !status[i].counted then
        status[i].counted := true;
        status[i].rows := (marked < report.skips ? 0 : report.rows);
        marked := marked + 1;
      endif;
    endif;
  endfor;
  assert marked = needed "report for a token that the top does not hold";
end;

-- one edge of a slice
procedure slice_edge(s: slice_number; sampled: drain_command; pushed: boolean;
                     skips: slot_count; rows: row_count);
var
  pull: boolean;
  fill: slice_fifo_fill;
  first: slot_count;
  position: 0..SLOTS * MAX_ROWS;
  available: 0..SLOTS * MAX_ROWS;
  row: row_id;
begin
  alias slice: slices[s] do

    -- pull the head row onto drn_
    pull := sampled.pull;
    if pull then
      assert slice.fifo_count > 0 "pull meets an empty slice FIFO";
      assert slice.wave_count > 0 "pull with no wave";
      assert slice.waves[0].reported "pull of an unreported wave";
      assert slice.waves[0].rows > 0 "pull ahead of an unretired empty wave";
      row.slice := s;
      row.index := slice.pulled;
      row.last := slice.pulled = slice.waves[0].rows - 1;
      assert row = sampled.expected "pull takes the wrong row";
      slice.drain.valid := true;
      slice.drain.row := row;
      if row.last then
        shift_waves(s);
        slice.pulled := 0;
      else
        slice.pulled := slice.pulled + 1;
      endif;
    else
      slice.drain.valid := false;
      undefine slice.drain.row;
    endif;

    -- retire skipped waves after the pulled one
    for k: slot_count do
      if k < sampled.skips then
        assert slice.wave_count > 0 "skip with no wave";
        assert slice.waves[0].reported "skip of an unreported wave";
        assert slice.waves[0].rows = 0 "skip of a wave with rows";
        shift_waves(s);
      endif;
    endfor;

    -- send the report on wave_
    if skips = 0 & rows = 0 then
      slice.report.valid := false;
      undefine slice.report.skips;
      undefine slice.report.rows;
    else
      slice.report.valid := true;
      slice.report.skips := skips;
      slice.report.rows := rows;
      first := 0;
      for k: wave_position do
        if k < slice.wave_count then
          if slice.waves[k].reported then
            first := first + 1;
          endif;
        endif;
      endfor;
      for k: wave_position do
        if k >= first & k < first + skips then
          slice.waves[k].reported := true;
          slice.waves[k].rows := 0;
        endif;
        if rows > 0 & k = first + skips then
          slice.waves[k].reported := true;
          slice.waves[k].rows := rows;
        endif;
      endfor;
    endif;

    -- A read is issued only when the FIFO, after this pull, has room for
    -- the rows in the read pipeline and the new one.
    fill := slice.fifo_count - (pull ? 1 : 0) + (slice.data_valid ? 1 : 0);
    position := slice.pulled + fill + (slice.address_valid ? 1 : 0);
    available := 0;
    for k: wave_position do
      if k < slice.wave_count then
        if slice.waves[k].reported then
          available := available + slice.waves[k].rows;
        endif;
      endif;
    endfor;
    slice.fifo_count := fill;
    slice.data_valid := slice.address_valid;
    slice.address_valid := position < available &
      fill + (slice.data_valid ? 1 : 0) + 1 <= SLICE_FIFO_DEPTH;

    -- take the token pushed over ord_
    if pushed then
      assert slice.wave_count < SLOTS "slice order list overflow";
      slice.waves[slice.wave_count].reported := false;
      undefine slice.waves[slice.wave_count].rows;
      slice.wave_count := slice.wave_count + 1;
    endif;

  endalias;
end;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  head_row := 0;
  for s: slice_number do
    capture[s].valid := false;
    undefine capture[s].skips;
    undefine capture[s].rows;
    command[s].pull := false;
    undefine command[s].expected;
    command[s].skips := 0;
    merge[s].valid := false;
    undefine merge[s].row;
    slices[s].push := false;
    undefine slices[s].waves;
    slices[s].wave_count := 0;
    slices[s].pulled := 0;
    slices[s].fifo_count := 0;
    slices[s].address_valid := false;
    slices[s].data_valid := false;
    slices[s].report.valid := false;
    undefine slices[s].report.skips;
    undefine slices[s].report.rows;
    slices[s].drain.valid := false;
    undefine slices[s].drain.row;
  endfor;
  column_delay.pull := false;
  undefine column_delay.expected;
  column_delay.skips := 0;
  out_count := 0;
  credits_used := 0;
  undefine in_flight;
  flight_count := 0;
  pulled_before := false;
  output_before := false;
  expect_pull := false;
  popped := false;
end;

-- The parameters are the inputs of one edge: the slice whose token the
-- dispatcher offers (2 for none), the report of each slice, coded as
-- skips * (MAX_ROWS + 1) + rows, and out_ready.
ruleset token: 0..2; report0: report_choice; report1: report_choice; ready: boolean do
alias
  skips0: report0 / (MAX_ROWS + 1);
  rows0: report0 % (MAX_ROWS + 1);
  skips1: report1 / (MAX_ROWS + 1);
  rows1: report1 % (MAX_ROWS + 1)
do
rule "clock edge"
  token_allowed(token) & report_allowed(0, skips0, rows0) & report_allowed(1, skips1, rows1)
==>
var
  transfer: boolean;
  arriving: boolean;
  status: array [queue_position] of order_token;
  pull: boolean;
  last: boolean;
  pops: queue_fill;
  issued: array [slice_number] of drain_command;
  sampled: array [slice_number] of drain_command;
  pushed: array [slice_number] of boolean;
  pulled_row: row_id;
begin

  -- output stage and out_
  transfer := out_count > 0 & ready;
  arriving := merge[1].valid;
  if transfer then
    assert credits_used > 0 "credit underflow";
  endif;
  if arriving then
    assert flight_count > 0 "row that was never pulled";
    assert merge[1].row = in_flight[0].row "row out of pull order";
    if in_flight[0].follows then
      assert output_before "idle cycle inside a stream of pulls";
    endif;
    for k: flight_position do
      if k + 1 < flight_count then
        in_flight[k] := in_flight[k + 1];
      endif;
    endfor;
    flight_count := flight_count - 1;
    undefine in_flight[flight_count];
  endif;
  output_before := arriving;
  assert out_count - (transfer ? 1 : 0) + (arriving ? 1 : 0) <= CREDITS "output FIFO overflow";
  out_count := out_count - (transfer ? 1 : 0) + (arriving ? 1 : 0);

  -- merge stages, east first
  assert !(slices[1].drain.valid & merge[0].valid) "rows collide in the east merge stage";
  if slices[1].drain.valid then
    merge[1] := slices[1].drain;
  else
    merge[1] := merge[0];
  endif;
  merge[0] := slices[0].drain;

  -- column delay of pulls and skips
  sampled[0] := command[0];
  sampled[1] := column_delay;
  column_delay := command[1];

  -- status with the capture registers bypassed
  status := queue;
  for s: slice_number do
    if capture[s].valid then
      apply_report(status, queue_count, s, capture[s]);
    endif;
  endfor;

  -- drain select
  for s: slice_number do
    issued[s].pull := false;
    undefine issued[s].expected;
    issued[s].skips := 0;
  endfor;
  pull := false;
  last := false;
  pops := 0;
  if queue_count > 0 then
    if counted_rows(status[0]) then
      if credits_used < CREDITS then
        pull := true;
        last := head_row = status[0].rows - 1;
        pulled_row.slice := status[0].slice;
        pulled_row.index := head_row;
        pulled_row.last := last;
        issued[status[0].slice].pull := true;
        issued[status[0].slice].expected := pulled_row;
        if last then
          pops := 1;
        endif;
      endif;
    elsif counted_empty(status[0]) then
      pops := 1;
    endif;
  endif;

  -- A last row pulled with the next wave and every token before it already
  -- reported must be followed by a pull in the next edge.
  if expect_pull & credits_used < CREDITS then
    assert pull "idle cycle between reported waves";
  endif;
  expect_pull := last &
    exists j: queue_position do
      (j > 0 & j < queue_count) &
      counted_rows(status[j]) &
      forall k: queue_position do (k > 0 & k < j) -> counted_empty(status[k]) endforall
    endexists;

  -- pop the head and the counted empty run behind it
  if pops > 0 then
    while pops < queue_count & counted_empty(status[pops]) do
      pops := pops + 1;
    endwhile;
    for i: queue_position do
      if i < pops & counted_empty(status[i]) then
        issued[status[i].slice].skips := issued[status[i].slice].skips + 1;
      endif;
    endfor;
    for i: queue_position do
      if i + pops < queue_count then
        status[i] := status[i + pops];
      else
        undefine status[i];
      endif;
    endfor;
    head_row := 0;
  elsif pull then
    head_row := head_row + 1;
  endif;

  if pull then
    in_flight[flight_count].row := pulled_row;
    in_flight[flight_count].follows := pulled_before;
    flight_count := flight_count + 1;
  endif;
  pulled_before := pull;
  popped := pops > 0;
  credits_used := credits_used + (pull ? 1 : 0) - (transfer ? 1 : 0);
  command := issued;
  queue := status;
  queue_count := queue_count - pops;

  -- accept the token
  if token < 2 then
    assert queue_count < QUEUE_DEPTH "order queue overflow";
    queue[queue_count].slice := token;
    queue[queue_count].counted := false;
    undefine queue[queue_count].rows;
    queue_count := queue_count + 1;
  endif;

  -- capture the reports
  for s: slice_number do
    capture[s] := slices[s].report;
  endfor;

  -- slices, and the ord_ strobes for the next edge
  for s: slice_number do
    pushed[s] := slices[s].push;
    slices[s].push := token = s;
  endfor;
  slice_edge(0, sampled[0], pushed[0], skips0, rows0);
  slice_edge(1, sampled[1], pushed[1], skips1, rows1);
end;
endalias;
endruleset;

-- Properties

invariant "credits cover every row in flight and in the output FIFO"
  credits_used = flight_count + out_count;

-- Because the queue pops in order, a pop of a counted head that can always
-- be reached means that every token drains.
liveness "a counted head token leaves the queue"
  popped | queue_count = 0 | !queue[0].counted;

-- scenarios that the run must reach
cover "slice FIFO full"
  exists s: slice_number do slices[s].fifo_count = SLICE_FIFO_DEPTH endexists;

cover "out of credits"
  credits_used = CREDITS;

cover "report of an empty run and the wave behind it"
  exists s: slice_number do
    capture[s].valid & capture[s].skips > 0 & capture[s].rows > 0
  endexists;

cover "last row and skips to one slice in one edge"
  exists s: slice_number do
    command[s].pull & command[s].skips > 0
  endexists;

cover "last row to one slice and skips to the other in one edge"
  (command[0].pull & command[1].skips > 0) | (command[1].pull & command[0].skips > 0);

cover "next wave ready when a last row is pulled"
  expect_pull & credits_used < CREDITS;

cover "waves of two slices back to back"
  flight_count >= 2 & in_flight[0].row.last & in_flight[1].follows &
  in_flight[0].row.slice != in_flight[1].row.slice;
