const
  -- SIZES
  SLICES: 2;
  WORDS: 3;                     -- word w is in slice w mod 2, bank w mod 2, beat w / 2
  SLOTS: 2;
  BANKS: 2;
  SLICE_FRAMES: 1;              -- group FIFO and top input register as one
  CREDITS: 2;                   -- also the receive buffer depth
  BANK_QUEUE_SLOTS: 1;
  CHANNEL_FRAMES: 4;

  -- VARIANTS
  ONE_ENDED_RESET: 0;           -- 0 joint link reset, 1 this end alone, 2 far end alone
  KEEP_IN_FLIGHT: false;        -- the PCS keeps frames and credits in flight across a reset
  RETIRE_WHILE_HELD: false;     -- an empty last frame is retired even while its slice is held
  EARLY_LAST: 0;                -- a snapshot may end after its first beat: 0 never, 1 keyframes, 2 any
  KEYFRAME_UNTIL_COMPLETE: false; -- a keyframe request survives a snapshot that ends early

type
  Slice: 0..SLICES-1;
  Word: 0..WORDS-1;
  Bit: 0..1;
  SlotNumber: 0..SLOTS-1;
  Bank: 0..BANKS-1;
  Snapshot: 0..(1 << WORDS) - 1;
  Kind: enum { DATA, MARKER };

  Slot: record
    index: Word;
    value: Bit;
    cycle: Bit;                 -- ghost: capture cycle
  end;

  Frame: record
    kind: Kind;
    count: 0..SLOTS;            -- mask is 2**count - 1
    slot: array [SlotNumber] of Slot;
    last: boolean;              -- group_last
    cycle: Bit;                 -- ghost
    image: array [Word] of Bit; -- ghost: far lane memory, undefined before a keyframe sent it
  end;

  SliceQueue: record
    count: 0..SLICE_FRAMES;
    entry: array [0..SLICE_FRAMES-1] of Frame;
  end;

  Channel: record
    count: 0..CHANNEL_FRAMES;
    entry: array [0..CHANNEL_FRAMES-1] of Frame;
  end;

  ReceiveBuffer: record
    count: 0..CREDITS;
    entry: array [0..CREDITS-1] of Frame;
    entered: 0..SLOTS;          -- slots of the head frame already queued
  end;

  BankQueue: record
    count: 0..BANK_QUEUE_SLOTS;
    entry: array [0..BANK_QUEUE_SLOTS-1] of Slot;
  end;

  HeldWrite: record
    valid: boolean;
    slot: Slot;
  end;

  Readout: record
    active: boolean;
    pointer: Word;
    expect: array [Word] of Bit;
  end;

var
  -- FAR TRANSMITTER
  far_in_reset: boolean;
  far_stored: array [Word] of Bit;
  far_keyframe: boolean;
  far_synced: array [Word] of boolean; -- ghost: reached by a keyframe since reset
  capture_cycle: Bit;
  transmit_cycle: Bit;
  slice_queue: array [Slice] of SliceQueue;
  slice_held: array [Slice] of boolean;
  marker_image: array [Word] of Bit;
  arbiter: record
    full: boolean;
    frame: Frame;
  end;
  far_credits: 0..2 * CREDITS;

  -- PCS
  frame_channel: Channel;
  credit_channel: 0..2 * CREDITS;
  link_up: boolean;
  resets_left: 0..1;

  -- RECEIVER
  near_in_reset: boolean;
  owed: 0..CREDITS;
  buffer: ReceiveBuffer;
  bank_queue: array [Bank] of BankQueue;
  held_write: array [Bank] of HeldWrite;
  mirror: array [Word] of Bit;
  readout: Readout;
  open_cycle: Bit;

-- WORD MAPPING

function slice_of(w: Word): Slice;
begin
  return w % SLICES;
end;

-- words 0 and 2 share a bank, so a frame of slice 0 meets itself in a queue
function bank_of(w: Word): Bank;
begin
  return w % BANKS;
end;

function beat_of(w: Word): 0..1;
begin
  return w / SLICES;
end;

function value_of(s: Snapshot; w: Word): Bit;
begin
  return (s >> w) & 1;
end;

-- RESET OF EACH END

