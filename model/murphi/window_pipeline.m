-- Window admission and read pipeline

-- Scaled model of rob_window, the write pipeline of rob_banks and the read
-- pipeline of rob_reader. The rule "core cycle" is one core cycle, and the
-- start of playing and register writes of the margin land between two
-- cycles. Each size below carries its real value. The window is cut to four
-- slots, which keeps both reserved slots and two admission offsets, because
-- eight slots run far past five minutes. A block is a header entry and one
-- data entry of four samples, written two samples a cycle, so a block takes
-- two cycles on the write side as on the reader at two samples a cycle.
-- Sequence numbers wrap at 32 instead of 2^32, and headers arrive at the
-- offsets of header_offset, which cover every boundary of the admission
-- rule. Left out: timestamps (a header agrees with its sequence number or
-- not), counters, descriptors, the fade, the interpolator and the timeline
-- (the reader takes 0, 1 or 2 samples in any cycle), resets, stopping, and
-- the ingress FIFO behind its head entry.

const
  SLOTS : 4;                 -- 64 slots
  SAMPLES : 4;               -- 64 samples a block
  PAIRS : SAMPLES / 2;       -- bank writes of two samples a block
  ADMIT_LAST : SLOTS - 3;    -- offsets 0 to 61 are admitted
  HOLD_LAST : 2 * SLOTS - 1; -- offsets 62 to 127 are held
  SEQ_MOD : 8 * SLOTS;       -- sequence numbers wrap at 2^32
  MARGIN_MIN : 1;            -- DEADLINE_MARGIN 16
  MARGIN_MAX : SAMPLES;      -- DEADLINE_MARGIN 64
  READ_ONLY_VALID : true;
  VALID_NEEDS_FILLING : true;

  -- Inputs at the ingress FIFO head
  NO_ENTRY : 0;
  OFFSETS : ADMIT_LAST + 9;
  WRONG_TIMESTAMP : OFFSETS + 1;
  GOOD_DATA : 1;
  SHORT_DATA : 2;
  LONG_DATA : 3;
  LAST_BEAT : 1;
  MORE_BEATS : 2;
  CHOICES : OFFSETS + 2;

type
  block_t : 0..SEQ_MOD - 1;
  offset_t : -(SEQ_MOD / 2)..SEQ_MOD / 2 - 1;
  lead_t : -(SAMPLES * SEQ_MOD / 2)..SAMPLES * SEQ_MOD / 2;
  slot_t : 0..SLOTS - 1;
  sample_t : 0..SAMPLES - 1;
  pair_t : 0..PAIRS - 1;
  margin_t : MARGIN_MIN..MARGIN_MAX;
  choice_t : 0..CHOICES - 1;
  lane_t : 0..1;
  slot_state_t : enum { EMPTY, FILLING, VALID, MISSING };
  slot_r : record
    state : slot_state_t;
    owner : block_t;
    data : array [pair_t] of block_t;
  end;
  parser_t : enum { WAIT_HEADER, TAKE_DATA, DISCARD, HOLD };
  write_r : record
    busy : boolean;
    block : block_t;
    pair : pair_t;
    last : boolean;
  end;
  read_r : record
    busy : boolean;
    block : block_t;
    sample : sample_t;
    read : boolean;
    play : boolean;
  end;
  read_stage_t : array [lane_t] of read_r;
  position_r : record
    block : block_t;
    sample : sample_t;
  end;

var
  playing : boolean;
  head : block_t;
  margin : margin_t;
  window : array [slot_t] of slot_r;
  parser : parser_t;
  packet : block_t;
  write_pending : write_r;
  write_register : write_r;
  macro_write : write_r;
  read_position : position_r;
  read_address : read_stage_t;
  macro_read : read_stage_t;
  capture : read_stage_t;
  output_position : position_r;

-- Sequence arithmetic

function difference(block : block_t; base : block_t) : offset_t;
var
  d : 0..SEQ_MOD - 1;
begin
  d := (block + SEQ_MOD - base) % SEQ_MOD;
  if d >= SEQ_MOD / 2 then
    return d - SEQ_MOD;
  end;
  return d;
end;

function renumbered(block : block_t; shift : block_t) : block_t;
begin
  return (block + SEQ_MOD - shift) % SEQ_MOD;
end;

function after(position : position_r; count : 0..2) : position_r;
var
  result : position_r;
  index : 0..SAMPLES + 1;
begin
  index := position.sample + count;
  result.block := (position.block + index / SAMPLES) % SEQ_MOD;
  result.sample := index % SAMPLES;
  return result;
