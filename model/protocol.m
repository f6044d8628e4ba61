-- Ordering protocol of the output buffer

const
  SLICES: 2;
  SLOTS: 2;
  MAX_ROWS: 2;
  QUEUE_DEPTH: 4;
  FIFO_DEPTH: 2;
  CHANNEL_DEPTH: 2;

  -- Set to true to release a slot when the last row of its wave is read into
  -- the output FIFO, before the top retires the wave. The checks must then
  -- fail. Empty waves keep the real rule.
  RELEASE_AT_READ: false;

type
  slice_number: scalarset(SLICES);
  slot_number: 0..SLOTS-1;
  row_count: 0..MAX_ROWS;
  row_number: 0..MAX_ROWS-1;
  skip_count: 0..SLOTS;
  list_fill: 0..SLOTS;
  queue_position: 0..QUEUE_DEPTH-1;
  queue_fill: 0..QUEUE_DEPTH;
  fifo_position: 0..FIFO_DEPTH-1;
  fifo_fill: 0..FIFO_DEPTH;
  channel_position: 0..CHANNEL_DEPTH-1;
  channel_fill: 0..CHANNEL_DEPTH;

  core_state: enum { core_idle, core_assigned, core_counted };
  slot_state: enum { slot_free, slot_counted, slot_retired };

  -- A stale row, token or pull belongs to an earlier wave of a slot that a
  -- core has taken again. The flag exists only in the model.
  output_row: record
    slot: slot_number;
    stale: boolean;
    index: row_number;
    last: boolean;
  end;

  order_token: record
    slice: slice_number;
    slot: slot_number;
    stale: boolean;
    counted: boolean;
    rows: row_count;
  end;

  drain_command: record
    pull: boolean;
    expected: output_row;
    skips: skip_count;
  end;

  core_slot: record
    state: core_state;
    token_sent: boolean;
  end;

  slice_slot: record
    state: slot_state;
    rows: row_count;
    read: row_count;
    pending: boolean;
  end;

  slice_state: record
    slots: array [slot_number] of slice_slot;
    order: array [slot_number] of slot_number;
    order_count: list_fill;
    reported: list_fill;
    fifo: array [fifo_position] of output_row;
    fifo_count: fifo_fill;
    -- pulls and skips on their way from the top
    channel: array [channel_position] of drain_command;
    channel_count: channel_fill;
  end;

var
  cores: array [slice_number] of array [slot_number] of core_slot;
  slices: array [slice_number] of slice_state;
  queue: array [queue_position] of order_token;
  queue_count: queue_fill;
  head_row: row_number;

-- Top side helpers

function token_held(s: slice_number; x: slot_number): boolean;
begin
  for i: queue_position do
    if i < queue_count then
      if queue[i].slice = s & queue[i].slot = x then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function older_token_held(s: slice_number; x: slot_number): boolean;
begin
  for i: queue_position do
    if i < queue_count then
      if queue[i].slice = s & queue[i].slot = x & queue[i].stale then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function pull_in_flight(s: slice_number; x: slot_number): boolean;
begin
  for i: channel_position do
    if i < slices[s].channel_count then
      if slices[s].channel[i].pull & slices[s].channel[i].expected.slot = x then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function counted_empty(i: queue_position): boolean;
begin
  if queue[i].counted then
    return queue[i].rows = 0;
  endif;
  return false;
end;

-- position past the head and its counted empty run
function run_end(): queue_fill;
var
  position: queue_fill;
begin
  position := 1;
  while position < queue_count do
    if !counted_empty(position) then
      return position;
    endif;
    position := position + 1;
  endwhile;
  return position;
end;

-- whether this step pops the head
function head_pops(): boolean;
begin
  if queue[0].rows = 0 then
    return true;
  endif;
  return head_row = queue[0].rows - 1;
end;

function drain_fits(): boolean;
var
  last_position: queue_fill;
begin
  if head_pops() then
    last_position := run_end();
  else
    last_position := 1;
  endif;
  for i: queue_position do
    if i < last_position then
      if slices[queue[i].slice].channel_count = CHANNEL_DEPTH then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Slice side helpers

function leading_empty(s: slice_number): skip_count;
var
  count: skip_count;
  x: slot_number;
begin
  count := 0;
  while slices[s].reported + count < slices[s].order_count do
    x := slices[s].order[slices[s].reported + count];
    if slices[s].slots[x].state != slot_counted then
      return count;
    endif;
    if slices[s].slots[x].rows != 0 then
      return count;
    endif;
    count := count + 1;
  endwhile;
  return count;
