const
  CHANNELS : 2;
  CREDIT : 2;

  -- corrected rules; the variants clear them to replay the specification as written
  STALL_AT_SOF : true;
  RETURN_ONLY_ACTIVE : true;

type
  Channel : 0..CHANNELS - 1;
  Count : 0..CREDIT;
  Sum : -1..2 * CREDIT + 2;
  Choice : 0..CHANNELS;

  Word : enum { NONE, DATA, EOF, SOF, SOF_EOF };
  Event : enum { STAY, LINK_RESET, COME_UP, GO_DOWN };
  Phase : enum { UP, DOWN, RESET, EXCHANGE };
  Arrival : enum { NO_FRAME, STORED, DROPPED };

var
  -- transmit, as designed
  credit : array [Channel] of Count;
  ready : boolean;
  in_frame : boolean;
  owed : array [Channel] of Count;
  pcs_vc_rdy : Choice;

  -- crossbar input held while not accepted
  offered : Word;
  offered_vc : Channel;

  -- port state of the cycle before; the exchange takes more than a cycle
  phase : Phase;
  faults : boolean;

  -- neighbor: frames charged and not yet returned
  charged : array [Channel] of Count;

  -- receive side: frames owed to the neighbor, held in the buffer, last read presented
  received : array [Channel] of Count;
  held : array [Channel] of Count;
  read_done : array [Channel] of boolean;
  read_stale : array [Channel] of boolean;

function Lowest() : Choice;
begin
  for c : Channel do
    if owed[c] > 0 then
      return c;
    endif;
  endfor;
  return CHANNELS;
end;

function Bit(b : boolean) : 0..1;
begin
  if b then
    return 1;
  endif;
  return 0;
end;

startstate "link up"
begin
  for c : Channel do
    credit[c] := CREDIT;
    owed[c] := 0;
    charged[c] := 0;
    received[c] := 0;
    held[c] := 0;
    read_done[c] := false;
    read_stale[c] := false;
  endfor;
  ready := false;
  in_frame := false;
  pcs_vc_rdy := CHANNELS;
  offered := NONE;
  undefine offered_vc;
  phase := UP;
  faults := true;
end;

-- one core cycle: the crossbar word, a received VC_RDY, the port state event,
-- a frame arriving from the neighbor, a last-word read and a free gap slot
ruleset word : Word; vc : Channel; vc_rdy : Choice; event : Event;
        arrival : Arrival; rx_vc : Channel; read : Choice; gap : boolean do
  rule "cycle"
    (word = NONE | word = DATA | word = EOF -> vc = 0)
    & (offered != NONE -> word = offered & vc = offered_vc)
    & (in_frame -> word = NONE | word = DATA | word = EOF)
    & (!in_frame -> word = NONE | word = SOF | word = SOF_EOF)
    & (vc_rdy < CHANNELS -> charged[vc_rdy] > 0 & (phase = UP | event = LINK_RESET))
    & (event = COME_UP -> phase = EXCHANGE)
    & (event = GO_DOWN -> phase = UP & faults)
    & (event = LINK_RESET -> faults)
    & (arrival = NO_FRAME -> rx_vc = 0)
    & (arrival != NO_FRAME -> phase = UP & event = STAY & received[rx_vc] < CREDIT)
    & (read < CHANNELS -> held[read] > 0)
  ==>
  var now_active : boolean;
  var reload : boolean;
  var accept : boolean;
  var take : boolean;
  var next : Sum;
  var next_credit : array [Channel] of Count;
  var returns : 0..2;
  var select : Choice;
  begin
    now_active := event = COME_UP | (event = STAY & phase = UP);
    reload := event = LINK_RESET;
    accept := word != NONE & ready;
    take := accept & (word = SOF | word = SOF_EOF);

    -- credit check and decrement in the accepting cycle
    if take then
      assert phase = UP "frame started after the port left active";
      assert reload | credit[vc] > 0 "SOF accepted without credit";
    endif;

    for c : Channel do
      if reload then
        next_credit[c] := CREDIT;
        charged[c] := 0;
      else
        next := credit[c] + Bit(vc_rdy = c) - Bit(take & vc = c);
        assert next >= 0 "credit below zero";
        assert next <= CREDIT "credit above the programmed value";
        next_credit[c] := next;
        charged[c] := charged[c] + Bit(take & vc = c) - Bit(vc_rdy = c);
      endif;
    endfor;

    -- xbar_in_ready is a register, so it looks at the word of this cycle
    if STALL_AT_SOF then
      ready := (accept & (word = SOF | word = DATA)) | (in_frame & !accept)
               | (!accept & (word = SOF | word = SOF_EOF) & now_active & next_credit[vc] > 0);
    else
      ready := (accept & (word = SOF | word = DATA)) | (in_frame & !accept)
               | (!in_frame & (word = SOF | word = SOF_EOF) & now_active & credit[vc] > 0);
    endif;

    if accept then
      in_frame := word = SOF | word = DATA;
      offered := NONE;
      undefine offered_vc;
    else
      offered := word;
      if word = NONE then
        undefine offered_vc;
      else
        offered_vc := vc;
      endif;
    endif;
    credit := next_credit;

    -- the VC_RDY in the PCS register reaches the neighbor
    if pcs_vc_rdy < CHANNELS then
      assert received[pcs_vc_rdy] > 0 | reload "VC_RDY sent for no frame";
      if received[pcs_vc_rdy] > 0 then
        received[pcs_vc_rdy] := received[pcs_vc_rdy] - 1;
      endif;
    endif;

    -- owed returns: ret_read one cycle after the read, ret_drop with the arrival
    select := CHANNELS;
    if now_active & gap then
      select := Lowest();
    endif;
    for c : Channel do
      returns := Bit(read_done[c]) + Bit(arrival = DROPPED & rx_vc = c);
      if RETURN_ONLY_ACTIVE & !now_active then
        returns := 0;
      endif;
      if reload then
        owed[c] := 0;
      else
        owed[c] := owed[c] + returns - Bit(select = c);
      endif;
    endfor;
    pcs_vc_rdy := select;

    -- receive side
    for c : Channel do
      if arrival != NO_FRAME & rx_vc = c then
        received[c] := received[c] + 1;
        if arrival = STORED then
          held[c] := held[c] + 1;
        endif;
      endif;
      read_done[c] := read = c;
      if read = c then
        held[c] := held[c] - 1;
      endif;
      read_stale[c] := read = c & reload;
      if reload then
        received[c] := 0;
        held[c] := 0;
      endif;
    endfor;

    switch event
    case LINK_RESET:
      phase := RESET;
    case COME_UP:
      phase := UP;
    case GO_DOWN:
      phase := DOWN;
    else
      if phase = RESET then
        phase := EXCHANGE;
      endif;
    endswitch;
  end;
end;

rule "link resets end"
  faults & phase = UP
==>
begin
  faults := false;
end;

invariant "credit plus frames charged equals the programmed credit"
  forall c : Channel do credit[c] + charged[c] = CREDIT endforall;

-- outside active the next link reset clears the returns anyway
invariant "every frame received is held, owed or returned"
  phase = UP -> forall c : Channel do
    received[c] = held[c] + Bit(read_done[c] & !read_stale[c]) + owed[c] + Bit(pcs_vc_rdy = c)
  endforall;

liveness "credit and returns drain without a link reset"
  !faults & forall c : Channel do credit[c] = CREDIT & owed[c] = 0 & received[c] = 0 endforall
  & pcs_vc_rdy = CHANNELS;
