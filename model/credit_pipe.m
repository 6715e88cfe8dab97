const
  LIMIT      : 3;   -- BB credit
  PERIOD     : 4;   -- 2^BB_SC_N, BB_SC_N = 2
  CLASSES    : 3;
  ARRIVE_MAX : 7;   -- 2^CLASSES - 1
  QUEUE_MAX  : 2;   -- frames queued per class
  LOSS_MAX   : 2;   -- unrecovered R_RDY losses

type
  Credit : 0..LIMIT;
  Count  : 0..PERIOD-1;
  Half   : 0..1;            -- 1 is the upper transmission word, sent first
  Class  : 0..CLASSES-1;    -- 0 has priority
  Queued : 0..QUEUE_MAX;
  Stage  : 4..6;
  Arrive : 0..ARRIVE_MAX;   -- one bit a class
  Word   : enum { IDLE, R_RDY, BB_SCR, R_RDY_LOST, BB_SCR_LOST };

var
  -- stage 1, pin register
  rrdy_q        : array [Half] of boolean;
  bbscr_q       : array [Half] of boolean;
  tag_q         : array [Half] of Count;    -- ghost: R_RDYs this BB_SCr must recover

  -- stage 2, credit counter
  credit        : Credit;
  rrdy_count    : Count;                    -- R_RDYs since the last BB_SCr

  -- eligibility, registered a cycle ahead
  queued        : array [Class] of Queued;
  eligible_q    : array [Class] of boolean;

  -- stage 3 grant and SOF stages
  grant_q       : boolean;
  sof_q         : array [Stage] of boolean;

  -- peer
  peer_held     : Credit;                   -- buffers holding our frames
  peer_owed     : Credit;                   -- freed buffers not yet returned
  peer_sent     : Count;                    -- R_RDYs sent since the last BB_SCr
  peer_scr_owed : boolean;
  lost          : Count;                    -- ghost: R_RDYs lost since the last BB_SCr sent

-- FUNCTIONS

function bit(value : Arrive; position : Class) : boolean;
var rest : Arrive;
begin
  rest := value;
  for c : Class do
    if c < position then rest := rest / 2; end;
  end;
  return rest % 2 = 1;
end;

function pipe_frames() : 0..4;
var n : 0..4;
begin
  n := 0;
  if grant_q then n := n + 1; end;
  for s : Stage do
    if sof_q[s] then n := n + 1; end;
  end;
  return n;
end;

function pin_rrdys() : 0..2;
var n : 0..2;
begin
  n := 0;
  for h : Half do
    if rrdy_q[h] then n := n + 1; end;
  end;
  return n;
end;

function pin_tags() : 0..2*PERIOD;
var n : 0..2*PERIOD;
begin
  n := 0;
  for h : Half do
    if bbscr_q[h] then n := n + tag_q[h]; end;
  end;
  return n;
end;

function owned() : 0..4*LIMIT;
begin
  return credit + pipe_frames() + peer_held + peer_owed + pin_rrdys();
end;

function unrecovered() : 0..3*PERIOD;
begin
  return lost + pin_tags();
end;

-- Whether the peer can send these two transmission words, upper first.
function peer_can_send(upper : Word; lower : Word; free : boolean) : boolean;
var owed : 0..LIMIT+1; scr_owed : boolean; sent : Count; missing : 0..3*PERIOD; w : Word;
begin
  owed := peer_owed;
  if free then owed := owed + 1; end;
  scr_owed := peer_scr_owed;
  sent := peer_sent;
  missing := lost;
  for h := 1 to 0 by -1 do
    if h = 1 then w := upper; else w := lower; end;
    switch w
      case R_RDY, R_RDY_LOST:
        if owed = 0 | scr_owed then return false; end;
        if w = R_RDY_LOST then
          if missing >= PERIOD - 1 | missing + pin_tags() >= LOSS_MAX then return false; end;
          missing := missing + 1;
        end;
        owed := owed - 1;
        sent := (sent + 1) % PERIOD;
        scr_owed := sent = 0;
      case BB_SCR:
        if !scr_owed then return false; end;
        scr_owed := false;
        missing := 0;
      case BB_SCR_LOST:
        if !scr_owed then return false; end;
        scr_owed := false;
    end;
  end;
  return true;
end;

-- Link initialization is accepted only with the transmitter stopped.
function init_allowed(encoder_ready : boolean) : boolean;
begin
  return !encoder_ready & pipe_frames() = 0;