end;

function following_rows(s: slice_number): row_count;
var
  position: list_fill;
  x: slot_number;
begin
  position := slices[s].reported + leading_empty(s);
  if position = slices[s].order_count then
    return 0;
  endif;
  x := slices[s].order[position];
  if slices[s].slots[x].state != slot_counted then
    return 0;
  endif;
  return slices[s].slots[x].rows;
end;

function rows_unread(s: slice_number): boolean;
var
  x: slot_number;
begin
  for j: slot_number do
    if j < slices[s].reported then
      x := slices[s].order[j];
      if slices[s].slots[x].state = slot_counted then
        if slices[s].slots[x].read < slices[s].slots[x].rows then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure mark_stale(s: slice_number; x: slot_number);
begin
  for i: queue_position do
    if i < queue_count then
      if queue[i].slice = s & queue[i].slot = x then
        queue[i].stale := true;
      endif;
    endif;
  endfor;
  for k: fifo_position do
    if k < slices[s].fifo_count then
      if slices[s].fifo[k].slot = x then
        slices[s].fifo[k].stale := true;
      endif;
    endif;
  endfor;
  for k: channel_position do
    if k < slices[s].channel_count then
      if slices[s].channel[k].pull & slices[s].channel[k].expected.slot = x then
        slices[s].channel[k].expected.stale := true;
      endif;
    endif;
  endfor;
end;

procedure set_pending(s: slice_number; x: slot_number);
begin
  assert !slices[s].slots[x].pending "release already pending";
  slices[s].slots[x].pending := true;
end;

procedure retire_head(s: slice_number);
var
  x: slot_number;
begin
  assert slices[s].reported > 0 "retirement of an unreported wave";
  x := slices[s].order[0];
  assert slices[s].slots[x].state = slot_counted "retirement of a slot that is not counted";
  slices[s].slots[x].state := slot_retired;
  if !RELEASE_AT_READ | slices[s].slots[x].rows = 0 then
    set_pending(s, x);
  endif;
  for j: slot_number do
    if j + 1 < slices[s].order_count then
      slices[s].order[j] := slices[s].order[j + 1];
    endif;
  endfor;
  slices[s].order_count := slices[s].order_count - 1;
  slices[s].reported := slices[s].reported - 1;
  undefine slices[s].order[slices[s].order_count];
end;

procedure free_slot(s: slice_number; x: slot_number);
begin
  slices[s].slots[x].state := slot_free;
  slices[s].slots[x].pending := false;
  undefine slices[s].slots[x].rows;
  undefine slices[s].slots[x].read;
end;

startstate "reset"
begin
  for s: slice_number do
    for x: slot_number do
      cores[s][x].state := core_idle;
      cores[s][x].token_sent := false;
      free_slot(s, x);
    endfor;
    undefine slices[s].order;
    slices[s].order_count := 0;
    slices[s].reported := 0;
    undefine slices[s].fifo;
    slices[s].fifo_count := 0;
    undefine slices[s].channel;
    slices[s].channel_count := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  head_row := 0;
end;

-- Cores and dispatcher

ruleset s: slice_number; x: slot_number do

  rule "core takes a released slot"
    cores[s][x].state = core_idle
  ==>
  begin
    cores[s][x].state := core_assigned;
    cores[s][x].token_sent := false;
    mark_stale(s, x);
  end;

  -- Writes are taken together with the count word, because the order of the
  -- writes within a wave does not matter to the protocol.
  ruleset rows: row_count do
    rule "core writes its rows and sends the count word"
      cores[s][x].state = core_assigned
    ==>
    begin
      assert slices[s].slots[x].state = slot_free "write or count word for a slot that is not free";
      if rows > 0 then
        assert !older_token_held(s, x) "write to a slot whose previous wave the top holds";
        assert !pull_in_flight(s, x) "write to a slot with pulls in flight";
      endif;
      cores[s][x].state := core_counted;
      slices[s].slots[x].state := slot_counted;
      slices[s].slots[x].rows := rows;
      slices[s].slots[x].read := 0;
    end;
  end;

  rule "dispatcher sends the token"
    cores[s][x].state != core_idle & !cores[s][x].token_sent
  ==>
  begin
    assert !token_held(s, x) "second token for a slot";
    assert queue_count < QUEUE_DEPTH "order queue overflow";
    queue[queue_count].slice := s;
    queue[queue_count].slot := x;
    queue[queue_count].stale := false;
    queue[queue_count].counted := false;
    undefine queue[queue_count].rows;
    queue_count := queue_count + 1;
    cores[s][x].token_sent := true;

    -- push over ord_
    assert slices[s].order_count < SLOTS "slice order list overflow";
    for j: slot_number do
      if j < slices[s].order_count then
        assert slices[s].order[j] != x "slot pushed twice";
      endif;
    endfor;
    slices[s].order[slices[s].order_count] := x;
    slices[s].order_count := slices[s].order_count + 1;
  end;

