-- SDRAM bank pipeline

const
  -- set SDRAM timing in 100 MHz cycles
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 5;
  T_RC: 7;
  T_RFC: 7;
  T_WR: 2;
  T_RRD: 2;
  CAS_LATENCY: 3;

  -- Page, capture length, FIFO and refresh interval are scaled down from 512 words,
  -- 32,768 pages, 1,024 words and 780 cycles. One word every 5 cycles takes about half
  -- of what the scaled write path can carry, close to the share the real capture takes.
  BANKS: 4;
  PAGE: 4;
  LENGTH: 5;
  FIFO_DEPTH: 8;
  ARRIVAL: 5;
  REFRESH_INTERVAL: 32;
  READ_WORDS: 2;

  ROWS: (LENGTH + BANKS - 1) / BANKS;
  WORDS: LENGTH * PAGE;

type
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Column: 0..PAGE-1;
  Page: 0..LENGTH;
  Word: 0..WORDS;

  Command: enum { Nop, Activate, Write, Read, Terminate, Precharge, Refresh };
  Capture: enum { Idle, Armed, Capturing, Done, Aborted };
  Control: enum { Waiting, Opened, Writing, Reading, Closing, Refreshing };
  Burst: enum { NoBurst, WriteBurst, ReadBurst };

  -- track each bank as the SDRAM sees it
  BankState: record
    open: boolean;
    row: Row;
    since_activate: 0..T_RC;
    since_precharge: 0..T_RP;
    since_write: 0..T_WR;
  end;

  ReadStage: record
    valid: boolean;
    word: Word;
  end;

var
  -- capture source and FIFO
  capture: Capture;
  arms_left: 0..1;
  phase: 0..ARRIVAL-1;
  arrived: Word;
  stop: Word;
  written: Word;

  -- readback request, held until its last word is back
  readback: boolean;
  readback_next: Word;
  readback_left: 0..READ_WORDS;
  readback_expect: Word;
  readback_due: 0..READ_WORDS;

  -- controller
  control: Control;
  wait: 0..T_RFC;
  current_bank: Bank;
  current_row: Row;
  burst_left: 0..PAGE;
  opened_for: 0..T_RAS;
  for_capture: boolean;
  page: Page;
  ready: array [Bank] of 0..T_RC;
  refresh_timer: 0..REFRESH_INTERVAL-1;
  refresh_pending: boolean;

  -- command bus this cycle
  command: Command;
  command_bank: Bank;
  command_row: Row;
  command_column: Column;

  -- SDRAM
  banks: array [Bank] of BankState;
  since_refresh: 0..T_RFC;
  since_any_activate: 0..T_RRD;
  burst: Burst;
  burst_bank: Bank;
  burst_column: Column;
  read_line: array [1..CAS_LATENCY] of ReadStage;
  read_on_bus: boolean;
  read_on_bus_before: boolean;
  refresh_clock: 0..REFRESH_INTERVAL-1;
  refresh_owed: 0..1;

function bank_of(w: Word): Bank;
begin
  return (w / PAGE) % BANKS;
end;

function row_of(w: Word): Row;
begin
  return w / (PAGE * BANKS);
end;

function word_at(b: Bank; r: Row; c: Column): Word;
begin
  return (r * BANKS + b) * PAGE + c;
end;

function capture_busy(): boolean;
begin
  return capture = Armed | capture = Capturing;
end;

procedure issue(c: Command; b: Bank; r: Row);
begin
  command := c;
  command_bank := b;
  command_row := r;
  undefine command_column;
end;

procedure idle_bus();
begin
  command := Nop;
  undefine command_bank;
  undefine command_row;
  undefine command_column;
end;

procedure go_waiting();
begin
  control := Waiting;
  undefine wait;
  undefine current_bank;
  undefine current_row;
  undefine burst_left;
  undefine opened_for;
  undefine for_capture;
end;

-- Choose the next operation. Refresh goes first, then a readback accepted earlier,
-- then a full capture page.
procedure start_operation();
var b: Bank;
var all_ready: boolean;
begin
  all_ready := forall i: Bank do ready[i] = 0 endforall;
  if refresh_pending then
    if all_ready then
      idle_bus();
      command := Refresh;
      refresh_pending := false;
      control := Refreshing;
      wait := T_RFC - 1;
    end;
  elsif readback & readback_left > 0 & ready[bank_of(readback_next)] = 0 then
    b := bank_of(readback_next);
    issue(Activate, b, row_of(readback_next));
    control := Opened;
    wait := T_RCD - 1;
    current_bank := b;
    current_row := row_of(readback_next);
    opened_for := 0;
    for_capture := false;
  elsif arrived - written >= PAGE & ready[page % BANKS] = 0 then
    b := page % BANKS;
    issue(Activate, b, page / BANKS);
    control := Opened;
    wait := T_RCD - 1;
    current_bank := b;
    current_row := page / BANKS;
    opened_for := 0;
    for_capture := true;
  end;
