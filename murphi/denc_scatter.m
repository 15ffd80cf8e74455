const
  -- SIZES
  WORDS: 3;                     -- word w is in bank w mod 2 at address w / 2
  BANKS: 2;
  ADDRESSES: 2;
  SLOTS: 2;
  CREDITS: 2;                   -- also the receive buffer depth
  BANK_QUEUE_SLOTS: 2;
  READOUT_FIFO_BEATS: 2;

  -- VARIANTS
  MARKER_IGNORES_HELD_WRITE: false; -- the marker checks the queues only
  RELEASE_AT_MARKER: false;         -- the scatter is not held during the read-out

type
  Word: 0..WORDS-1;
  Bit: 0..1;
  Bank: 0..BANKS-1;
  Address: 0..ADDRESSES-1;
  SlotNumber: 0..SLOTS-1;
  Kind: enum { DATA, EMPTY, MARKER }; -- EMPTY: mask 0, reserved kind or configuration
  Operation: enum { IDLE, WRITE, READ };

  -- none, marker, empty, then every data frame of one or two slots
  Arrival: 0..2 + 2 * WORDS + (2 * WORDS) * (2 * WORDS);

  Slot: record
    index: Word;
    value: Bit;
    cycle: Bit;                 -- ghost: cycle the slot belongs to
  end;

  Frame: record
    kind: Kind;
    count: 0..SLOTS;
    slot: array [SlotNumber] of Slot;
    cycle: Bit;                 -- ghost
    image: array [Word] of Bit; -- ghost: expected read-out, markers only
  end;

  MacroInput: record
    operation: Operation;
    slot: Slot;
    address: Address;
  end;

  Beat: record
    address: Address;
    data: array [Bank] of Bit;
  end;

var
  -- LINK
  far_credits: 0..CREDITS;
  credit_out: boolean;          -- rx_credit register
  owed: 0..CREDITS;
  send_cycle: Bit;              -- ghost
  reference: array [Word] of Bit; -- ghost: every received write in arrival order

  -- RECEIVE BUFFER
  buffer: record
    count: 0..CREDITS;
    entry: array [0..CREDITS-1] of Frame;
    entered: 0..SLOTS;
  end;

  -- BANK QUEUES AND MACROS
  bank_queue: array [Bank] of record
    count: 0..BANK_QUEUE_SLOTS;
    entry: array [0..BANK_QUEUE_SLOTS-1] of Slot;
  end;
  macro_input: array [Bank] of MacroInput;
  macro_output: record
    valid: boolean;
    beat: Beat;
  end;
  mirror: array [Word] of Bit;

  -- READ-OUT
  readout_fifo: record
    count: 0..READOUT_FIFO_BEATS;
    entry: array [0..READOUT_FIFO_BEATS-1] of Beat;
  end;
  readout: record
    busy: boolean;
    issued: 0..ADDRESSES;
    performed: 0..ADDRESSES;    -- ghost: addresses the macros have read
    expect: array [Word] of Bit;
  end;
  open_cycle: Bit;              -- ghost: cycle the scatter is filling

-- WORD MAPPING

function bank_of(w: Word): Bank;
begin
  return w % BANKS;
end;

function address_of(w: Word): Address;
begin
  return w / BANKS;
end;

function has_word(b: Bank; a: Address): boolean;
begin
  return a * BANKS + b < WORDS;
end;

function word_at(b: Bank; a: Address): Word;
begin
  return a * BANKS + b;
end;

-- FAR END

function make_slot(code: 0..2 * WORDS - 1; cycle: Bit): Slot;
var s: Slot;
begin
  s.index := code / 2;
  s.value := code % 2;
  s.cycle := cycle;
  return s;
end;

function make_frame(a: Arrival): Frame;
var f: Frame;
var code: 0..(2 * WORDS) * (2 * WORDS) - 1;
begin
  undefine f;
  f.cycle := send_cycle;
  if a = 1 then
    f.kind := MARKER;
    f.count := 0;
    f.image := reference;
  elsif a = 2 then
    f.kind := EMPTY;
    f.count := 0;
  elsif a < 3 + 2 * WORDS then
    f.kind := DATA;
    f.count := 1;
    f.slot[0] := make_slot(a - 3, send_cycle);
  else
    code := a - 3 - 2 * WORDS;
    f.kind := DATA;
    f.count := 2;
    f.slot[0] := make_slot(code / (2 * WORDS), send_cycle);
    f.slot[1] := make_slot(code % (2 * WORDS), send_cycle);
  end;
  return f;