end;

-- Slice

ruleset s: slice_number do

  rule "slice reports"
    leading_empty(s) > 0 | following_rows(s) > 0
  ==>
  var
    skips: skip_count;
    rows: row_count;
    marked: skip_count;
    x: slot_number;
  begin
    skips := leading_empty(s);
    rows := following_rows(s);

    -- capture in the top
    marked := 0;
    for i: queue_position do
      if i < queue_count & marked < skips + (rows > 0 ? 1 : 0) then
        if queue[i].slice = s & !queue[i].counted then
          x := slices[s].order[slices[s].reported + marked];
          assert queue[i].slot = x "report matched to the wrong token";
          assert !queue[i].stale "report matched to an older wave";
          queue[i].counted := true;
          queue[i].rows := (marked < skips ? 0 : rows);
          marked := marked + 1;
        endif;
      endif;
    endfor;
    assert marked = skips + (rows > 0 ? 1 : 0) "report for a token that the top does not hold";

    slices[s].reported := slices[s].reported + marked;
  end;

  rule "slice reads a row into its output FIFO"
    rows_unread(s) & slices[s].fifo_count < FIFO_DEPTH
  ==>
  var
    x: slot_number;
    found: boolean;
  begin
    found := false;
    for j: slot_number do
      if !found & j < slices[s].reported then
        x := slices[s].order[j];
        if slices[s].slots[x].state = slot_counted then
          if slices[s].slots[x].read < slices[s].slots[x].rows then
            found := true;
          endif;
        endif;
      endif;
    endfor;
    alias entry: slices[s].fifo[slices[s].fifo_count]; slot: slices[s].slots[x] do
      entry.slot := x;
      entry.stale := false;
      entry.index := slot.read;
      entry.last := slot.read = slot.rows - 1;
      slot.read := slot.read + 1;
      if RELEASE_AT_READ & entry.last then
        set_pending(s, x);
      endif;
    endalias;
    slices[s].fifo_count := slices[s].fifo_count + 1;
  end;

  -- A pull that finds the FIFO empty waits for the read. The pipeline model
  -- checks that this never happens in time.
  rule "slice takes a pull or skip"
    slices[s].channel_count > 0 &
    !(slices[s].channel[0].pull & slices[s].fifo_count = 0 & rows_unread(s))
  ==>
  var
    x: slot_number;
  begin
    alias command: slices[s].channel[0] do
      if command.pull then
        assert slices[s].fifo_count > 0 "pull with no row to read";
        alias head: slices[s].fifo[0] do
          assert head.slot = command.expected.slot "row from the wrong slot";
          assert head.stale = command.expected.stale "row from the wrong wave";
          assert head.index = command.expected.index "row with the wrong index";
          assert head.last = command.expected.last "row with the wrong last flag";
          assert slices[s].order[0] = head.slot "row out of slice order";
          if head.last then
            retire_head(s);
          endif;
        endalias;
        for k: fifo_position do
          if k + 1 < slices[s].fifo_count then
            slices[s].fifo[k] := slices[s].fifo[k + 1];
          endif;
        endfor;
        slices[s].fifo_count := slices[s].fifo_count - 1;
        undefine slices[s].fifo[slices[s].fifo_count];
      endif;

      -- skips after the pulled wave
      for k: slot_number do
        if k < command.skips then
          assert slices[s].order_count > 0 "skip with no wave";
          x := slices[s].order[0];
          assert slices[s].slots[x].state = slot_counted "skip of a slot that is not counted";
          assert slices[s].slots[x].rows = 0 "skip of a wave with rows";
          retire_head(s);
        endif;
      endfor;
    endalias;

    for k: channel_position do
      if k + 1 < slices[s].channel_count then
        slices[s].channel[k] := slices[s].channel[k + 1];
      endif;
    endfor;
    slices[s].channel_count := slices[s].channel_count - 1;
    undefine slices[s].channel[slices[s].channel_count];
  end;

  rule "slice releases a slot"
    exists x: slot_number do slices[s].slots[x].pending endexists
  ==>
  var
    x: slot_number;
    found: boolean;
  begin
    -- lowest pending slot first
    found := false;
    for k: slot_number do
      if !found & slices[s].slots[k].pending then
        x := k;
        found := true;
      endif;
    endfor;

    assert !token_held(s, x) "slot released while the top holds its token";
    assert !pull_in_flight(s, x) "slot released with pulls in flight";
    if !RELEASE_AT_READ then
      assert slices[s].slots[x].state = slot_retired "release of a slot that is not retired";
    endif;
    assert cores[s][x].state = core_counted "release of a slot whose wave is not counted";
    free_slot(s, x);
    cores[s][x].state := core_idle;
  end;