end;

-- START

startstate "link initialized"
begin
  for h : Half do
    rrdy_q[h] := false;
    bbscr_q[h] := false;
    undefine tag_q[h];
  end;
  credit := LIMIT;
  rrdy_count := 0;
  for c : Class do
    queued[c] := 0;
    eligible_q[c] := false;
  end;
  grant_q := false;
  for s : Stage do
    sof_q[s] := false;
  end;
  peer_held := 0;
  peer_owed := 0;
  peer_sent := 0;
  peer_scr_owed := false;
  lost := 0;
end;

-- LINE CLOCK

ruleset upper : Word; lower : Word; free : boolean; arrive : Arrive; encoder_ready : boolean; link_init : boolean do
  rule "line clock"
    (!free | peer_held > 0)
    & (forall c : Class do !bit(arrive, c) | queued[c] < QUEUE_MAX end)
    & (link_init -> (upper = IDLE & lower = IDLE & !free & init_allowed(encoder_ready)))
    & peer_can_send(upper, lower, free)
  ==>
  var
    count     : Count;
    increment : 0..2;
    recovered : 0..2*PERIOD;
    sum       : -1..4*LIMIT;
    grant     : boolean;
    winner    : Class;
    w         : Word;
  begin
    -- R_RDYs and BB_SCrs in transmission order
    count := rrdy_count;
    increment := 0;
    recovered := 0;
    for h := 1 to 0 by -1 do
      if rrdy_q[h] then
        increment := increment + 1;
        count := (count + 1) % PERIOD;
      end;
      if bbscr_q[h] then
        assert (PERIOD - count) % PERIOD = tag_q[h] "BB_SCr recovers a count other than the R_RDYs lost";
        recovered := recovered + (PERIOD - count) % PERIOD;
        count := 0;
      end;
    end;

    -- grant from the registered credit and eligible flags
    grant := false;
    if encoder_ready & credit > 0 then
      for c := CLASSES-1 to 0 by -1 do
        if eligible_q[c] then
          grant := true;
          winner := c;
        end;
      end;
    end;
    if grant then
      assert queued[winner] > 0 "grant with no frame queued";
      queued[winner] := queued[winner] - 1;
    end;

    -- credit update and limit compare
    if link_init then
      credit := LIMIT;
      rrdy_count := 0;
    else
      sum := credit + increment + recovered;
      if grant then sum := sum - 1; end;
      assert sum >= 0 "credit below zero";
      assert sum <= LIMIT "credit past the limit";
      credit := sum;
      rrdy_count := count;
    end;

    -- eligibility for the next cycle
    for c : Class do
      if bit(arrive, c) then
        queued[c] := queued[c] + 1;
      end;
      eligible_q[c] := queued[c] > 0;
    end;

    -- SOF stages, the frame reaching the peer
    if sof_q[6] then
      assert peer_held < LIMIT "frame with no free buffer";
      peer_held := peer_held + 1;
    end;
    sof_q[6] := sof_q[5];
    sof_q[5] := sof_q[4];
    sof_q[4] := grant_q;
    grant_q := grant;

    -- peer returns buffers
    if free then
      peer_held := peer_held - 1;
      peer_owed := peer_owed + 1;
    end;
    for h := 1 to 0 by -1 do
      if h = 1 then w := upper; else w := lower; end;
      rrdy_q[h] := w = R_RDY;
      bbscr_q[h] := w = BB_SCR;
      undefine tag_q[h];
      switch w
        case R_RDY, R_RDY_LOST:
          peer_owed := peer_owed - 1;
          peer_sent := (peer_sent + 1) % PERIOD;
          peer_scr_owed := peer_sent = 0;
          if w = R_RDY_LOST then
            lost := lost + 1;
          end;
        case BB_SCR:
          peer_scr_owed := false;
          tag_q[h] := lost;
          lost := 0;
        case BB_SCR_LOST:
          peer_scr_owed := false;
      end;
    end;

    -- link reset empties the peer
    if link_init then
      peer_held := 0;
      peer_owed := 0;
      peer_sent := 0;
      peer_scr_owed := false;
      lost := 0;
    end;
  end;
end;

-- PROPERTIES

invariant "credit never over-committed"
  owned() <= LIMIT;

invariant "credit conserved"
  owned() + unrecovered() = LIMIT;

liveness "credit returns to the limit"
  credit = LIMIT;
