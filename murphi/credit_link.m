const
  CREDIT : 2;
  DEPTH : 2;

  -- corrected rules; the variants clear them to replay the specification as written
  FIX_VC_RDY : true;
  FIX_IDLE_FIRST : true;
  FIX_OLS_IN_LR_RECEIVE : true;

  -- round trip of the link shorter than the resync time
  SHORT_LINK : true;

  -- a disabled port stays offline for longer than the round trip of the link
  ENABLE_HOLD : true;

type
  Port : scalarset(2);
  Channel : scalarset(2);
  Bit : 0..1;
  Count : 0..CREDIT;
  CreditRange : 0..2 * CREDIT;
  Fill : 0..DEPTH + 1;
  Slot : 0..DEPTH;

  State : enum { OFFLINE, LINK_FAILURE, NOS_RECEIVED, LR_TRANSMIT, LR_RECEIVE, LRR_RECEIVE, ACTIVE };
  Kind : enum { FRAME, VC_RDY, IDLE, LR, LRR, NOS, OLS };

  Message : record
    kind : Kind;
    channel : Channel;
    seq : Bit;
    lasting : boolean;
  end;

  Queue : record
    count : Fill;
    slot : array [Slot] of Message;
  end;

  PortEnd : record
    state : State;
    in_sync : boolean;
    enabled : boolean;
    stop_pending : boolean;
    stopped : boolean;
    idle_due : boolean;

    -- while disabled, messages on the way in that the far end sent before it
    -- could have seen the OLS
    stale : Fill;

    credit : array [Channel] of CreditRange;
    held : array [Channel] of Count;
    owed : array [Channel] of Count;
    tx_seq : array [Channel] of Bit;
    rx_seq : array [Channel] of Bit;
  end;

var
  port : array [Port] of PortEnd;
  link : array [Port] of Queue;
  faults : boolean;

function Other(p : Port) : Port;
begin
  for q : Port do
    if q != p then
      return q;
    endif;
  endfor;
  error "a port without a neighbor";
  return p;
end;

function IsSequence(k : Kind) : boolean;
begin
  return k != FRAME & k != VC_RDY;
end;

function LineOf(s : State) : Kind;
begin
  switch s
  case OFFLINE, NOS_RECEIVED:
    return OLS;
  case LINK_FAILURE:
    return NOS;
  case LR_TRANSMIT:
    return LR;
  case LR_RECEIVE:
    return LRR;
  else
    return IDLE;
  endswitch;
end;

-- what the port sends between frames
function Line(p : Port) : Kind;
begin
  if port[p].idle_due then
    return LRR;
  endif;
  return LineOf(port[p].state);
end;

-- port state after a received sequence, first matching row
function Next(s : State; k : Kind) : State;
begin
  switch k
  case NOS:
    if s != OFFLINE & s != LINK_FAILURE then
      return NOS_RECEIVED;
    endif;
  case OLS:
    if s = NOS_RECEIVED | (s = LR_RECEIVE & FIX_OLS_IN_LR_RECEIVE) | s = LRR_RECEIVE | s = ACTIVE then
      return LR_TRANSMIT;
    endif;
  case LR:
    if s != OFFLINE & s != LINK_FAILURE & s != LR_RECEIVE then
      return LR_RECEIVE;
    endif;
  case LRR:
    if s = LR_TRANSMIT | s = LR_RECEIVE then
      return LRR_RECEIVE;
    endif;
  case IDLE:
    if s = LR_RECEIVE | s = LRR_RECEIVE then
      return ACTIVE;
    endif;
  endswitch;
  return s;
end;

-- whether entering the state puts a new sequence on the wire
function Sends(p : Port; s : State) : boolean;
begin
  if s = ACTIVE & Line(p) = LRR & !FIX_IDLE_FIRST then
    return false;
  endif;
  return LineOf(s) != Line(p);
end;

function Room(sender : Port) : boolean;
begin
  return link[sender].count < DEPTH;
end;

-- an answer to a received ordered set may take one slot more, so the two ends
-- never wait for each other with both queues full
function AnswerRoom(sender : Port) : boolean;
begin
  return link[sender].count <= DEPTH;
end;

function NothingOwed(p : Port) : boolean;
begin
  return forall c : Channel do port[p].owed[c] = 0 endforall;
end;

function InFlight(sender : Port; k : Kind; c : Channel) : Fill;
var n : Fill;
begin
  n := 0;
  for i : Slot do
    if i < link[sender].count then
      if link[sender].slot[i].kind = k then
        if link[sender].slot[i].channel = c then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

