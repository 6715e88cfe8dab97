const
  LIMIT    : 2;     -- BB credit
  PERIOD   : 2;     -- 2^BB_SC_N, BB_SC_N = 1
  DEPTH    : 8;     -- messages in flight per direction
  LOSS_MAX : 1;     -- unrecovered losses per credit loop

type
  Side   : 0..1;    -- 0 our port, 1 the peer
  Credit : 0..LIMIT;
  Count  : 0..PERIOD-1;
  Fill   : 0..DEPTH;
  Slot   : 0..DEPTH-1;
  Kind   : enum { FRAME, R_RDY, BB_SCS, BB_SCR };

  Direction : record
    fill : Fill;
    word : array [Slot] of Kind;
  end;

  Port : record
    -- transmitter
    credit          : Credit;
    frames_sent     : Count;    -- SOFs sent since the last BB_SCs, mod PERIOD
    scs_owed        : boolean;  -- BB_SCs due before the next SOF
    rrdy_received   : Count;    -- R_RDYs received since the last BB_SCr
    -- receiver
    held            : Credit;   -- receive buffers holding a frame
    rrdy_owed       : Credit;   -- freed or recovered buffers not yet returned
    rrdy_sent       : Count;    -- R_RDYs sent since the last BB_SCr
    scr_owed        : boolean;  -- BB_SCr due before the next R_RDY
    frames_received : Count;    -- frames that took a buffer since the last BB_SCs
    -- ghosts
    frames_lost     : Count;    -- incoming frames lost since the last BB_SCs
    rrdy_lost       : Count;    -- incoming R_RDYs lost since the last BB_SCr
  end;

var
  port : array [Side] of Port;
  link : array [Side] of Direction;   -- what side s sends

-- CHANNELS

function head(s : Side) : Kind;
begin
  return link[s].word[0];
end;

function busy(s : Side) : boolean;
begin
  return link[s].fill > 0;
end;

function room(s : Side) : boolean;
begin
  return link[s].fill < DEPTH;
end;

procedure push(s : Side; m : Kind);
begin
  link[s].word[link[s].fill] := m;
  link[s].fill := link[s].fill + 1;
end;

-- Slots past the fill are left undefined so that they take no part in the
-- state.
procedure pop(s : Side);
begin
  for i : Slot do
    if i + 1 < link[s].fill then
      link[s].word[i] := link[s].word[i + 1];
    end;
  end;
  link[s].fill := link[s].fill - 1;
  undefine link[s].word[link[s].fill];
end;

function in_flight(s : Side; m : Kind) : 0..DEPTH;
var n : 0..DEPTH;
begin
  n := 0;
  for i : Slot do
    if i < link[s].fill then
      if link[s].word[i] = m then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- CREDIT ACCOUNTS

-- Credit of the loop in which side t transmits, wherever it is held.
function owned(t : Side) : 0..4*LIMIT;
begin
  return port[t].credit
       + in_flight(t, FRAME)
       + port[1-t].held
       + port[1-t].rrdy_owed
       + in_flight(1-t, R_RDY);
end;

function unrecovered(t : Side) : 0..2*PERIOD;
begin
  return port[1-t].frames_lost + port[t].rrdy_lost;
end;

-- START

startstate "link initialized"
begin
  for s : Side do
    port[s].credit := LIMIT;
    port[s].frames_sent := 0;
    port[s].scs_owed := false;
    port[s].rrdy_received := 0;
    port[s].held := 0;
    port[s].rrdy_owed := 0;
    port[s].rrdy_sent := 0;
    port[s].scr_owed := false;
    port[s].frames_received := 0;
    port[s].frames_lost := 0;
    port[s].rrdy_lost := 0;
    link[s].fill := 0;
    undefine link[s].word;
  end;
end;