end;

-- START

startstate "out of reset"
begin
  undefine buffer;
  undefine bank_queue;
  undefine macro_input;
  undefine macro_output;
  undefine readout_fifo;
  undefine readout;
  far_credits := 0;
  credit_out := false;
  owed := CREDITS;
  send_cycle := 0;
  open_cycle := 0;
  buffer.count := 0;
  buffer.entered := 0;
  for b: Bank do
    bank_queue[b].count := 0;
    macro_input[b].operation := IDLE;
  end;
  macro_output.valid := false;
  readout_fifo.count := 0;
  readout.busy := false;
  for w: Word do
    mirror[w] := 0;
    reference[w] := 0;
  end;
end;

-- CLOCK

-- Every register is loaded from the state before the edge. The steps below
-- first take what they need from that state, then build the next one.
ruleset arrival: Arrival; readout_ready: boolean do
  rule "clock"
    arrival = 0 | far_credits > 0
  ==>
  var issue: boolean;
  var marker_may_leave: boolean;
  var room: array [Bank] of 0..BANK_QUEUE_SLOTS;
  var next_mirror: array [Word] of Bit;
  var next_macro_input: array [Bank] of MacroInput;
  var next_output: Beat;
  var any_read: boolean;
  var entered: 0..SLOTS;
  var leaves: 0..1;
  var start_readout: boolean;
  var end_readout: boolean;
  var occupancy: 0..READOUT_FIFO_BEATS + 2;
  var b: Bank;
  var w: Word;
  var head: Frame;
  var incoming: Frame;
  begin
    -- DECISIONS FROM REGISTERED STATE
    occupancy := readout_fifo.count;
    if macro_output.valid then
      occupancy := occupancy + 1;
    end;
    if macro_input[0].operation = READ then
      occupancy := occupancy + 1;
    end;
    issue := readout.busy & readout.issued < ADDRESSES & occupancy < READOUT_FIFO_BEATS;

    marker_may_leave := !readout.busy;
    for k: Bank do
      room[k] := BANK_QUEUE_SLOTS - bank_queue[k].count;
      if bank_queue[k].count > 0 then
        marker_may_leave := false;
      end;
      if macro_input[k].operation = WRITE & !MARKER_IGNORES_HELD_WRITE then
        marker_may_leave := false;
      end;
    end;

    -- MACROS
    next_mirror := mirror;
    undefine next_output;
    any_read := false;
    for k: Bank do
      if macro_input[k].operation = WRITE then
        w := macro_input[k].slot.index;
        assert (macro_input[k].slot.cycle = open_cycle & !readout.busy)
               | (macro_input[k].slot.cycle != open_cycle & readout.busy
                  & readout.performed > address_of(w))
               "word written out of cycle order";
        next_mirror[w] := macro_input[k].slot.value;
      elsif macro_input[k].operation = READ then
        any_read := true;
        next_output.address := macro_input[k].address;
        if has_word(k, macro_input[k].address) then
          next_output.data[k] := mirror[word_at(k, macro_input[k].address)];
        end;
      end;
    end;

    -- BANK QUEUES INTO THE MACRO INPUTS
    for k: Bank do
      undefine next_macro_input[k];
      next_macro_input[k].operation := IDLE;
      if bank_queue[k].count > 0 then
        next_macro_input[k].operation := WRITE;
        next_macro_input[k].slot := bank_queue[k].entry[0];
        for i := 0 to BANK_QUEUE_SLOTS - 1 do
          if i < BANK_QUEUE_SLOTS - 1 then
            bank_queue[k].entry[i] := bank_queue[k].entry[i + 1];
          end;
        end;
        undefine bank_queue[k].entry[BANK_QUEUE_SLOTS - 1];
        bank_queue[k].count := bank_queue[k].count - 1;
      end;
      if issue then
        assert next_macro_input[k].operation = IDLE "read and write meet at a macro input";
        undefine next_macro_input[k].slot;
        next_macro_input[k].operation := READ;
        next_macro_input[k].address := readout.issued;
      end;
    end;

    -- SCATTER FROM THE BUFFER HEAD
    -- Room counts the queue as it stood before the edge, so a slot that
    -- leaves a queue frees its place for the next clock only.
    start_readout := false;
    leaves := 0;
    entered := buffer.entered;
    if buffer.count > 0 & (!readout.busy | RELEASE_AT_MARKER) then
      head := buffer.entry[0];
      switch head.kind
      case DATA:
        for j := 0 to SLOTS - 1 do
          if j = entered & j < head.count then
            b := bank_of(head.slot[j].index);
            if room[b] > 0 then
              room[b] := room[b] - 1;
              bank_queue[b].entry[bank_queue[b].count] := head.slot[j];
              bank_queue[b].count := bank_queue[b].count + 1;
              entered := entered + 1;
            end;
          end;
        end;
        if entered = head.count then
          leaves := 1;
        end;
      case EMPTY:
        leaves := 1;
      case MARKER:
        if marker_may_leave then
          assert head.cycle = open_cycle "marker of another cycle";
          leaves := 1;
          start_readout := true;
        end;
      end;
    end;

    -- READ-OUT PORT
    end_readout := false;
    if readout_fifo.count > 0 & readout_ready then
      for k: Bank do
        if has_word(k, readout_fifo.entry[0].address) then
          w := word_at(k, readout_fifo.entry[0].address);
          assert isundefined(readout.expect[w])
                 | readout_fifo.entry[0].data[k] = readout.expect[w]
                 "read-out differs from the far snapshot";
        end;
      end;
      end_readout := readout_fifo.entry[0].address = ADDRESSES - 1;
      for i := 0 to READOUT_FIFO_BEATS - 1 do
        if i < READOUT_FIFO_BEATS - 1 then
          readout_fifo.entry[i] := readout_fifo.entry[i + 1];
        end;
      end;
      undefine readout_fifo.entry[READOUT_FIFO_BEATS - 1];
      readout_fifo.count := readout_fifo.count - 1;
    end;
    if macro_output.valid then
      assert readout_fifo.count < READOUT_FIFO_BEATS "read-out FIFO overrun";
      readout_fifo.entry[readout_fifo.count] := macro_output.beat;
      readout_fifo.count := readout_fifo.count + 1;
    end;

    -- RECEIVE BUFFER
    if leaves = 1 then
      for i := 0 to CREDITS - 1 do
        if i < CREDITS - 1 then
          buffer.entry[i] := buffer.entry[i + 1];
        end;
      end;
      undefine buffer.entry[CREDITS - 1];
      buffer.count := buffer.count - 1;
      buffer.entered := 0;
    else
      buffer.entered := entered;
    end;

    -- CREDITS
    if credit_out then
      far_credits := far_credits + 1;
    end;
    credit_out := owed > 0;
    if owed > 0 then
      owed := owed - 1;
    end;
    owed := owed + leaves;

    -- ARRIVAL FROM THE FAR END
    if arrival != 0 then
      assert buffer.count < CREDITS "frame arrived at a full receive buffer";
      incoming := make_frame(arrival);
      buffer.entry[buffer.count] := incoming;
      buffer.count := buffer.count + 1;
      far_credits := far_credits - 1;
      if incoming.kind = DATA then
        for j := 0 to SLOTS - 1 do
          if j < incoming.count then
            reference[incoming.slot[j].index] := incoming.slot[j].value;
          end;
        end;
      elsif incoming.kind = MARKER then
        send_cycle := 1 - send_cycle;
      end;
    end;

    -- READ-OUT STATE
    if issue then
      readout.issued := readout.issued + 1;
    end;
    if any_read then
      readout.performed := readout.performed + 1;
    end;
    if end_readout then
      undefine readout;
      readout.busy := false;
      open_cycle := 1 - open_cycle;
    end;
    if start_readout then
      readout.busy := true;
      readout.issued := 0;
      readout.performed := 0;
      readout.expect := head.image;
    end;

    mirror := next_mirror;
    macro_input := next_macro_input;
    macro_output.valid := any_read;
    if any_read then
      macro_output.beat := next_output;
    else
      undefine macro_output.beat;
    end;
  end;
end;

-- PROPERTIES

invariant "every credit has one owner"
  far_credits + (credit_out ? 1 : 0) + owed + buffer.count = CREDITS;

liveness "a read-out can always follow"
  readout.busy;

liveness "every credit can return to the far end"
  far_credits = CREDITS;