end;

-- One cycle of the controller. It sets the command and its own tables.
procedure controller();
var words: 0..PAGE;
var first: Column;
begin
  idle_bus();

  -- count down the wait
  if control != Waiting & control != Writing & wait > 0 then
    wait := wait - 1;
  elsif control = Refreshing then
    go_waiting();
    start_operation();
  elsif control = Waiting then
    start_operation();

  -- start the burst in the open row
  elsif control = Opened then
    if for_capture then
      issue(Write, current_bank, current_row);
      command_column := 0;
      control := Writing;
      burst_left := PAGE - 1;
      undefine wait;
    else
      first := readback_next % PAGE;
      words := PAGE - first;
      if words > readback_left then
        words := readback_left;
      end;
      issue(Read, current_bank, current_row);
      command_column := first;
      control := Reading;
      wait := words - 1;
      readback_next := readback_next + words;
      readback_left := readback_left - words;
    end;

  -- stop the burst, then hold for tWR and tRAS
  elsif control = Writing then
    if burst_left > 0 then
      burst_left := burst_left - 1;
    else
      issue(Terminate, current_bank, current_row);
      control := Closing;
      wait := 0;
      if T_WR > 2 then
        wait := T_WR - 2;
      end;
      if opened_for + 1 < T_RAS & T_RAS - opened_for - 1 > wait then
        wait := T_RAS - opened_for - 1;
      end;
      page := page + 1;
      undefine burst_left;
    end;
  elsif control = Reading then
    issue(Terminate, current_bank, current_row);
    control := Closing;
    wait := 0;
    if opened_for + 1 < T_RAS then
      wait := T_RAS - opened_for - 1;
    end;

  -- close the bank
  elsif control = Closing then
    issue(Precharge, current_bank, current_row);
    ready[current_bank] := T_RP;
    if T_RC - opened_for > T_RP then
      ready[current_bank] := T_RC - opened_for;
    end;
    go_waiting();
  end;

  if control != Waiting & control != Refreshing & opened_for < T_RAS then
    opened_for := opened_for + 1;
  end;
end;

-- Check the command and the data bus against the SDRAM rules, then apply them.
procedure sdram();
var b: Bank;
var w: Word;
begin
  switch command
  case Activate:
    b := command_bank;
    assert !banks[b].open "activate to an open bank";
    assert banks[b].since_precharge >= T_RP "activate before tRP";
    assert banks[b].since_activate >= T_RC "activate before tRC";
    assert since_refresh >= T_RFC "activate before tRFC";
    assert since_any_activate >= T_RRD "activate before tRRD";
    banks[b].open := true;
    banks[b].row := command_row;
    banks[b].since_activate := 0;
    since_any_activate := 0;
  case Write, Read:
    b := command_bank;
    assert banks[b].open "column command to a closed bank";
    assert banks[b].row = command_row "column command to another row";
    assert banks[b].since_activate >= T_RCD "column command before tRCD";
    assert burst = NoBurst "column command during a burst";
    burst := (command = Write ? WriteBurst : ReadBurst);
    burst_bank := b;
    burst_column := command_column;
  case Terminate:
    assert burst != NoBurst "terminate without a burst";
    burst := NoBurst;
    undefine burst_bank;
    undefine burst_column;
  case Precharge:
    b := command_bank;
    assert banks[b].open "precharge of a closed bank";
    assert banks[b].since_activate >= T_RAS "precharge before tRAS";
    assert banks[b].since_write >= T_WR "precharge before write recovery";
    if burst != NoBurst & burst_bank = b then
      burst := NoBurst;
      undefine burst_bank;
      undefine burst_column;
    end;
    banks[b].open := false;
    undefine banks[b].row;
    banks[b].since_precharge := 0;
  case Refresh:
    for i: Bank do
      assert !banks[i].open "refresh with a bank open";
      assert banks[i].since_precharge >= T_RP "refresh before tRP";
      assert banks[i].since_activate >= T_RC "refresh before tRC";
    end;
    assert since_refresh >= T_RFC "refresh before tRFC";
    since_refresh := 0;
    if refresh_owed > 0 then
      refresh_owed := refresh_owed - 1;
    end;
  else
  end;

  -- A full-page write burst writes whatever is on the bus every cycle until it is stopped,
  -- so each of its cycles must carry the next capture word.
  if burst = WriteBurst then
    b := burst_bank;
    w := word_at(b, banks[b].row, burst_column);
    assert written < arrived "capture FIFO underrun";
    assert w = written "capture word written out of order";
    assert !read_on_bus & !read_on_bus_before "write data against read data";
    written := written + 1;
    banks[b].since_write := 0;
    burst_column := (burst_column + 1) % PAGE;
  end;

  -- shift read data through the CAS latency
  for i := CAS_LATENCY to 2 by -1 do
    read_line[i] := read_line[i - 1];
  end;
  undefine read_line[1];
  read_line[1].valid := false;
  if burst = ReadBurst then
    b := burst_bank;
    read_line[1].valid := true;
    read_line[1].word := word_at(b, banks[b].row, burst_column);
    burst_column := (burst_column + 1) % PAGE;
  end;