function Conserved(sender : Port; c : Channel) : boolean;
var receiver : Port;
begin
  receiver := Other(sender);
  return port[sender].credit[c] + InFlight(sender, FRAME, c)
         + port[receiver].held[c] + port[receiver].owed[c]
         + InFlight(receiver, VC_RDY, c) = CREDIT;
end;

procedure Flush(sender : Port);
begin
  if !port[Other(sender)].enabled then
    port[Other(sender)].stale := 0;
  endif;
  link[sender].count := 0;
  undefine link[sender].slot;
end;

procedure TakeStale(sender : Port; at : Slot);
begin
  if !port[Other(sender)].enabled then
    if at < port[Other(sender)].stale then
      port[Other(sender)].stale := port[Other(sender)].stale - 1;
    endif;
  endif;
end;

procedure RemoveAt(sender : Port; at : Slot);
begin
  TakeStale(sender, at);
  for i : Slot do
    if i >= at & i + 1 < link[sender].count then
      link[sender].slot[i] := link[sender].slot[i + 1];
    endif;
  endfor;
  link[sender].count := link[sender].count - 1;
  undefine link[sender].slot[link[sender].count];

  -- a sequence that meets an equal one merges with it on the wire
  if at > 0 & at < link[sender].count then
    if IsSequence(link[sender].slot[at].kind)
       & link[sender].slot[at].kind = link[sender].slot[at - 1].kind then
      link[sender].slot[at - 1].lasting := link[sender].slot[at - 1].lasting | link[sender].slot[at].lasting;
      TakeStale(sender, at);
      for i : Slot do
        if i >= at & i + 1 < link[sender].count then
          link[sender].slot[i] := link[sender].slot[i + 1];
        endif;
      endfor;
      link[sender].count := link[sender].count - 1;
      undefine link[sender].slot[link[sender].count];
    endif;
  endif;
end;

procedure Append(sender : Port; m : Message);
begin
  if port[Other(sender)].in_sync then
    if !port[Other(sender)].enabled & link[Other(sender)].count > 0 then
      port[Other(sender)].stale := port[Other(sender)].stale + 1;
    endif;
    assert Room(sender) | (IsSequence(m.kind) & AnswerRoom(sender)) "message sent into a full queue";
    link[sender].slot[link[sender].count] := m;
    link[sender].count := link[sender].count + 1;
  endif;
end;

procedure SendSequence(sender : Port; k : Kind; lasting : boolean);
var m : Message;
begin
  undefine m;
  m.kind := k;
  m.lasting := lasting;
  Append(sender, m);
end;

-- link reset
procedure Reload(p : Port);
begin
  for c : Channel do
    port[p].credit[c] := CREDIT;
    port[p].held[c] := 0;
    port[p].owed[c] := 0;
    port[p].tx_seq[c] := 0;
    port[p].rx_seq[c] := 0;
  endfor;
end;

-- counters that the next link reset reloads before any use
procedure Forget(p : Port);
begin
  undefine port[p].credit;
  undefine port[p].held;
  undefine port[p].owed;
  undefine port[p].tx_seq;
  undefine port[p].rx_seq;
end;

-- lasting: the far end is sure to recognize the sequence, which a stop, a resync
-- and a link failure outside a frame in progress last long enough for
procedure SetState(p : Port; s : State; lasting : boolean);
var before : Kind;
var sends : boolean;
begin
  before := Line(p);
  sends := Sends(p, s);
  port[p].idle_due := false;
  port[p].state := s;

  if s = LR_TRANSMIT | s = LR_RECEIVE then
    Reload(p);
  elsif s = OFFLINE | s = LINK_FAILURE | s = NOS_RECEIVED then
    Forget(p);
  endif;

  if s = ACTIVE then
    for c : Channel do
      assert port[p].credit[c] = CREDIT "link reset ends with credit restored";
      assert port[p].held[c] = 0 & port[p].owed[c] = 0 "link reset ends with the region empty";
    endfor;
    if before = LRR & !FIX_IDLE_FIRST then
      -- the LRR already sent fill the gap, so a frame may leave ahead of IDLE
      port[p].idle_due := true;
    endif;
  endif;

  if sends then
    SendSequence(p, Line(p), lasting);
  endif;
end;

procedure Owe(p : Port; c : Channel);
begin
  assert port[p].held[c] + port[p].owed[c] < CREDIT "receiver owes more than the credit";
  port[p].owed[c] := port[p].owed[c] + 1;
