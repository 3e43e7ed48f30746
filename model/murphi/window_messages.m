-- Window protocol, message level

-- Scaled model of the window. Each rule is one message handled whole: a
-- header, a data entry, a deadline, a sample taken by the reader, a register
-- write of the margin, a storage reset or the start of playing. No rule has
-- to fire, so the reader may stand still for any number of steps, as it does
-- behind a full output FIFO, while the stream fills the window. Each size
-- below carries its real value. Sequence numbers wrap at 64 instead of 2^32,
-- which keeps the signed reading of an offset and the whole far range, and a
-- header may carry any of the 64. Left out: timestamps (a header agrees with
-- its sequence number or not), counters, descriptors, the fade, the
-- interpolator, the cycle timing (see the pipeline model), stopping and
-- restarting, and core resets.

const
  SLOTS : 8;                 -- 64 slots
  SAMPLES : 4;               -- 64 samples a block
  ENTRIES : 2;               -- 16 data entries a block
  ADMIT_LAST : SLOTS - 3;    -- offsets 0 to 61 are admitted
  HOLD_LAST : 2 * SLOTS - 1; -- offsets 62 to 127 are held
  SEQ_MOD : 8 * SLOTS;       -- sequence numbers wrap at 2^32
  MARGIN_MIN : 1;            -- DEADLINE_MARGIN 16
  MARGIN_MAX : SAMPLES;      -- DEADLINE_MARGIN 64
  MISSING_HEAD_STAYS : true;

type
  block_t : 0..SEQ_MOD - 1;
  offset_t : -(SEQ_MOD / 2)..SEQ_MOD / 2 - 1;
  lead_t : -(SAMPLES * SEQ_MOD / 2)..SAMPLES * SEQ_MOD / 2;
  slot_t : 0..SLOTS - 1;
  sample_t : 0..SAMPLES - 1;
  entry_t : 0..ENTRIES - 1;
  margin_t : MARGIN_MIN..MARGIN_MAX;
  slot_state_t : enum { EMPTY, FILLING, VALID, MISSING };
  slot_r : record
    state : slot_state_t;
    owner : block_t;
    data : array [entry_t] of block_t;
  end;
  parser_t : enum { WAIT_HEADER, TAKE_DATA, DISCARD, HOLD };

var
  playing : boolean;
  head : block_t;
  margin : margin_t;
  window : array [slot_t] of slot_r;
  reader_block : block_t;
  reader_sample : sample_t;
  parser : parser_t;
  packet : block_t;
  packet_entries : entry_t;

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

-- Samples between the reader and the head's first sample
function lead() : lead_t;
begin
  return SAMPLES * difference(head, reader_block) - reader_sample;
end;

function deadline_due() : boolean;
begin
  return playing & lead() <= margin;
end;

function held_due() : boolean;
begin
  return parser = HOLD & difference(packet, head) <= ADMIT_LAST;
end;

function urgent() : boolean;
begin
  return deadline_due() | held_due();
end;

-- Slot changes

procedure clear_slot(s : slot_t);
begin
  window[s].state := EMPTY;
  undefine window[s].owner;
  undefine window[s].data;
end;

procedure end_packet(discard_rest : boolean);
begin
  undefine packet;
  undefine packet_entries;
  if discard_rest then
    parser := DISCARD;
  else
    parser := WAIT_HEADER;
  end;
end;

-- Renumber blocks so that the head is block 0 and turn the slot table with
-- them. Offsets and the slot of every block are kept, so this folds only
-- states that differ by a whole shift of the window.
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
    for e : entry_t do
      if !isundefined(window[s].data[e]) then
        window[s].data[e] := renumbered(window[s].data[e], shift);
      end;
    end;
  end;
  head := 0;
  reader_block := renumbered(reader_block, shift);
  if !isundefined(packet) then
    packet := renumbered(packet, shift);
  end;
end;

-- Admission of one header against the current head
procedure decide(block : block_t);
var
  offset : offset_t;
  s : slot_t;
begin
  offset := difference(block, head);
  s := block % SLOTS;
  if offset < 0 then
    cover "late block dropped" true;
    end_packet(true);
  elsif offset <= ADMIT_LAST then
    if window[s].state = EMPTY then
      assert SAMPLES * difference(block, reader_block) >= reader_sample "admitted block already passed by the reader";
      window[s].state := FILLING;
      window[s].owner := block;
      parser := TAKE_DATA;
      packet := block;
      packet_entries := 0;
    else
      assert window[s].owner = block "block dropped as a duplicate of another block";
      cover "duplicate dropped" true;
      end_packet(true);
    end;
  elsif offset <= HOLD_LAST then
    parser := HOLD;
    packet := block;
    undefine packet_entries;
  else
    cover "far block dropped" true;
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
  end;
  reader_block := 0;
  reader_sample := 0;
  parser := WAIT_HEADER;
  undefine packet;
  undefine packet_entries;
end;

-- Stream messages

ruleset block : block_t do
  rule "header"
    parser = WAIT_HEADER & !urgent()
  ==>
  begin
    decide(block);
  end;