end;

-- Take the read data on the bus this cycle for the readback.
procedure sink();
begin
  read_on_bus_before := read_on_bus;
  read_on_bus := read_line[CAS_LATENCY].valid;
  if read_on_bus & readback & readback_due > 0 then
    assert read_line[CAS_LATENCY].word = readback_expect "readback word out of order";
    readback_expect := readback_expect + 1;
    readback_due := readback_due - 1;
    if readback_due = 0 then
      readback := false;
      undefine readback_next;
      undefine readback_left;
      undefine readback_expect;
      undefine readback_due;
    end;
  end;
end;

-- Count every timer on by one cycle.
procedure advance();
begin
  for b: Bank do
    if ready[b] > 0 then ready[b] := ready[b] - 1; end;
    if banks[b].since_activate < T_RC then
      banks[b].since_activate := banks[b].since_activate + 1;
    end;
    if banks[b].since_precharge < T_RP then
      banks[b].since_precharge := banks[b].since_precharge + 1;
    end;
    if banks[b].since_write < T_WR then
      banks[b].since_write := banks[b].since_write + 1;
    end;
  end;
  if since_refresh < T_RFC then since_refresh := since_refresh + 1; end;
  if since_any_activate < T_RRD then since_any_activate := since_any_activate + 1; end;

  -- raise the refresh request
  if refresh_timer = REFRESH_INTERVAL - 1 then
    refresh_timer := 0;
    refresh_pending := true;
  else
    refresh_timer := refresh_timer + 1;
  end;

  -- check the refresh deadline
  if refresh_clock = REFRESH_INTERVAL - 1 then
    assert refresh_owed = 0 "refresh starved past its deadline";
    refresh_clock := 0;
    refresh_owed := 1;
  else
    refresh_clock := refresh_clock + 1;
  end;

  -- deliver capture words at a fixed rate
  if capture = Capturing then
    if phase = 0 & arrived < stop then
      assert arrived - written < FIFO_DEPTH "capture word lost, FIFO full";
      arrived := arrived + 1;
    end;
    phase := (phase + 1) % ARRIVAL;
    if arrived = stop & written = stop then
      capture := (stop = WORDS ? Done : Aborted);
      undefine phase;
    end;
  end;
end;

startstate
begin
  capture := Idle;
  arms_left := 1;
  undefine phase;
  arrived := 0;
  stop := WORDS;
  written := 0;

  readback := false;
  undefine readback_next;
  undefine readback_left;
  undefine readback_expect;
  undefine readback_due;

  go_waiting();
  page := 0;
  for b: Bank do
    ready[b] := 0;
  end;
  refresh_timer := 0;
  refresh_pending := false;

  idle_bus();

  for b: Bank do
    banks[b].open := false;
    undefine banks[b].row;
    banks[b].since_activate := T_RC;
    banks[b].since_precharge := T_RP;
    banks[b].since_write := T_WR;
  end;
  since_refresh := T_RFC;
  since_any_activate := T_RRD;
  burst := NoBurst;
  undefine burst_bank;
  undefine burst_column;
  for i: 1..CAS_LATENCY do
    undefine read_line[i];
    read_line[i].valid := false;
  end;
  read_on_bus := false;
  read_on_bus_before := false;
  refresh_clock := 0;
  refresh_owed := 0;
end;

-- run one clock cycle for each host action
ruleset action: 0..4; start_page: 0..BANKS-1; start_column: 0..1; count: 1..READ_WORDS do
  rule "cycle"
    (action = 0 | action = 1 | action = 2 | action = 4 | (action = 3 & !readback)) &
    (action = 3 | (start_page = 0 & start_column = 0 & count = 1)) &
    (action != 1 | (capture = Idle & arms_left > 0)) &
    (action != 2 | capture_busy()) &
    (action != 4 | capture = Armed)
  ==>
  begin
    switch action

    -- arm a capture
    case 1:
      capture := Armed;
      arms_left := 0;

    -- abort at the next page boundary
    case 2:
      if capture = Armed then
        capture := Aborted;
        stop := 0;
      else
        stop := arrived + (PAGE - arrived % PAGE) % PAGE;
      end;

    -- accept a block read unless capturing
    case 3:
      if !capture_busy() then
        readback := true;
        readback_next := start_page * PAGE + start_column * (PAGE - 1);
        readback_expect := readback_next;
        readback_left := count;
        readback_due := count;
      end;

    -- start at a module-0 frame start
    case 4:
      capture := Capturing;
      phase := 0;
    else
    end;

    controller();
    sink();
    sdram();
    advance();
  end;
end;

-- check progress
liveness "capture ends" !capture_busy();
liveness "readback completes" !readback;
