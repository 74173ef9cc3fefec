-- ---------------------------------------------------------------------------
-- link.m
-- Credit and ordering protocol of one link pair
-- ---------------------------------------------------------------------------

const
  DEPTH                   : 2;
  VCS                     : 2;
  PACKETS                 : 3;
  MAX_LENGTH              : 2;
  RESETS                  : 1;
  STRAYS                  : 1;
  PARTNER_CLEARS_ON_RESET : true;

  -- With PARTNER_CLEARS_ON_RESET false the downstream partner keeps the
  -- credits that it held at the reset and returns them afterwards.

type
  vc_t        : 0..VCS-1;
  count_t     : 0..DEPTH;
  packet_t    : 0..PACKETS;        -- PACKETS marks the stray head
  seq_t       : 0..MAX_LENGTH-1;
  length_t    : 1..MAX_LENGTH;
  owner_t     : 0..VCS;            -- VCS: owned by no packet

  flit_t : record
    packet : packet_t;
    seq    : seq_t;
    tail   : boolean;
    epoch  : boolean;
  end;

  queue_t : record
    count : count_t;
    flit  : array [0..DEPTH-1] of flit_t;
  end;

  packet_state_t : record
    cut       : boolean;
    delivered : boolean;
  end;

  sending_t : record
    packet : packet_t;
    length : length_t;
    sent   : 1..MAX_LENGTH;
    epoch  : boolean;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  epoch      : boolean;
  resets     : 0..RESETS;
  strays     : 0..STRAYS;

  -- upstream partner
  packet     : array [0..PACKETS-1] of packet_state_t;
  up_next    : 0..PACKETS;
  up_open    : array [vc_t] of sending_t;
  up_credit  : array [vc_t] of count_t;

  -- link into the router
  rx_flits   : array [vc_t] of queue_t;
  rx_credits : array [vc_t] of count_t;

  -- router input
  in_queue   : array [vc_t] of queue_t;
  in_open    : array [vc_t] of boolean;
  in_route   : array [vc_t] of vc_t;

  -- router output
  out_owner  : array [vc_t] of owner_t;
  out_credit : array [vc_t] of count_t;

  -- link out of the router
  tx_flits   : array [vc_t] of queue_t;
  tx_credits : array [vc_t] of count_t;
  tx_stale   : array [vc_t] of count_t;

  -- downstream partner
  down_held  : array [vc_t] of count_t;
  down_stale : array [vc_t] of count_t;
  down_open  : array [vc_t] of packet_t;
  down_seq   : array [vc_t] of seq_t;

-- ===========================================================================
-- Queues
-- ===========================================================================

procedure Push(var queue : queue_t; flit : flit_t);
begin
  queue.flit[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue : queue_t);