procedure reset_far();
begin
  far_in_reset := true;
  far_keyframe := true;
  for w: Word do
    far_synced[w] := false;
  end;
  capture_cycle := 0;
  transmit_cycle := 0;
  for s: Slice do
    slice_queue[s].count := 0;
    undefine slice_queue[s].entry;
    slice_held[s] := false;
  end;
  undefine marker_image;
  arbiter.full := false;
  undefine arbiter.frame;
  far_credits := 0;
end;

procedure reset_near();
begin
  near_in_reset := true;
  owed := CREDITS;
  buffer.count := 0;
  buffer.entered := 0;
  undefine buffer.entry;
  for b: Bank do
    bank_queue[b].count := 0;
    undefine bank_queue[b].entry;
    held_write[b].valid := false;
    undefine held_write[b].slot;
  end;
  readout.active := false;
  undefine readout.pointer;
  undefine readout.expect;
  open_cycle := 0;
end;

procedure flush_link();
begin
  link_up := false;
  if !KEEP_IN_FLIGHT then
    frame_channel.count := 0;
    undefine frame_channel.entry;
    credit_channel := 0;
  end;
end;

-- QUEUE HELPERS

procedure push_slice(s: Slice; f: Frame);
begin
  assert slice_queue[s].count < SLICE_FRAMES "slice queue overrun";
  slice_queue[s].entry[slice_queue[s].count] := f;
  slice_queue[s].count := slice_queue[s].count + 1;
end;

procedure pop_slice(s: Slice);
begin
  for i := 0 to SLICE_FRAMES - 1 do
    if i < SLICE_FRAMES - 1 then
      slice_queue[s].entry[i] := slice_queue[s].entry[i + 1];
    end;
  end;
  slice_queue[s].count := slice_queue[s].count - 1;
  undefine slice_queue[s].entry[SLICE_FRAMES - 1];
end;

procedure pop_buffer();
begin
  for i := 0 to CREDITS - 1 do
    if i < CREDITS - 1 then
      buffer.entry[i] := buffer.entry[i + 1];
    end;
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.entry[CREDITS - 1];
  buffer.entered := 0;
  owed := owed + 1;
end;

-- the last frame of a slice completes its part of the end-of-cycle marker
procedure deliver_last(s: Slice; f: Frame);
begin
  assert f.cycle = transmit_cycle "frame of the next cycle ahead of the marker";
  for w: Word do
    if slice_of(w) = s then
      if isundefined(f.image[w]) then
        undefine marker_image[w];
      else
        marker_image[w] := f.image[w];
      end;
    end;
  end;
  slice_held[s] := true;
end;

-- START

-- Only the difference between the two memories matters, so the far one starts at zero.
ruleset start_mirror: Snapshot do
  startstate "power-up"
  begin
    for w: Word do
      far_stored[w] := 0;
      mirror[w] := value_of(start_mirror, w);
    end;
    reset_far();
    reset_near();
    undefine frame_channel;
    frame_channel.count := 0;
    credit_channel := 0;
    link_up := false;
    resets_left := 1;
  end;
end;

-- CAPTURE AND SLICES

ruleset snapshot: Snapshot; early: boolean do
  rule "capture a snapshot"
    !far_in_reset
    & (!early | EARLY_LAST = 2 | (EARLY_LAST = 1 & far_keyframe))
    & forall s: Slice do slice_queue[s].count < SLICE_FRAMES end
  ==>
  var frame: Frame;
  var reached: boolean;
  begin
    for s: Slice do
      undefine frame;
      frame.kind := DATA;
      frame.count := 0;
      frame.cycle := capture_cycle;
      for w: Word do
        if slice_of(w) = s then
          reached := !early | beat_of(w) = 0;
          if reached & (far_keyframe | value_of(snapshot, w) != far_stored[w]) then
            if frame.count = SLOTS then
              frame.last := false;
              push_slice(s, frame);
              undefine frame.slot;
              frame.count := 0;
            end;
            frame.slot[frame.count].index := w;
            frame.slot[frame.count].value := value_of(snapshot, w);
            frame.slot[frame.count].cycle := capture_cycle;
            frame.count := frame.count + 1;
          end;
          if reached & far_keyframe then
            far_synced[w] := true;
          end;
          if !far_synced[w] then
            undefine frame.image[w];
          elsif reached then
            frame.image[w] := value_of(snapshot, w);
          else
            frame.image[w] := far_stored[w];
          end;
        end;
      end;
      frame.last := true;
      push_slice(s, frame);
    end;

    for w: Word do
      if !early | beat_of(w) = 0 then
        far_stored[w] := value_of(snapshot, w);
      end;
    end;
    if !(early & KEYFRAME_UNTIL_COMPLETE) then
      far_keyframe := false;
    end;
    capture_cycle := 1 - capture_cycle;
  end;