end;

-- messages that a state can receive from a neighbor that follows the corrected table;
-- the table as written handles or ignores every message
function Expected(s : State; k : Kind) : boolean;
begin
  if !(FIX_VC_RDY & FIX_IDLE_FIRST & SHORT_LINK & ENABLE_HOLD) then
    return true;
  endif;
  switch s
  case OFFLINE:
    return true;
  case NOS_RECEIVED:
    return k = LR | k = OLS;
  case LR_TRANSMIT:
    return k != IDLE;
  case LR_RECEIVE:
    return k != FRAME & k != VC_RDY;
  case LRR_RECEIVE:
    return k = IDLE | k = LR | k = NOS | k = OLS;
  case ACTIVE:
    return k != LRR;
  else
    return false;
  endswitch;
end;

procedure Receive(p : Port; m : Message);
var s : State;
var c : Channel;
begin
  s := port[p].state;
  assert Expected(s, m.kind) "message that the state does not expect";
  switch m.kind
  case FRAME:
    c := m.channel;
    if s = ACTIVE then
      assert m.seq = port[p].rx_seq[c] "frames in order on the channel";
      port[p].rx_seq[c] := 1 - port[p].rx_seq[c];
      if port[p].stop_pending then
        Owe(p, c);
      else
        assert port[p].held[c] + port[p].owed[c] < CREDIT "receive region overflow";
        port[p].held[c] := port[p].held[c] + 1;
      endif;
    endif;

  case VC_RDY:
    c := m.channel;
    if s = ACTIVE | (!FIX_VC_RDY & (s = LR_TRANSMIT | s = LR_RECEIVE | s = LRR_RECEIVE)) then
      port[p].credit[c] := port[p].credit[c] + 1;
    endif;

  else
    if Next(s, m.kind) != s then
      SetState(p, Next(s, m.kind), false);
    endif;
  endswitch;
end;

function ReceiveSends(p : Port) : boolean;
var k : Kind;
begin
  k := link[Other(p)].slot[0].kind;
  if !IsSequence(k) then
    return false;
  endif;
  if Next(port[p].state, k) = port[p].state then
    return false;
  endif;
  return Sends(p, Next(port[p].state, k));
end;

function LinkUp() : boolean;
begin
  return forall p : Port do
           port[p].state = ACTIVE & !port[p].stop_pending & !port[p].stopped
           & link[p].count = 0
           & forall c : Channel do
               port[p].credit[c] = CREDIT & port[p].held[c] = 0 & port[p].owed[c] = 0
             endforall
         endforall;
end;

startstate "both ends offline"
begin
  for p : Port do
    port[p].state := OFFLINE;
    port[p].in_sync := false;
    port[p].enabled := true;
    port[p].stop_pending := false;
    port[p].stopped := false;
    port[p].idle_due := false;
    undefine port[p].stale;
    Forget(p);
  endfor;
  for p : Port do
    Flush(p);
  endfor;
  faults := true;
end;

-- reachable from the first, and gives short counterexamples
startstate "link up"
begin
  for p : Port do
    port[p].state := ACTIVE;
    port[p].in_sync := true;
    port[p].enabled := true;
    port[p].stop_pending := false;
    port[p].stopped := false;
    port[p].idle_due := false;
    undefine port[p].stale;
    Reload(p);
  endfor;
  for p : Port do
    Flush(p);
  endfor;
  faults := true;
end;

-- traffic
ruleset p : Port; c : Channel do
  rule "send frame"
    port[p].state = ACTIVE & !port[p].stop_pending & port[p].credit[c] > 0
    & NothingOwed(p) & Room(p)
  ==>
  var m : Message;
  begin
    port[p].credit[c] := port[p].credit[c] - 1;
    m.kind := FRAME;
    m.channel := c;
    m.seq := port[p].tx_seq[c];
    undefine m.lasting;
    port[p].tx_seq[c] := 1 - port[p].tx_seq[c];
    Append(p, m);
  end;

  -- any owed channel may go first, which covers lowest channel first
  rule "send vc_rdy"
    port[p].state = ACTIVE & !port[p].idle_due & port[p].owed[c] > 0
    & Room(p)
  ==>
  var m : Message;
  begin
    port[p].owed[c] := port[p].owed[c] - 1;
    m.kind := VC_RDY;
    m.channel := c;
    undefine m.seq;
    undefine m.lasting;
    Append(p, m);
  end;

  rule "frame read out"
    port[p].state = ACTIVE & port[p].held[c] > 0
  ==>
  begin
    port[p].held[c] := port[p].held[c] - 1;
    Owe(p, c);
  end;