begin
  for slot : 0..DEPTH-2 do
    if slot + 1 < queue.count then
      queue.flit[slot] := queue.flit[slot + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.flit[queue.count];
end;

procedure Flush(var queue : queue_t);
begin
  queue.count := 0;
  undefine queue.flit;
end;

function Head(flit : flit_t) : boolean;
begin
  return flit.seq = 0;
end;

-- ===========================================================================
-- Upstream partner
-- ===========================================================================

function Sending(v : vc_t) : boolean;
begin
  return !isundefined(up_open[v].packet);
end;

function CanStart(v : vc_t) : boolean;
begin
  return up_next < PACKETS & !Sending(v) & up_credit[v] > 0;
end;

function CanContinue(v : vc_t) : boolean;
begin
  return Sending(v) & up_credit[v] > 0;
end;

function CanStray(v : vc_t) : boolean;
begin
  return strays < STRAYS & Sending(v) & up_credit[v] > 0;
end;

procedure Transmit(v : vc_t; flit : flit_t);
begin
  Push(rx_flits[v], flit);
  up_credit[v] := up_credit[v] - 1;
end;

ruleset v : vc_t; length : length_t do
  rule "partner starts a packet"
    CanStart(v)
  ==>
  var flit : flit_t;
  begin
    flit.packet := up_next;
    flit.seq := 0;
    flit.tail := length = 1;
    flit.epoch := epoch;
    if length > 1 then
      up_open[v].packet := up_next;
      up_open[v].length := length;
      up_open[v].sent := 1;
      up_open[v].epoch := epoch;
    endif;
    up_next := up_next + 1;
    Transmit(v, flit);
  end;
end;

ruleset v : vc_t do
  rule "partner continues a packet"
    CanContinue(v)
  ==>
  var flit : flit_t;
  begin
    flit.packet := up_open[v].packet;
    flit.seq := up_open[v].sent;
    flit.tail := up_open[v].sent + 1 = up_open[v].length;
    flit.epoch := up_open[v].epoch;
    if flit.tail then
      undefine up_open[v];
    else
      up_open[v].sent := up_open[v].sent + 1;
    endif;
    Transmit(v, flit);
  end;

  -- A head with head and tail set, sent inside an open packet on its VC
  rule "partner sends a stray head"
    CanStray(v)
  ==>
  var flit : flit_t;
  begin
    flit.packet := PACKETS;
    flit.seq := 0;
    flit.tail := true;
    flit.epoch := epoch;
    strays := strays + 1;
    Transmit(v, flit);
  end;

  rule "partner takes a credit"
    rx_credits[v] > 0
  ==>
  begin
    rx_credits[v] := rx_credits[v] - 1;
    if up_credit[v] = DEPTH then
      error "partner credit counter above DEPTH";
    endif;
    up_credit[v] := up_credit[v] + 1;
  end;
end;

-- ===========================================================================
-- Router input
-- ===========================================================================

procedure ReturnCredit(v : vc_t);
begin
  if rx_credits[v] = DEPTH then
    error "router returned more credits than DEPTH";
  endif;
  rx_credits[v] := rx_credits[v] + 1;
end;

ruleset v : vc_t do
  rule "router receives a flit"
    rx_flits[v].count > 0
  ==>
  var flit : flit_t;
  begin
    flit := rx_flits[v].flit[0];
    Pop(rx_flits[v]);

    -- head inside an open packet, or body or tail outside one
    if Head(flit) = in_open[v] then
      ReturnCredit(v);
    else
      if in_queue[v].count = DEPTH then
        error "flit received without a credit";
      endif;
      if flit.epoch != epoch then
        error "flit from before the reset accepted after it";
      endif;
      Push(in_queue[v], flit);
      in_open[v] := !flit.tail;
    endif;
  end;
end;

-- ===========================================================================
-- Router allocation and output
-- ===========================================================================

function Allocatable(output_vc : vc_t) : boolean;
begin
  return out_owner[output_vc] = VCS
       & (output_vc = 0 | out_credit[output_vc] = DEPTH);
end;

-- Escape packets take VC 0. Adaptive ones take VC 1 when it is
-- allocatable and otherwise fall back to VC 0.
function Request(v : vc_t) : owner_t;
begin
  if in_queue[v].count = 0 | !isundefined(in_route[v]) then
    return VCS;
  endif;
  if !Head(in_queue[v].flit[0]) then
    error "front flit without a route is not a head";
  endif;
  if v = 1 & Allocatable(1) then
    return 1;
  endif;
  if Allocatable(0) then
    return 0;
  endif;
  return VCS;
end;

function CanSend(v : vc_t) : boolean;
begin
  return in_queue[v].count > 0
       & !isundefined(in_route[v])
       & out_credit[in_route[v]] > 0;
end;

ruleset v : vc_t do
  rule "router allocates an output VC"
    Request(v) != VCS
  ==>
  var output_vc : vc_t;
  begin
    output_vc := Request(v);
    if out_owner[output_vc] != VCS then
      error "output VC granted to two packets";
    endif;
    out_owner[output_vc] := v;
    in_route[v] := output_vc;
  end;

  rule "router sends a flit"
    CanSend(v)
  ==>
  var flit : flit_t;
      output_vc : vc_t;
  begin
    flit := in_queue[v].flit[0];
    output_vc := in_route[v];
    if out_owner[output_vc] != v then
      error "flit sent on an output VC that its packet does not own";
    endif;
    if v = 0 & output_vc != 0 then
      error "escape packet left VC 0";
    endif;
    if tx_flits[output_vc].count = DEPTH then
      error "flit sent without a credit";
    endif;

    Pop(in_queue[v]);
    ReturnCredit(v);
    out_credit[output_vc] := out_credit[output_vc] - 1;
    Push(tx_flits[output_vc], flit);

    if flit.tail then
      out_owner[output_vc] := VCS;
      undefine in_route[v];
    endif;
  end;

  rule "router takes a credit"
    tx_credits[v] > 0
  ==>
  begin
    tx_credits[v] := tx_credits[v] - 1;
    if out_credit[v] = DEPTH then
      error "output credit counter above DEPTH";
    endif;
    out_credit[v] := out_credit[v] + 1;
  end;

  rule "router takes a credit from before the reset"
    tx_stale[v] > 0
  ==>
  begin
    error "credit from before the reset counted after it";
  end;
end;

-- ===========================================================================
-- Downstream partner
-- ===========================================================================

ruleset v : vc_t do
  rule "partner receives a flit"
    tx_flits[v].count > 0
  ==>
  var flit : flit_t;
  begin
    flit := tx_flits[v].flit[0];
    Pop(tx_flits[v]);

    if flit.epoch != epoch then
      error "flit from before the reset delivered after it";
    endif;
    if down_held[v] + down_stale[v] = DEPTH then
      error "downstream buffer overrun";
    endif;

    if Head(flit) then
      if !isundefined(down_open[v]) then
        error "packet interleaved into another on one VC";
      endif;
    else
      if isundefined(down_open[v]) then
        error "body flit with no open packet";
      endif;
      if down_open[v] != flit.packet then
        error "packet interleaved into another on one VC";
      endif;
      if down_seq[v] != flit.seq then
        error "flits of a packet out of order";
      endif;
    endif;

    down_held[v] := down_held[v] + 1;
    if flit.tail then
      undefine down_open[v];
      undefine down_seq[v];
      if flit.packet < PACKETS then
        if packet[flit.packet].delivered then
          error "packet delivered twice";
        endif;
        packet[flit.packet].delivered := true;
      endif;
    else
      down_open[v] := flit.packet;
      down_seq[v] := flit.seq + 1;
    endif;
  end;

  rule "partner returns a credit"
    down_held[v] > 0
  ==>
  begin
    down_held[v] := down_held[v] - 1;
    tx_credits[v] := tx_credits[v] + 1;
  end;

  rule "partner returns a credit from before the reset"
    down_stale[v] > 0
  ==>
  begin
    down_stale[v] := down_stale[v] - 1;
    tx_stale[v] := tx_stale[v] + 1;
  end;
end;

-- ===========================================================================
-- Reset and completion
-- ===========================================================================

function CanProgress() : boolean;
begin
  return exists v : vc_t do
           CanStart(v) | CanContinue(v) | CanStray(v)
         | rx_credits[v] > 0 | rx_flits[v].count > 0
         | Request(v) != VCS | CanSend(v)
         | tx_credits[v] > 0 | tx_stale[v] > 0 | tx_flits[v].count > 0
         | down_held[v] > 0 | down_stale[v] > 0
         endexists;
end;

function Quiet() : boolean;
begin
  return forall v : vc_t do
           !Sending(v)
         & rx_flits[v].count = 0 & rx_credits[v] = 0
         & in_queue[v].count = 0
         & tx_flits[v].count = 0 & tx_credits[v] = 0 & tx_stale[v] = 0
         & down_held[v] = 0 & down_stale[v] = 0
         endforall;
end;

function AllDelivered() : boolean;
begin
  return up_next = PACKETS
       & forall p : 0..PACKETS-1 do
           packet[p].delivered | packet[p].cut
         endforall;
end;

procedure ResetLinks(clear_partner : boolean);
begin
  for v : vc_t do
    up_credit[v] := DEPTH;
    Flush(rx_flits[v]);
    rx_credits[v] := 0;
    Flush(in_queue[v]);
    in_open[v] := false;
    undefine in_route[v];
    out_owner[v] := VCS;
    out_credit[v] := DEPTH;
    Flush(tx_flits[v]);
    tx_credits[v] := 0;
    tx_stale[v] := 0;
    if clear_partner then
      down_stale[v] := 0;
    else
      down_stale[v] := down_stale[v] + down_held[v];
    endif;
    down_held[v] := 0;
    undefine down_open[v];
    undefine down_seq[v];
  endfor;
end;

-- A partner may carry on with a packet that the reset cut, because the
-- interface only restarts its counters. Its later flits must be dropped.
-- Reset is offered only where another rule is enabled, so that a state in
-- which reset alone could fire is still reported as a deadlock.
ruleset keep : boolean do
  rule "reset of both sides"
    resets < RESETS & CanProgress()
  ==>
  begin
    ResetLinks(PARTNER_CLEARS_ON_RESET);
    epoch := !epoch;
    resets := resets + 1;

    for p : 0..PACKETS-1 do
      if p < up_next & !packet[p].delivered then
        packet[p].cut := true;
      endif;
    endfor;
    if !keep then
      undefine up_open;
    endif;
  end;
end;

rule "all packets delivered"
  Quiet() & AllDelivered()
==>
begin
end;

startstate "reset"
begin
  epoch := false;
  resets := 0;
  strays := 0;
  up_next := 0;
  undefine up_open;
  for p : 0..PACKETS-1 do
    packet[p].cut := false;
    packet[p].delivered := false;
  endfor;
  ResetLinks(true);
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "credits conserved on the input link"
  forall v : vc_t do
    up_credit[v] + rx_flits[v].count + in_queue[v].count + rx_credits[v]
      = DEPTH
  endforall;

invariant "credits conserved on the output link"
  forall v : vc_t do
    out_credit[v] + tx_flits[v].count + down_held[v] + tx_credits[v]
      = DEPTH
  endforall;

invariant "an owned output VC and its input VC name each other"
  forall v : vc_t do
    (out_owner[v] != VCS
       -> (!isundefined(in_route[out_owner[v]]) & in_route[out_owner[v]] = v))
  & (!isundefined(in_route[v]) -> out_owner[in_route[v]] = v)
  endforall;

invariant "output VC owned from head to tail"
  forall v : vc_t do
    (!isundefined(down_open[v])
       & !(exists slot : 0..DEPTH-1 do
             slot < tx_flits[v].count & tx_flits[v].flit[slot].tail
           endexists))
    -> out_owner[v] != VCS
  endforall;

invariant "escape packets stay on VC 0"
  isundefined(in_route[0]) | in_route[0] = 0;

invariant "a quiet link has delivered every packet"
  (Quiet() & up_next = PACKETS) -> AllDelivered();

liveness "every packet is delivered"
  Quiet() & AllDelivered();
