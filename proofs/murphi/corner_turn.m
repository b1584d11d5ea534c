-- ----------------------------------------------------------------------
-- corner_turn.m : corner-turn half ownership, cycle by cycle
-- ----------------------------------------------------------------------

-- One gate, one stream and one header word per pulse stand for 2,048
-- gates, four streams and four header words. The dwell number is a ghost
-- that keeps counting across resets, so stale data can be told apart.
--
-- PLANT selects a known bug for the checker's own test (0 is the design):
-- 1 delivers a read whose half was claimed while it was in flight, 2 frames
-- pulses by counting words instead of the start-of-pulse flag, 3 hands a
-- dwell to the reader when its last word is accepted instead of written.

const
  PLANT:  0;
  PULSES: 2;
  DWELLS: 4;
  DEPTH:  2;

type
  half_t:  0 .. 1;
  pulse_t: 0 .. PULSES - 1;
  dwell_t: 0 .. DWELLS - 1;
  place_t: 0 .. 2 * PULSES;
  count_t: 0 .. DEPTH;
  kind_t:  enum { HDR, SMP };
  owner_t: enum { EMPTY, WRITER, FULL, READER };
  mem_t:   enum { HEADER_EBR, SRAM };

  word_t: record
    kind:  kind_t;
    dwell: dwell_t;
    pulse: pulse_t;
  end;

  access_t: record
    mem:   mem_t;
    half:  half_t;
    pulse: pulse_t;
    dwell: dwell_t;
    last:  boolean;
  end;

var
  -- sample domain and crossing FIFO
  producer: record
    dwell: dwell_t;
    pulse: pulse_t;
    kind:  kind_t;
  end;
  fifo:  array [0 .. DEPTH - 1] of word_t;
  fill:  count_t;
  flush: boolean;

  -- ownership table
  owner: array [half_t] of owner_t;
  tag:   array [half_t] of dwell_t;

  -- writer, stage W0 state and stage W1 register
  writing:   boolean;
  w_half:    half_t;
  w_dwell:   dwell_t;
  w_pulse:   pulse_t;
  w_kind:    kind_t;
  next_half: half_t;
  w1:        access_t;

  -- reader, stage R0 state and stage R1 register
  reading:  boolean;
  r_half:   half_t;
  r_dwell:  dwell_t;
  r_place:  place_t;
  r1:       access_t;

  -- memories, dwell number of the word in every cell
  header_ebr: array [half_t] of array [pulse_t] of dwell_t;
  sram:       array [half_t] of array [pulse_t] of dwell_t;

  -- ghost state
  delivered: boolean;

-- ----------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------

procedure push(w: word_t);
begin
  fifo[fill] := w;
  fill := fill + 1;
end;

function pop(): word_t;
var w: word_t;
begin
  w := fifo[0];
  for i: 1 .. DEPTH - 1 do
    if i < fill then fifo[i - 1] := fifo[i]; end;
  end;
  fill := fill - 1;
  undefine fifo[fill];
  return w;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fill := 0;
end;

procedure stop_writer();
begin
  writing := false;
  undefine w_half;
  undefine w_dwell;
  undefine w_pulse;
  undefine w_kind;
end;

procedure stop_reader();
begin
  reading := false;
  undefine r_half;
  undefine r_dwell;
  undefine r_place;
end;

procedure cut_dwell();
begin
  if owner[w_half] = WRITER then
    owner[w_half] := EMPTY;
    undefine tag[w_half];
  end;
  next_half := w_half;
  stop_writer();
end;

-- The writer's claim at a dwell start wins over anything the reader does
-- in the same cycle.
procedure start_dwell(w: word_t);
var h: half_t;
begin
  h := next_half;
  owner[h] := WRITER;
  tag[h]   := w.dwell;
  writing  := true;
  w_half   := h;
  w_dwell  := w.dwell;
  w_pulse  := 0;
  w_kind   := SMP;
  w1.mem   := HEADER_EBR;
  w1.half  := h;
  w1.pulse := 0;
  w1.dwell := w.dwell;
  w1.last  := false;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate
begin
  producer.dwell := 0;
  producer.pulse := 0;
  producer.kind  := HDR;
  clear_fifo();
  flush := false;

  for h: half_t do
    owner[h] := EMPTY;
  end;
  undefine tag;

  stop_writer();
  next_half := 0;
  undefine w1;

  stop_reader();
  undefine r1;

  undefine header_ebr;
  undefine sram;
  delivered := false;
end;

-- ----------------------------------------------------------------------
-- Sample domain
-- ----------------------------------------------------------------------

rule "recoherence sends word"
  fill < DEPTH & !flush
==>
var w: word_t;
begin
  w.kind  := producer.kind;
  w.dwell := producer.dwell;
  w.pulse := producer.pulse;
  push(w);

  if producer.kind = HDR then
    producer.kind := SMP;
  else
    producer.kind := HDR;
    if producer.pulse = PULSES - 1 then
      producer.pulse := 0;
      producer.dwell := (producer.dwell + 1) % DWELLS;
    else
      producer.pulse := producer.pulse + 1;
    end;
  end;