end;

-- Samples between the reader and the head's first sample
function lead() : lead_t;
begin
  return SAMPLES * difference(head, read_position.block) - read_position.sample;
end;

-- Header offsets offered by the stream: late at the wrap, late into an
-- admissible slot and into both reserved slots, the whole admission range,
-- held into both reserved slots and at the end of the hold range, and far.
function header_offset(choice : choice_t) : offset_t;
begin
  switch choice
  case 1: return -(SEQ_MOD / 2);
  case 2: return -3;
  case 3: return -2;
  case 4: return -1;
  case OFFSETS - 3: return ADMIT_LAST + 1;
  case OFFSETS - 2: return ADMIT_LAST + 2;
  case OFFSETS - 1: return HOLD_LAST;
  case OFFSETS: return HOLD_LAST + 1;
  else
    return choice - 5;
  end;
end;

function entry_allowed(choice : choice_t) : boolean;
begin
  switch parser
  case WAIT_HEADER:
    return choice <= WRONG_TIMESTAMP;
  case TAKE_DATA:
    return choice = NO_ENTRY | (choice <= LONG_DATA & !write_pending.busy);
  case DISCARD:
    return choice <= MORE_BEATS;
  case HOLD:
    return choice = NO_ENTRY;
  end;
end;

function writing(block : block_t) : boolean;
begin
  return (write_pending.busy & write_pending.block = block) |
         (write_register.busy & write_register.block = block) |
         (macro_write.busy & macro_write.block = block);
end;

procedure clear_slot(s : slot_t);
begin
  window[s].state := EMPTY;
  undefine window[s].owner;
end;

function read_pending(s : slot_t) : boolean;
begin
  return exists lane : lane_t do
    (read_address[lane].busy & read_address[lane].read & read_address[lane].block % SLOTS = s) |
    (macro_read[lane].busy & macro_read[lane].read & macro_read[lane].block % SLOTS = s)
  end;
end;

procedure idle_write(var stage : write_r);
begin
  undefine stage;
  stage.busy := false;
end;

procedure idle_read(var stage : read_stage_t);
begin
  undefine stage;
  for lane : lane_t do
    stage[lane].busy := false;
  end;
end;

procedure end_packet(discard_rest : boolean);
begin
  undefine packet;
  if discard_rest then
    parser := DISCARD;
  else
    parser := WAIT_HEADER;
  end;
end;

-- Renumber blocks so that the head is block 0 and turn the slot table with
-- them. Offsets and the slot of every block are kept, so this folds only
-- states that differ by a shift of the whole window.
procedure rebase_write(var stage : write_r; shift : block_t);
begin
  if stage.busy then
    stage.block := renumbered(stage.block, shift);
  end;
end;

procedure rebase_read(var stage : read_stage_t; shift : block_t);
begin
  for lane : lane_t do
    if stage[lane].busy then
      stage[lane].block := renumbered(stage[lane].block, shift);
    end;
  end;
end;

procedure rebase();
var
  shift : block_t;
  old : array [slot_t] of slot_r;
begin
  shift := head;
  old := window;
  for s : slot_t do
    window[s] := old[(s + shift) % SLOTS];
    if window[s].state != EMPTY then
      window[s].owner := renumbered(window[s].owner, shift);
    end;
    for p : pair_t do
      if !isundefined(window[s].data[p]) then
        window[s].data[p] := renumbered(window[s].data[p], shift);
      end;
    end;
  end;
  head := 0;
  if !isundefined(packet) then
    packet := renumbered(packet, shift);
  end;
  rebase_write(write_pending, shift);
  rebase_write(write_register, shift);
  rebase_write(macro_write, shift);
  read_position.block := renumbered(read_position.block, shift);
  output_position.block := renumbered(output_position.block, shift);
  rebase_read(read_address, shift);
  rebase_read(macro_read, shift);
  rebase_read(capture, shift);
end;

-- Header decision against the head of this cycle
procedure decide(block : block_t);
var
  offset : offset_t;
  s : slot_t;