end;

-- TRANSMIT ARBITER

ruleset s: Slice do
  rule "retire an empty last frame"
    !far_in_reset
    & slice_queue[s].count > 0
    & slice_queue[s].entry[0].count = 0
    & (RETIRE_WHILE_HELD | !slice_held[s])
  ==>
  begin
    deliver_last(s, slice_queue[s].entry[0]);
    pop_slice(s);
  end;

  -- any slice may win, which covers the round robin
  rule "grant a data frame"
    !far_in_reset
    & !arbiter.full
    & slice_queue[s].count > 0
    & slice_queue[s].entry[0].count > 0
    & !slice_held[s]
  ==>
  begin
    assert slice_queue[s].entry[0].cycle = transmit_cycle "frame of the next cycle ahead of the marker";
    arbiter.full := true;
    arbiter.frame := slice_queue[s].entry[0];
    undefine arbiter.frame.image;
    if slice_queue[s].entry[0].last then
      deliver_last(s, slice_queue[s].entry[0]);
    end;
    pop_slice(s);
  end;
end;

rule "send the end-of-cycle marker"
  !far_in_reset
  & !arbiter.full
  & forall s: Slice do slice_held[s] end
==>
begin
  arbiter.full := true;
  undefine arbiter.frame;
  arbiter.frame.kind := MARKER;
  arbiter.frame.count := 0;
  arbiter.frame.cycle := transmit_cycle;
  for w: Word do
    if isundefined(marker_image[w]) then
      undefine arbiter.frame.image[w];
    else
      arbiter.frame.image[w] := marker_image[w];
    end;
  end;
  undefine marker_image;
  for s: Slice do
    slice_held[s] := false;
  end;
  transmit_cycle := 1 - transmit_cycle;
end;

-- LINK

rule "transmit a frame"
  !far_in_reset
  & arbiter.full
  & far_credits > 0
==>
begin
  assert arbiter.frame.kind = MARKER | arbiter.frame.count > 0 "empty data frame sent on the link";
  assert frame_channel.count < CHANNEL_FRAMES "frame channel overrun";
  frame_channel.entry[frame_channel.count] := arbiter.frame;
  frame_channel.count := frame_channel.count + 1;
  far_credits := far_credits - 1;
  arbiter.full := false;
  undefine arbiter.frame;
end;

rule "deliver a frame"
  frame_channel.count > 0
==>
begin
  if !near_in_reset then
    assert link_up "frame arrived before the link came up";
    assert buffer.count < CREDITS "frame arrived at a full receive buffer";
    buffer.entry[buffer.count] := frame_channel.entry[0];
    buffer.count := buffer.count + 1;
  end;
  for i := 0 to CHANNEL_FRAMES - 1 do
    if i < CHANNEL_FRAMES - 1 then
      frame_channel.entry[i] := frame_channel.entry[i + 1];
    end;
  end;
  frame_channel.count := frame_channel.count - 1;
  undefine frame_channel.entry[CHANNEL_FRAMES - 1];
end;

rule "return a credit"
  !near_in_reset
  & link_up
  & owed > 0
==>
begin
  owed := owed - 1;
  credit_channel := credit_channel + 1;
end;

rule "deliver a credit"
  credit_channel > 0
==>
begin
  credit_channel := credit_channel - 1;
  if !far_in_reset then
    assert link_up "credit arrived before the link came up";
    far_credits := far_credits + 1;
  end;
end;

-- SCATTER