end;

-- The FIFO is reset from both sides, and the corner turn sees the flush
-- before it can read the next word.
rule "sample domain reset"
  true
==>
begin
  clear_fifo();
  flush := true;
  producer.dwell := (producer.dwell + 1) % DWELLS;
  producer.pulse := 0;
  producer.kind  := HDR;
end;

-- ----------------------------------------------------------------------
-- Back-end domain
-- ----------------------------------------------------------------------

rule "back-end reset"
  true
==>
begin
  clear_fifo();
  flush := false;
  for h: half_t do
    owner[h] := EMPTY;
  end;
  undefine tag;
  stop_writer();
  next_half := 0;
  undefine w1;
  stop_reader();
  undefine r1;
  delivered := false;
end;

ruleset go: boolean do
  rule "back-end cycle"
    true
  ==>
  var
    w: word_t;
    seen: array [half_t] of owner_t;
    release: boolean;
  begin
    seen := owner;
    delivered := false;

    -- W1 write
    if !isundefined(w1.mem) then
      assert seen[w1.half] = WRITER "write into a half the writer does not own";
      if w1.mem = HEADER_EBR then
        header_ebr[w1.half][w1.pulse] := w1.dwell;
      else
        sram[w1.half][w1.pulse] := w1.dwell;
      end;
      if w1.last & PLANT != 3 then
        owner[w1.half] := FULL;
      end;
      undefine w1;
    end;

    -- R1 read and delivery
    if !isundefined(r1.mem) then
      if seen[r1.half] = READER | PLANT = 1 then
        assert seen[r1.half] = READER "read of a half that the writer owns";
        if r1.mem = HEADER_EBR then
          assert header_ebr[r1.half][r1.pulse] = r1.dwell "header from another dwell";
        else
          assert sram[r1.half][r1.pulse] = r1.dwell "sample from another dwell";
        end;
      end;
      undefine r1;
    end;

    -- R0 issue
    if reading & go then
      if seen[r_half] != READER then
        -- claimed by the writer: invalid dwell-end marker
        stop_reader();
      elsif r_place = 2 * PULSES then
        owner[r_half] := EMPTY;
        undefine tag[r_half];
        delivered := true;
        stop_reader();
      else
        r1.half  := r_half;
        r1.dwell := r_dwell;
        r1.last  := false;
        if r_place < PULSES then
          r1.mem   := HEADER_EBR;
          r1.pulse := r_place;
        else
          r1.mem   := SRAM;
          r1.pulse := r_place - PULSES;
        end;
        r_place := r_place + 1;
      end;
    elsif !reading & go & seen[1 - next_half] = FULL then
      -- latest complete dwell, so an older full half is left to be claimed
      owner[1 - next_half] := READER;
      reading := true;
      r_half  := 1 - next_half;
      r_dwell := tag[1 - next_half];
      r_place := 0;
    end;

    -- W0 accept
    if flush then
      if writing & PLANT != 2 then cut_dwell(); end;
      flush := false;
    elsif fill > 0 then
      w := pop();
      if PLANT = 2 & writing then
        -- framing by word count alone
        if w_kind = HDR then
          w1.mem := HEADER_EBR;
        else
          w1.mem := SRAM;
        end;
        w1.half  := w_half;
        w1.pulse := w_pulse;
        w1.dwell := w.dwell;
        w1.last  := w_kind = SMP & w_pulse = PULSES - 1;
        if w1.last then
          if PLANT = 3 then owner[w_half] := FULL; end;
          next_half := 1 - w_half;
          stop_writer();
        elsif w_kind = HDR then
          w_kind := SMP;
        else
          w_kind  := HDR;
          w_pulse := w_pulse + 1;
        end;
      elsif w.kind = HDR & w.pulse = 0 then
        if writing then cut_dwell(); end;
        start_dwell(w);
      elsif !writing then
        -- hunting for the start of a dwell
      elsif w.kind = w_kind & w.dwell = w_dwell & w.pulse = w_pulse then
        w1.mem   := w.kind = HDR ? HEADER_EBR : SRAM;
        w1.half  := w_half;
        w1.pulse := w_pulse;
        w1.dwell := w.dwell;
        w1.last  := w.kind = SMP & w_pulse = PULSES - 1;
        if w1.last then
          if PLANT = 3 then owner[w_half] := FULL; end;
          next_half := 1 - w_half;
          stop_writer();
        elsif w.kind = HDR then
          w_kind := SMP;
        else
          w_kind  := HDR;
          w_pulse := w_pulse + 1;
        end;
      else
        -- partial pulse: the dwell is dropped whole
        cut_dwell();
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "the writer owns the half it writes"
  writing -> owner[w_half] = WRITER;

invariant "the reader and writer never share a half"
  (writing & reading) -> w_half != r_half | owner[r_half] != READER;

liveness "a complete dwell can be delivered"
  delivered;
