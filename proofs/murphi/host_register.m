-- ----------------------------------------------------------------------
-- host_register.m : host register protocol over UDP
-- ----------------------------------------------------------------------

-- PLANT selects a known protocol bug for the checker's own test (0 is the
-- design): 1 shrinks the sequence space to one bit, 2 shares one replay
-- slot between the hosts.

const
  PLANT: 0;
  HOSTS: 2;
  SEQS:  PLANT = 1 ? 2 : 3;
  NET:   2;

type
  host_t:   0 .. HOSTS - 1;
  seq_t:    0 .. SEQS - 1;
  pkt_t:    scalarset(NET);
  op_t:     enum { WR, RD };
  status_t: enum { OK, ERR, CUT, SEQ };
  bus_t:    enum { IDLE, BUSY };

  request_t: record
    host: host_t;
    seq:  seq_t;
    op:   op_t;
  end;

  response_t: record
    host:   host_t;
    seq:    seq_t;
    op:     op_t;
    status: status_t;
    origin: host_t;
  end;

var
  -- hosts
  host: array [host_t] of record
    waiting: boolean;
    seq:     seq_t;
    op:      op_t;
  end;

  -- link, both directions
  reqnet: array [pkt_t] of request_t;
  rspnet: array [pkt_t] of response_t;

  -- replay slots
  slot: array [host_t] of record
    last:   seq_t;
    op:     op_t;
    status: status_t;
    origin: host_t;
  end;

  -- register bus
  bus: bus_t;
  cur: request_t;

  -- ghost state
  executed: array [host_t] of 0 .. 2;

-- ----------------------------------------------------------------------
-- Link procedures
-- ----------------------------------------------------------------------

function req_room(): boolean;
begin
  for p: pkt_t do
    if isundefined(reqnet[p].host) then return true; end;
  end;
  return false;
end;

function rsp_room(): boolean;
begin
  for p: pkt_t do
    if isundefined(rspnet[p].host) then return true; end;
  end;
  return false;
end;

procedure send_request(h: host_t);
var done: boolean;
begin
  done := false;
  for p: pkt_t do
    if !done & isundefined(reqnet[p].host) then
      reqnet[p].host := h;
      reqnet[p].seq  := host[h].seq;
      reqnet[p].op   := host[h].op;
      done := true;
    end;
  end;
end;

-- A full link drops the response, which the host recovers by resending.
procedure send_response(h: host_t; s: seq_t; k: host_t; refused: boolean);
var done: boolean;
begin
  done := false;
  for p: pkt_t do
    if !done & isundefined(rspnet[p].host) then
      rspnet[p].host := h;
      rspnet[p].seq  := s;
      if refused then
        rspnet[p].op     := RD;
        rspnet[p].status := SEQ;
        rspnet[p].origin := h;
      else
        rspnet[p].op     := slot[k].op;
        rspnet[p].status := slot[k].status;
        rspnet[p].origin := slot[k].origin;
      end;
      done := true;
    end;
  end;
end;

-- Packets older than the link lifetime are gone. The model's lifetime is
-- two exchanges of one host, standing for half the sequence space.
procedure age_out(h: host_t; s: seq_t);
begin
  for p: pkt_t do
    if !isundefined(reqnet[p].host) then
      if reqnet[p].host = h & reqnet[p].seq = s then undefine reqnet[p]; end;
    end;
    if !isundefined(rspnet[p].host) then
      if rspnet[p].host = h & rspnet[p].seq = s then undefine rspnet[p]; end;
    end;
  end;
end;

function slot_of(h: host_t): host_t;
begin
  if PLANT = 2 then return 0; end;
  return h;
end;

-- ----------------------------------------------------------------------
-- Access completion
-- ----------------------------------------------------------------------

procedure complete(st: status_t);
var h: host_t; k: host_t;
begin
  h := cur.host;
  k := slot_of(h);

  if st = OK then
    assert executed[h] = 1 "completed without exactly one effect";
  elsif st = ERR then
    assert executed[h] = 0 "error status after an effect";
  end;

  slot[k].last   := cur.seq;
  slot[k].op     := cur.op;
  slot[k].status := st;
  slot[k].origin := h;

  send_response(h, cur.seq, k, false);
  bus := IDLE;
  undefine cur;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate
begin
  for h: host_t do
    host[h].waiting := false;
    host[h].seq     := 0;
    undefine host[h].op;
    slot[h].last    := 0;
    slot[h].op      := RD;
    slot[h].status  := OK;
    slot[h].origin  := h;
    executed[h]     := 0;
  end;
  undefine reqnet;
  undefine rspnet;

  bus := IDLE;
  undefine cur;
end;

-- ----------------------------------------------------------------------
-- Hosts
-- ----------------------------------------------------------------------

ruleset h: host_t; o: op_t do
  rule "host issues"
    !host[h].waiting & req_room()
  ==>
  begin
    host[h].seq     := (host[h].seq + 1) % SEQS;
    host[h].op      := o;
    host[h].waiting := true;
    executed[h]     := 0;
    age_out(h, (host[h].seq + SEQS - 2) % SEQS);
    send_request(h);
  end;
end;

ruleset h: host_t do
  rule "host resends"
    host[h].waiting & req_room()
  ==>
  begin
    send_request(h);
  end;
end;

ruleset p: pkt_t do
  rule "host receives"
    !isundefined(rspnet[p].host)
  ==>
  var r: response_t; h: host_t;
  begin
    r := rspnet[p];
    undefine rspnet[p];
    h := r.host;

    if host[h].waiting & r.seq = host[h].seq then
      assert r.status != SEQ "outstanding request refused as out of sequence";
      assert r.origin = h "response owned by another host";
      assert r.op = host[h].op "response to another operation";
      host[h].waiting := false;
      undefine host[h].op;
    elsif r.seq = host[h].seq | r.seq = (host[h].seq + SEQS - 1) % SEQS then
      -- late duplicate, dropped
    else
      error "host got an unexpected response";
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Link faults
-- ----------------------------------------------------------------------

ruleset p: pkt_t do
  rule "link loses request"
    !isundefined(reqnet[p].host)
  ==>
  begin
    undefine reqnet[p];
  end;

  rule "link loses response"
    !isundefined(rspnet[p].host)
  ==>
  begin
    undefine rspnet[p];
  end;

  rule "link duplicates request"
    !isundefined(reqnet[p].host) & req_room()
  ==>
  var r: request_t; done: boolean;
  begin
    r := reqnet[p];
    done := false;
    for q: pkt_t do
      if !done & isundefined(reqnet[q].host) then
        reqnet[q] := r;
        done := true;
      end;
    end;
  end;

  rule "link duplicates response"
    !isundefined(rspnet[p].host) & rsp_room()
  ==>
  var r: response_t; done: boolean;
  begin
    r := rspnet[p];
    done := false;
    for q: pkt_t do
      if !done & isundefined(rspnet[q].host) then
        rspnet[q] := r;
        done := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Device host port
-- ----------------------------------------------------------------------

-- One request at a time: the next packet is parsed only after the slot of
-- the previous one has been written.
ruleset p: pkt_t do
  rule "device receives"
    bus = IDLE & !isundefined(reqnet[p].host)
  ==>
  var r: request_t; k: host_t;
  begin
    r := reqnet[p];
    undefine reqnet[p];
    k := slot_of(r.host);

    if r.seq = slot[k].last then
      send_response(r.host, r.seq, k, false);
    elsif r.seq = (slot[k].last + 1) % SEQS then
      cur := r;
      bus := BUSY;
    elsif r.seq = (slot[k].last + SEQS - 1) % SEQS then
      -- stale duplicate, refused with a sequence error and no effect
      send_response(r.host, r.seq, k, true);
    else
      error "request out of sequence";
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Register bus
-- ----------------------------------------------------------------------

-- The handshake model shows that an access ends with OK and exactly one
-- effect, ERR and none, or CUT and at most one. Here it is atomic, and ERR
-- is left to the handshake model because it is CUT without an effect.
ruleset st: status_t; hit: boolean do
  rule "bus completes access"
    bus = BUSY & ((st = OK & hit) | st = CUT)
  ==>
  begin
    assert host[cur.host].waiting & cur.seq = host[cur.host].seq
      "executed a request that is not the host's outstanding one";
    if hit then
      executed[cur.host] := executed[cur.host] + 1;
    end;
    complete(st);
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "write takes effect at most once"
  forall h: host_t do executed[h] <= 1 end;

invariant "no access pending while the bus is idle"
  bus = IDLE -> isundefined(cur.host);

liveness "every exchange can complete"
  forall h: host_t do !host[h].waiting end;