end;

rule "header with a wrong timestamp"
  parser = WAIT_HEADER & !urgent()
==>
begin
  cover "timestamp error dropped" true;
  end_packet(true);
end;

rule "packet cut inside its header"
  parser = WAIT_HEADER & !urgent()
==>
begin
  cover "header cut short" true;
end;

ruleset tlast : boolean do
  rule "data entry"
    parser = TAKE_DATA & !urgent()
  ==>
  var
    s : slot_t;
    last : boolean;
  begin
    s := packet % SLOTS;
    last := packet_entries = ENTRIES - 1;
    switch window[s].state
    case FILLING:
      assert window[s].owner = packet "data entry for a slot that another block owns";
      window[s].data[packet_entries] := packet;
      if tlast & last then
        window[s].state := VALID;
        end_packet(false);
      elsif tlast then
        cover "short packet returns its slot" true;
        clear_slot(s);
        end_packet(false);
      elsif last then
        cover "long packet returns its slot" true;
        clear_slot(s);
        end_packet(true);
      else
        packet_entries := packet_entries + 1;
      end;
    else
      error "data entry for a slot that is not filling";
    end;
  end;
end;

ruleset tlast : boolean do
  rule "discarded entry"
    parser = DISCARD & !urgent()
  ==>
  begin
    if tlast then
      parser := WAIT_HEADER;
    end;
  end;
end;

-- Held header, decided again after each head advance
rule "held header decided"
  held_due() & !deadline_due()
==>
begin
  cover "held header decided again" true;
  decide(packet);
end;

-- Deadline of the head
rule "deadline"
  deadline_due()
==>
var
  s : slot_t;
begin
  s := head % SLOTS;
  switch window[s].state
  case VALID:
    assert window[s].owner = head "valid head slot owned by another block";
  case FILLING:
    assert window[s].owner = head "filling head slot owned by another block";
    assert parser = TAKE_DATA & packet = head "filling head slot with no packet in progress";
    cover "filling head abandoned" true;
    window[s].state := MISSING;
    undefine window[s].data;
    end_packet(true);
  case EMPTY:
    cover "empty head declared missing" true;
    window[s].state := MISSING;
    window[s].owner := head;
  case MISSING:
    -- A storage reset made it missing before its deadline. The deadline
    -- table has no row for it, so it stays missing.
    if !MISSING_HEAD_STAYS then
      error "deadline for a head slot that is already missing";
    end;
    assert window[s].owner = head "missing head slot owned by another block";
    cover "head already missing at its deadline" true;
  end;
  head := (head + 1) % SEQ_MOD;
  rebase();
end;

-- Reader
rule "reader takes a sample"
  playing & !urgent()
==>
var
  s : slot_t;
begin
  s := reader_block % SLOTS;
  switch window[s].state
  case VALID:
    assert window[s].owner = reader_block "reader plays another block's slot";
    assert window[s].data[reader_sample * ENTRIES / SAMPLES] = reader_block "reader plays another block's data";
  case MISSING:
    assert window[s].owner = reader_block "reader plays another block's missing slot";
    cover "missing block played as zeros" true;
  else
    error "reader reached a slot that is neither valid nor missing";
  end;
  if reader_sample = SAMPLES - 1 then
    clear_slot(s);
    reader_block := (reader_block + 1) % SEQ_MOD;
    reader_sample := 0;
  else
    reader_sample := reader_sample + 1;
  end;
end;

-- Control and register writes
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

-- Storage reset flushes the ingress FIFO and abandons the block in progress
rule "storage reset"
  parser != WAIT_HEADER
==>
var
  s : slot_t;
begin
  if parser = TAKE_DATA then
    s := packet % SLOTS;
    assert window[s].state = FILLING "block in progress without a filling slot";
    cover "storage reset abandons a block" true;
    window[s].state := MISSING;
    undefine window[s].data;
  end;
  end_packet(false);
end;

-- Ownership
invariant "filling slot belongs to the packet in progress"
  forall s : slot_t do
    window[s].state = FILLING ->
      (parser = TAKE_DATA & packet = window[s].owner)
  end;

invariant "slot holds a block of its own slot number"
  forall s : slot_t do
    window[s].state != EMPTY -> window[s].owner % SLOTS = s
  end;

invariant "owned slots lie between the reader and the window's end"
  forall s : slot_t do
    window[s].state != EMPTY ->
      (difference(window[s].owner, reader_block) >= 0 &
       difference(window[s].owner, reader_block) < SLOTS)
  end;

-- Order and progress
invariant "reader never passes the head"
  lead() >= 0;

invariant "reader's block is decided"
  (playing & reader_block != head) ->
    ((window[reader_block % SLOTS].state = VALID |
      window[reader_block % SLOTS].state = MISSING) &
     window[reader_block % SLOTS].owner = reader_block);

cover "window full with a header held"
  parser = HOLD & forall s : slot_t do window[s].state != EMPTY end;

liveness "held header is taken"
  parser != HOLD;

liveness "head comes due"
  deadline_due();