begin
  offset := difference(block, head);
  s := block % SLOTS;
  if offset < 0 then
    end_packet(true);
  elsif offset <= ADMIT_LAST then
    if window[s].state = EMPTY then
      assert SAMPLES * difference(block, read_position.block) >= read_position.sample
        "admitted block already passed by the reader";
      for lane : lane_t do
        if (read_address[lane].busy & read_address[lane].block % SLOTS = s) |
           (macro_read[lane].busy & macro_read[lane].block % SLOTS = s) then
          cover "block admitted while a read of the old block is in flight" true;
        end;
      end;
      window[s].state := FILLING;
      window[s].owner := block;
      parser := TAKE_DATA;
      packet := block;
    else
      assert window[s].owner = block "block dropped as a duplicate of another block";
      end_packet(true);
    end;
  elsif offset <= HOLD_LAST then
    parser := HOLD;
    packet := block;
  else
    end_packet(true);
  end;
end;

startstate
begin
  playing := false;
  head := 0;
  margin := MARGIN_MAX;
  for s : slot_t do
    clear_slot(s);
    undefine window[s].data;
  end;
  parser := WAIT_HEADER;
  undefine packet;
  idle_write(write_pending);
  idle_write(write_register);
  idle_write(macro_write);
  read_position.block := 0;
  read_position.sample := 0;
  output_position := read_position;
  idle_read(read_address);
  idle_read(macro_read);
  idle_read(capture);
end;

ruleset entry : choice_t; fetch : 0..2 do
  rule "core cycle"
    entry_allowed(entry) & (playing | fetch = 0)
  ==>
  var
    before : array [slot_t] of slot_state_t;
    request : read_stage_t;
    position : position_r;
    advance : boolean;
    freed : boolean;
    free_slot : slot_t;
    s : slot_t;
    next_register : write_r;
    next_pending : write_r;
    tlast : boolean;
  begin
    for i : slot_t do
      before[i] := window[i].state;
    end;
    advance := playing & lead() <= margin;
    tlast := (parser = TAKE_DATA & (entry = GOOD_DATA | entry = SHORT_DATA)) |
             (parser = DISCARD & entry = LAST_BEAT);

    -- Form the read request from the registered slot states
    idle_read(request);
    freed := false;
    for lane : lane_t do
      if lane < fetch then
        position := after(read_position, lane);
        s := position.block % SLOTS;
        request[lane].busy := true;
        request[lane].block := position.block;
        request[lane].sample := position.sample;
        request[lane].play := window[s].state = VALID;
        request[lane].read := request[lane].play | !READ_ONLY_VALID;
        if window[s].state = VALID then
          assert window[s].owner = position.block "reader requests another block's slot";
        elsif window[s].state = MISSING then
          assert window[s].owner = position.block "reader requests another block's missing slot";
        else
          assert advance & position.block = head "reader requests a block that is not decided";
          cover "reader requests the head in the cycle of its deadline" true;
        end;
        if position.sample = SAMPLES - 1 then
          freed := true;
          free_slot := s;
        end;
      end;
    end;

    -- Check the data that the macros return
    for lane : lane_t do
      if macro_read[lane].busy & macro_read[lane].play then
        s := macro_read[lane].block % SLOTS;
        assert !isundefined(window[s].data[macro_read[lane].sample / 2]) &
               window[s].data[macro_read[lane].sample / 2] = macro_read[lane].block
          "reader plays another block's data";
      end;
    end;

    -- Check the order of the captured samples
    for lane : lane_t do
      if capture[lane].busy then
        assert capture[lane].block = output_position.block &
               capture[lane].sample = output_position.sample
          "samples captured out of order";
        output_position := after(output_position, 1);
      end;
    end;

    -- Advance the head
    if advance then
      s := head % SLOTS;
      if macro_write.busy & macro_write.last & macro_write.block = head then
        cover "deadline in the cycle of the last write" true;
      end;
      switch window[s].state
      case VALID:
        assert window[s].owner = head "valid head slot owned by another block";
      case FILLING:
        assert window[s].owner = head "filling head slot owned by another block";
        cover "filling head abandoned" true;
        window[s].state := MISSING;
        if parser = TAKE_DATA & packet = head then
          end_packet(true);
        else
          assert writing(head) "filling head slot with no packet in progress";
          cover "filling head abandoned with its last writes in flight" true;
        end;
      case EMPTY:
        window[s].state := MISSING;
        window[s].owner := head;
      case MISSING:
        error "deadline for a head slot that is already missing";
      end;
      head := (head + 1) % SEQ_MOD;
    end;

    -- Write the macro
    if macro_write.busy then
      s := macro_write.block % SLOTS;
      assert window[s].state = EMPTY | window[s].owner = macro_write.block
        "write lands in a slot that another block owns";
      window[s].data[macro_write.pair] := macro_write.block;
      if macro_write.last then
        if window[s].state = FILLING | !VALID_NEEDS_FILLING then
          window[s].state := VALID;
        else
          cover "last write finds its block missing" true;
        end;
      end;
    end;

    -- Free the slot that the reader leaves
    if freed then
      assert window[free_slot].state = VALID | window[free_slot].state = MISSING
        "reader frees a slot that is not decided";
      clear_slot(free_slot);
    end;

    -- Take the entry at the FIFO head
    next_register := write_pending;
    idle_write(next_pending);
    switch parser
    case HOLD:
      if advance then
        cover "held header decided after an advance in the same cycle" true;
      end;
      decide(packet);
    case WAIT_HEADER:
      if entry = WRONG_TIMESTAMP then
        end_packet(true);
      elsif entry != NO_ENTRY then
        if advance then
          cover "header decided after an advance in the same cycle" true;
        end;
        if freed then
          cover "header decided in the cycle of a free" true;
        end;
        decide((head + SEQ_MOD + header_offset(entry)) % SEQ_MOD);
      end;
    case TAKE_DATA:
      if entry != NO_ENTRY then
        s := packet % SLOTS;
        assert window[s].state = FILLING & window[s].owner = packet
          "data entry for a slot that is not filling";
        next_register.busy := true;
        next_register.block := packet;
        next_register.pair := 0;
        next_register.last := false;
        if entry != SHORT_DATA then
          next_pending.busy := true;
          next_pending.block := packet;
          next_pending.pair := 1;
          next_pending.last := entry = GOOD_DATA;
        end;
        if entry = GOOD_DATA then
          end_packet(false);
        else
          cover "malformed packet returns its slot" true;
          clear_slot(s);
          end_packet(entry = LONG_DATA);
        end;
      end;
    case DISCARD:
      if tlast then
        parser := WAIT_HEADER;
      end;
    end;

    -- Shift the pipelines
    macro_write := write_register;
    write_register := next_register;
    write_pending := next_pending;
    capture := macro_read;
    macro_read := read_address;
    read_address := request;
    read_position := after(read_position, fetch);

    -- Check slot transitions
    for i : slot_t do
      if before[i] = VALID then
        assert window[i].state = VALID | (freed & i = free_slot) "valid slot changed before it was played";
      elsif before[i] = MISSING then
        assert window[i].state = MISSING | (freed & i = free_slot) "missing slot changed before it was played";
      end;
    end;

    -- Drop data that no read will use
    for i : slot_t do
      if (window[i].state = EMPTY | window[i].state = MISSING) & !read_pending(i) then
        undefine window[i].data;
      end;
    end;

    rebase();
  end;