rule "queue the next slot"
  !near_in_reset
  & !readout.active
  & buffer.count > 0
  & buffer.entry[0].kind = DATA
  & bank_queue[bank_of(buffer.entry[0].slot[buffer.entered].index)].count < BANK_QUEUE_SLOTS
==>
var b: Bank;
begin
  b := bank_of(buffer.entry[0].slot[buffer.entered].index);
  bank_queue[b].entry[bank_queue[b].count] := buffer.entry[0].slot[buffer.entered];
  bank_queue[b].count := bank_queue[b].count + 1;
  buffer.entered := buffer.entered + 1;
  if buffer.entered = buffer.entry[0].count then
    pop_buffer();
  end;
end;

rule "marker starts the read-out"
  !near_in_reset
  & !readout.active
  & buffer.count > 0
  & buffer.entry[0].kind = MARKER
  & forall b: Bank do bank_queue[b].count = 0 & !held_write[b].valid end
==>
begin
  assert buffer.entry[0].cycle = open_cycle "marker of another cycle";
  readout.active := true;
  readout.pointer := 0;
  for w: Word do
    if isundefined(buffer.entry[0].image[w]) then
      undefine readout.expect[w];
    else
      readout.expect[w] := buffer.entry[0].image[w];
    end;
  end;
  pop_buffer();
end;

ruleset b: Bank do
  rule "load the macro input"
    !near_in_reset
    & bank_queue[b].count > 0
    & !held_write[b].valid
  ==>
  begin
    held_write[b].valid := true;
    held_write[b].slot := bank_queue[b].entry[0];
    for i := 0 to BANK_QUEUE_SLOTS - 1 do
      if i < BANK_QUEUE_SLOTS - 1 then
        bank_queue[b].entry[i] := bank_queue[b].entry[i + 1];
      end;
    end;
    bank_queue[b].count := bank_queue[b].count - 1;
    undefine bank_queue[b].entry[BANK_QUEUE_SLOTS - 1];
  end;

  rule "write the mirror"
    !near_in_reset
    & held_write[b].valid
  ==>
  begin
    assert (held_write[b].slot.cycle = open_cycle & !readout.active)
           | (held_write[b].slot.cycle != open_cycle & readout.active & readout.pointer > held_write[b].slot.index)
           "word written out of cycle order";
    mirror[held_write[b].slot.index] := held_write[b].slot.value;
    held_write[b].valid := false;
    undefine held_write[b].slot;
  end;
end;

-- READ-OUT

rule "read-out beat"
  !near_in_reset
  & readout.active
==>
begin
  assert isundefined(readout.expect[readout.pointer])
         | mirror[readout.pointer] = readout.expect[readout.pointer]
         "read-out differs from the far snapshot";
  if readout.pointer = WORDS - 1 then
    readout.active := false;
    undefine readout.pointer;
    undefine readout.expect;
    open_cycle := 1 - open_cycle;
  else
    readout.pointer := readout.pointer + 1;
  end;
end;

-- RESETS

rule "link reset of both ends"
  ONE_ENDED_RESET = 0
  & resets_left > 0
==>
begin
  resets_left := 0;
  reset_far();
  reset_near();
  flush_link();
end;

ruleset far_end: boolean do
  rule "reset of one end"
    ONE_ENDED_RESET != 0
    & resets_left > 0
    & far_end = (ONE_ENDED_RESET = 2)
  ==>
  begin
    resets_left := 0;
    if far_end then
      reset_far();
    else
      reset_near();
    end;
    flush_link();
  end;
end;

rule "far end leaves reset"
  far_in_reset
==>
begin
  far_in_reset := false;
end;

rule "this end leaves reset"
  near_in_reset
==>
begin
  near_in_reset := false;
end;

rule "link comes up"
  !far_in_reset
  & !near_in_reset
  & !link_up
==>
begin
  link_up := true;
end;

-- PROPERTIES

invariant "every credit has one owner"
  far_credits + credit_channel + frame_channel.count + buffer.count + owed <= CREDITS;

liveness "a read-out can always follow"
  readout.active;

liveness "a keyframe reaches every word after a reset"
  forall w: Word do far_synced[w] end;

liveness "every credit can return to the far end"
  far_credits = CREDITS;