end;

ruleset p : Port do
  rule "receive"
    link[Other(p)].count > 0 & (AnswerRoom(p) | !ReceiveSends(p))
  ==>
  var m : Message;
  begin
    m := link[Other(p)].slot[0];
    RemoveAt(Other(p), 0);
    Receive(p, m);
  end;

  rule "send the IDLE that is due"
    port[p].idle_due & Room(p)
  ==>
  begin
    port[p].idle_due := false;
    SendSequence(p, IDLE, false);
  end;

  -- faults
  rule "loss of sync"
    faults & port[p].in_sync & Room(p)
  ==>
  begin
    port[p].in_sync := false;
    Flush(Other(p));
    if port[p].state != OFFLINE then
      SetState(p, LINK_FAILURE, port[p].state != ACTIVE);
    endif;
  end;

  -- a disabled port is not stopped, and no port is disabled from active, to keep
  -- the run within its time
  rule "stop requested"
    faults & !port[p].stop_pending & !port[p].stopped & port[p].enabled
  ==>
  begin
    port[p].stop_pending := true;
  end;

  -- register accesses are refused while a stop is pending; with no frame in
  -- progress the OLS lasts, as two register writes are more than three words apart
  rule "port disabled"
    faults & port[p].enabled & port[p].state != ACTIVE
    & !port[p].stop_pending & !port[p].stopped & Room(p)
  ==>
  begin
    port[p].enabled := false;
    port[p].stale := link[Other(p)].count;
    if port[p].state != OFFLINE then
      SetState(p, OFFLINE, true);
    endif;
  end;

  rule "link reset requested"
    faults & port[p].state = ACTIVE & Room(p)
  ==>
  begin
    SetState(p, LR_TRANSMIT, false);
  end;

  -- recovery
  rule "stop granted"
    port[p].stop_pending & Room(p)
  ==>
  begin
    port[p].stop_pending := false;
    port[p].stopped := true;
    port[p].in_sync := false;
    Flush(Other(p));
    SetState(p, OFFLINE, true);
  end;

  rule "restart"
    port[p].stopped
  ==>
  begin
    port[p].stopped := false;
  end;

  -- the receiver held after a loss of sync or a stop gives the same wait at resync
  rule "port enabled"
    !port[p].enabled & Room(p)
    & (!ENABLE_HOLD | !port[p].in_sync | (link[p].count = 0 & port[p].stale = 0))
  ==>
  begin
    port[p].enabled := true;
    undefine port[p].stale;
    if port[p].in_sync then
      SetState(p, LR_TRANSMIT, false);
    endif;
  end;

  -- on a short link the far end has taken all that this port sent before it resyncs
  rule "receiver back in sync"
    !port[p].in_sync & !port[p].stopped & Room(p)
    & (!SHORT_LINK | link[p].count = 0)
  ==>
  begin
    port[p].in_sync := true;
    SendSequence(Other(p), Line(Other(p)), true);
    if port[p].enabled then
      SetState(p, LR_TRANSMIT, true);
    endif;
  end;

  -- a state left within three words may never be recognized at the far end
  ruleset i : 0..DEPTH - 1 do
    rule "sequence too short to be seen"
      i + 1 < link[p].count
      & IsSequence(link[p].slot[i].kind) & IsSequence(link[p].slot[i + 1].kind)
      & !link[p].slot[i].lasting
    ==>
    begin
      RemoveAt(p, i);
    end;
  end;
end;

rule "faults end"
  faults
==>
begin
  faults := false;
end;

invariant "credit conserved while both ends are active"
  (forall p : Port do port[p].state = ACTIVE endforall)
  -> forall p : Port do forall c : Channel do Conserved(p, c) endforall endforall;

invariant "receiver out of sync only while offline or in link failure"
  forall p : Port do
    !port[p].in_sync -> port[p].state = OFFLINE | port[p].state = LINK_FAILURE
  endforall;

invariant "offline by stop holds the receiver"
  forall p : Port do port[p].stopped -> port[p].state = OFFLINE & !port[p].in_sync endforall;

invariant "disabled port offline"
  forall p : Port do !port[p].enabled -> port[p].state = OFFLINE endforall;

invariant "offline with the receiver in sync only while disabled"
  forall p : Port do port[p].state = OFFLINE & port[p].in_sync -> !port[p].enabled endforall;

liveness "link comes back with all credit once the faults end"
  !faults & LinkUp();