ruleset s : Side do

  -- TRANSMIT

  rule "send frame"
    port[s].credit > 0 & !port[s].scs_owed & room(s)
  ==>
  begin
    push(s, FRAME);
    port[s].credit := port[s].credit - 1;
    port[s].frames_sent := (port[s].frames_sent + 1) % PERIOD;
    if port[s].frames_sent = 0 then
      port[s].scs_owed := true;
    end;
  end;

  rule "send BB_SCs"
    port[s].scs_owed & room(s)
  ==>
  begin
    push(s, BB_SCS);
    port[s].scs_owed := false;
  end;

  rule "free buffer"
    port[s].held > 0
  ==>
  begin
    port[s].held := port[s].held - 1;
    port[s].rrdy_owed := port[s].rrdy_owed + 1;
  end;

  rule "send R_RDY"
    port[s].rrdy_owed > 0 & !port[s].scr_owed & room(s)
  ==>
  begin
    push(s, R_RDY);
    port[s].rrdy_owed := port[s].rrdy_owed - 1;
    port[s].rrdy_sent := (port[s].rrdy_sent + 1) % PERIOD;
    if port[s].rrdy_sent = 0 then
      port[s].scr_owed := true;
    end;
  end;

  rule "send BB_SCr"
    port[s].scr_owed & room(s)
  ==>
  begin
    push(s, BB_SCR);
    port[s].scr_owed := false;
  end;

  -- RECEIVE FRAMES AND BB_SCS

  rule "receive frame"
    busy(1-s) & head(1-s) = FRAME
  ==>
  begin
    pop(1-s);
    assert port[s].held < LIMIT "frame with no free buffer";
    port[s].held := port[s].held + 1;
    port[s].frames_received := (port[s].frames_received + 1) % PERIOD;
  end;

  -- The SOF took a buffer, so the frame counts as received. It is discarded
  -- at its EOF and the buffer is returned at once.
  rule "receive frame, EOF damaged"
    busy(1-s) & head(1-s) = FRAME
  ==>
  begin
    pop(1-s);
    assert port[s].held < LIMIT "frame with no free buffer";
    port[s].rrdy_owed := port[s].rrdy_owed + 1;
    port[s].frames_received := (port[s].frames_received + 1) % PERIOD;
  end;

  -- No buffer is taken and the orphan EOF is dropped.
  rule "receive frame, SOF damaged"
    busy(1-s) & head(1-s) = FRAME
    & unrecovered(1-s) < LOSS_MAX
    & port[s].frames_lost < PERIOD - 1
  ==>
  begin
    pop(1-s);
    port[s].frames_lost := port[s].frames_lost + 1;
  end;

  rule "receive BB_SCs"
    busy(1-s) & head(1-s) = BB_SCS
  ==>
  var extra : Count;
  begin
    pop(1-s);
    extra := (PERIOD - port[s].frames_received) % PERIOD;
    assert extra = port[s].frames_lost "BB_SCs returns a count other than the frames lost";
    assert port[s].held + port[s].rrdy_owed + extra <= LIMIT "BB_SCs returns more than the limit";
    port[s].rrdy_owed := port[s].rrdy_owed + extra;
    port[s].frames_received := 0;
    port[s].frames_lost := 0;
  end;

  rule "lose BB_SCs"
    busy(1-s) & head(1-s) = BB_SCS
  ==>
  begin
    pop(1-s);
  end;

  -- RECEIVE R_RDY AND BB_SCR

  rule "receive R_RDY"
    busy(1-s) & head(1-s) = R_RDY
  ==>
  begin
    pop(1-s);
    assert port[s].credit < LIMIT "R_RDY with credit at the limit";
    port[s].credit := port[s].credit + 1;
    port[s].rrdy_received := (port[s].rrdy_received + 1) % PERIOD;
  end;

  rule "lose R_RDY"
    busy(1-s) & head(1-s) = R_RDY
    & unrecovered(s) < LOSS_MAX
    & port[s].rrdy_lost < PERIOD - 1
  ==>
  begin
    pop(1-s);
    port[s].rrdy_lost := port[s].rrdy_lost + 1;
  end;

  rule "receive BB_SCr"
    busy(1-s) & head(1-s) = BB_SCR
  ==>
  var recovered : Count;
  begin
    pop(1-s);
    recovered := (PERIOD - port[s].rrdy_received) % PERIOD;
    assert recovered = port[s].rrdy_lost "BB_SCr recovers a count other than the R_RDYs lost";
    assert port[s].credit + recovered <= LIMIT "BB_SCr recovers past the limit";
    port[s].credit := port[s].credit + recovered;
    port[s].rrdy_received := 0;
    port[s].rrdy_lost := 0;
  end;

  rule "lose BB_SCr"
    busy(1-s) & head(1-s) = BB_SCR
  ==>
  begin
    pop(1-s);
  end;

end;

-- PROPERTIES

invariant "credit never over-committed"
  forall t : Side do owned(t) <= LIMIT end;

-- Every credit is either held somewhere or counted as lost and not yet
-- recovered.
invariant "credit conserved"
  forall t : Side do owned(t) + unrecovered(t) = LIMIT end;

liveness "our credit returns to the limit"
  port[0].credit = LIMIT;

liveness "peer credit returns to the limit"
  port[1].credit = LIMIT;