end;

rule "playing starts"
  !playing
==>
begin
  playing := true;
end;

ruleset value : margin_t do
  rule "margin written"
    value != margin
  ==>
  begin
    margin := value;
  end;
end;

-- Ownership
invariant "slot holds a block of its own slot number"
  forall s : slot_t do
    window[s].state != EMPTY -> window[s].owner % SLOTS = s
  end;

invariant "filling slot belongs to the packet in progress"
  forall s : slot_t do
    window[s].state = FILLING ->
      ((parser = TAKE_DATA & packet = window[s].owner) | writing(window[s].owner))
  end;

invariant "owned slots lie between the reader and the window's end"
  forall s : slot_t do
    window[s].state != EMPTY ->
      (difference(window[s].owner, read_position.block) >= 0 &
       difference(window[s].owner, read_position.block) < SLOTS)
  end;

invariant "no slot written while it is read"
  forall lane : lane_t do
    ((read_address[lane].busy & read_address[lane].read) ->
      !((write_pending.busy & write_pending.block % SLOTS = read_address[lane].block % SLOTS) |
        (write_register.busy & write_register.block % SLOTS = read_address[lane].block % SLOTS) |
        (macro_write.busy & macro_write.block % SLOTS = read_address[lane].block % SLOTS))) &
    ((macro_read[lane].busy & macro_read[lane].read) ->
      !((write_pending.busy & write_pending.block % SLOTS = macro_read[lane].block % SLOTS) |
        (write_register.busy & write_register.block % SLOTS = macro_read[lane].block % SLOTS) |
        (macro_write.busy & macro_write.block % SLOTS = macro_read[lane].block % SLOTS)))
  end;

-- Order and progress
invariant "reader never passes the head"
  lead() >= 0;

cover "window full with a header held"
  parser = HOLD & forall s : slot_t do window[s].state != EMPTY end;

liveness "held header is taken"
  parser != HOLD;

liveness "head comes due"
  playing & lead() <= margin;
