-- ----------------------------------------------------------------------
-- register_handshake.m : register access across a domain reset
-- ----------------------------------------------------------------------

-- PLANT selects a known protocol bug for the checker's own test (0 is the
-- design): 1 resets each side of the crossing from its own domain only,
-- 2 lets the bus wait for an acknowledge that a reset has cancelled.

const
  PLANT: 0;

type
  value_t:  0 .. 2;
  tag_t:    0 .. 1;
  op_t:     enum { WR, RD };
  status_t: enum { OK, ERR, CUT };
  bus_t:    enum { IDLE, LAUNCH, WAIT_ACK, WAIT_RELEASE };

var
  -- domain resets
  ctrl_rst:  boolean;
  ctrl_used: boolean;
  dst_rst:   boolean;
  stuck:     boolean;

  -- register bus, ctrl_clk
  bus:     bus_t;
  op:      op_t;
  tag:     tag_t;
  rdata_c: value_t;
  rst_c:   boolean;
  req:     boolean;
  ack_s:   boolean;
  done_s:  boolean;

  -- destination domain
  rst_d:    boolean;
  req_s:    boolean;
  ack:      boolean;
  rst_done: boolean;
  reg:      value_t;
  rdata:    value_t;

  -- ghost state
  next_tag:   tag_t;
  executed:   0 .. 2;
  read_value: value_t;

-- ----------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------

procedure finish(st: status_t);
begin
  if st = OK then
    assert executed = 1 "completed without exactly one effect";
    if op = RD then
      assert rdata_c = read_value "read data does not match the access";
    end;
  elsif st = ERR then
    assert executed = 0 "error status after an effect";
  end;
  bus := IDLE;
  undefine op;
  undefine tag;
  undefine rdata_c;
  undefine read_value;
end;

procedure clear_ctrl_side();
begin
  rst_c  := true;
  req    := false;
  ack_s  := false;
  done_s := false;
end;

procedure clear_destination_side();
begin
  rst_d := true;
  req_s := false;
  ack   := false;
  undefine rdata;
end;

procedure reset_destination(wipe: boolean);
begin
  dst_rst  := true;
  rst_done := false;
  if wipe then reg := 0; end;
  clear_destination_side();
  if PLANT != 1 then clear_ctrl_side(); end;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate
begin
  ctrl_rst  := false;
  ctrl_used := false;
  dst_rst  := false;
  stuck    := false;

  bus := IDLE;
  undefine op;
  undefine tag;
  undefine rdata_c;
  rst_c  := false;
  req    := false;
  ack_s  := false;
  done_s := true;

  rst_d    := false;
  req_s    := false;
  ack      := false;
  rst_done := true;
  reg      := 0;
  undefine rdata;

  next_tag := 0;
  executed := 0;
  undefine read_value;
end;

-- ----------------------------------------------------------------------
-- Register bus, ctrl_clk
-- ----------------------------------------------------------------------

ruleset o: op_t do
  rule "access arrives"
    bus = IDLE & !ctrl_rst
  ==>
  begin
    bus      := LAUNCH;
    op       := o;
    tag      := next_tag;
    next_tag := 1 - next_tag;
    executed := 0;
  end;
end;

rule "bus launches"
  bus = LAUNCH & !ctrl_rst
==>
begin
  if rst_c | !done_s then
    finish(ERR);
  else
    req := true;
    bus := WAIT_ACK;
  end;
end;

rule "bus sees acknowledge"
  bus = WAIT_ACK & !ctrl_rst & ((rst_c & PLANT != 2) | ack_s)
==>
begin
  if rst_c then
    finish(CUT);
  else
    if op = RD then rdata_c := rdata; end;
    req := false;
    bus := WAIT_RELEASE;
  end;
end;

rule "bus sees release"
  bus = WAIT_RELEASE & !ctrl_rst & (rst_c | !ack_s)
==>
begin
  finish(OK);
end;

rule "ctrl samples acknowledge"
  !rst_c & ack_s != ack
==>
begin
  ack_s := ack;
end;

rule "ctrl samples reset done"
  !rst_c & done_s != rst_done
==>
begin
  done_s := rst_done;
end;

-- ----------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------

-- A ctrl_clk reset abandons the access with the host port, so no response
-- is checked. The destination must still never perform it afterwards. One
-- reset per run is enough, and a second would let every stuck access out.
rule "ctrl reset"
  !ctrl_rst & !ctrl_used
==>
begin
  ctrl_rst  := true;
  ctrl_used := true;
  bus      := IDLE;
  undefine op;
  undefine tag;
  undefine rdata_c;
  undefine read_value;
  executed := 0;
  clear_ctrl_side();
  if PLANT != 1 then clear_destination_side(); end;
end;

rule "ctrl leaves reset"
  ctrl_rst
==>
begin
  ctrl_rst := false;
end;

rule "destination reset"
  !dst_rst
==>
begin
  reset_destination(true);
end;

-- The monitor holds a domain whose clock is lost in reset until the clock
-- returns, which the model takes as never. Its registers keep their values,
-- so an access cut by it may have taken effect.
rule "destination clock lost"
  !stuck
==>
begin
  stuck := true;
  reset_destination(false);
end;

rule "destination leaves reset"
  dst_rst & !stuck
==>
begin
  dst_rst := false;
end;

rule "ctrl side of crossing leaves reset"
  rst_c & !ctrl_rst & (!dst_rst | PLANT = 1)
==>
begin
  rst_c := false;
end;

rule "destination side of crossing leaves reset"
  rst_d & !dst_rst & (!ctrl_rst | PLANT = 1)
==>
begin
  rst_d := false;
end;

-- ----------------------------------------------------------------------
-- Destination domain
-- ----------------------------------------------------------------------

rule "destination raises reset done"
  !dst_rst & !rst_d & !rst_done
==>
begin
  rst_done := true;
end;

rule "destination samples request"
  !rst_d & req_s != req
==>
begin
  req_s := req;
end;

rule "destination performs access"
  !rst_d & rst_done & req_s & !ack
==>
begin
  assert bus = WAIT_ACK "access performed with no request outstanding";
  executed := executed + 1;
  if op = WR then
    reg := tag + 1;
  else
    rdata      := reg;
    read_value := reg;
  end;
  ack := true;
end;

rule "destination drops acknowledge"
  !rst_d & !req_s & ack
==>
begin
  ack := false;
  undefine rdata;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "access takes effect at most once"
  executed <= 1;

invariant "reset done never seen while the destination is in reset"
  done_s -> !dst_rst;

liveness "every access can complete"
  bus = IDLE;