end;

-- Top drain select

rule "top drains the head"
  queue_count > 0 & queue[0].counted & drain_fits()
==>
var
  commands: array [slice_number] of drain_command;
  send: array [slice_number] of boolean;
  last_position: queue_fill;
begin
  for s: slice_number do
    send[s] := false;
    commands[s].pull := false;
    undefine commands[s].expected;
    commands[s].skips := 0;
  endfor;

  -- pull the next row of a non-empty head
  alias head: queue[0] do
    if head.rows > 0 then
      send[head.slice] := true;
      commands[head.slice].pull := true;
      commands[head.slice].expected.slot := head.slot;
      commands[head.slice].expected.stale := head.stale;
      commands[head.slice].expected.index := head_row;
      commands[head.slice].expected.last := head_row = head.rows - 1;
    endif;
  endalias;

  -- pop the head and the counted empty run behind it
  if head_pops() then
    last_position := run_end();
    for i: queue_position do
      if i < last_position & counted_empty(i) then
        send[queue[i].slice] := true;
        commands[queue[i].slice].skips := commands[queue[i].slice].skips + 1;
      endif;
    endfor;
    for i: queue_position do
      if i + last_position < queue_count then
        queue[i] := queue[i + last_position];
      else
        undefine queue[i];
      endif;
    endfor;
    queue_count := queue_count - last_position;
    head_row := 0;
  else
    head_row := head_row + 1;
  endif;

  for s: slice_number do
    if send[s] then
      slices[s].channel[slices[s].channel_count] := commands[s];
      slices[s].channel_count := slices[s].channel_count + 1;
    endif;
  endfor;
end;

-- Properties

invariant "at most one token per slot"
  forall i: queue_position do
    forall j: queue_position do
      (i < j & j < queue_count) ->
        !(queue[i].slice = queue[j].slice & queue[i].slot = queue[j].slot)
    endforall
  endforall;

invariant "a held token names the wave that owns its slot"
  forall i: queue_position do
    i < queue_count ->
      (cores[queue[i].slice][queue[i].slot].state != core_idle &
       !queue[i].stale)
  endforall;

invariant "a counted token agrees with its slot"
  forall i: queue_position do
    (i < queue_count & queue[i].counted) ->
      (slices[queue[i].slice].slots[queue[i].slot].state = slot_counted &
       slices[queue[i].slice].slots[queue[i].slot].rows = queue[i].rows)
  endforall;

liveness "every token drains and every slot is released"
  queue_count = 0 &
  forall s: slice_number do
    slices[s].channel_count = 0 & slices[s].fifo_count = 0 &
    forall x: slot_number do
      cores[s][x].state = core_idle
    endforall
  endforall;

-- scenarios that the run must reach
cover "order queue full"
  queue_count = QUEUE_DEPTH;

cover "token ahead of its count word"
  exists i: queue_position do
    i < queue_count & cores[queue[i].slice][queue[i].slot].state = core_assigned
  endexists;

cover "output FIFO holds rows of two waves"
  exists s: slice_number do
    slices[s].fifo_count = 2 & slices[s].fifo[0].slot != slices[s].fifo[1].slot
  endexists;

cover "last row and skips in one command"
  exists s: slice_number do
    slices[s].channel_count > 0 & slices[s].channel[0].pull & slices[s].channel[0].skips > 0
  endexists;

cover "two releases pending in one slice"
  exists s: slice_number do
    forall x: slot_number do slices[s].slots[x].pending endforall
  endexists;
