-- ---------------------------------------------------------------------------
-- pipeline.m
-- Allocation pipeline of the control strip, cycle by cycle
-- ---------------------------------------------------------------------------

const
  DEPTH           : 2;
  LIMIT_LOW       : 1;
  LIMIT_HIGH      : 3;
  DATA_PACKETS    : 3;
  ACCESSES        : 3;
  DATA_SCRIPTS    : 156;
  ARBITER_FIRST   : 216;
  SCRIPTS         : 220;

  -- scripts run by this copy of the model
  FIRST_SCRIPT    : 0;
  LAST_SCRIPT     : 155;

  SIDEBAND_BYPASS : false;

  -- With SIDEBAND_BYPASS true an access in the sideband register may be
  -- granted the sink in cycle 1 when its queue is empty.

  -- requesters in VC allocation: input 0 VC 0, input 0 VC 1, input 1 VC 1,
  -- then the configuration response
  RESPONSE        : 3;
  NONE            : 4;

  -- crossbar sources and switch allocation targets
  CONFIG          : 2;
  SINK            : 2;

type
  port_t      : 0..1;              -- port 1 stands for port 7
  vc_t        : 0..1;
  slot_t      : 0..DEPTH-1;
  entry_t     : 0..2*DEPTH-1;      -- VC x DEPTH + slot
  count_t     : 0..DEPTH;
  limit_t     : LIMIT_LOW..LIMIT_HIGH;
  held_t      : 0..LIMIT_HIGH;
  counter_t   : LIMIT_LOW-LIMIT_HIGH..LIMIT_HIGH;
  data_t      : 0..DATA_PACKETS-1;
  id_t        : 0..DATA_PACKETS+ACCESSES-1;
  accesses_t  : 0..ACCESSES;
  length_t    : 1..2;
  seq_t       : 0..1;
  head_t      : 0..2;
  requester_t : 0..3;
  owner_t     : 0..4;
  source_t    : 0..2;
  stage_t     : 0..5;

  kind_t : enum { ROUTE_WRITE, ENABLE_CLEAR, LIMIT_WRITE, ENABLE_SET,
                  IDLE_READ };

  flit_t : record
    id   : id_t;
    seq  : seq_t;
    tail : boolean;
  end;

  output_vc_t : record
    port : port_t;
    vc   : vc_t;
  end;

  arrival_t : record
    vc   : vc_t;
    flit : flit_t;
  end;

  send_t : record
    source : source_t;
    entry  : entry_t;
    vc     : vc_t;
    flit   : flit_t;
  end;

  packet_t : record
    input  : port_t;
    vc     : vc_t;
    port   : port_t;
    length : length_t;
  end;

  -- ENABLE_CLEAR clears the PORT_ENABLE bit of its port, ENABLE_SET sets
  -- every bit
  request_t : record
    kind  : kind_t;
    port  : port_t;
    value : limit_t;
  end;

  -- access stages: 0 none outstanding, 1 sink grant broadcast, 2 tile
  -- read, 3 access made, 4 response in VC allocation, 5 response owns
  -- its VC and waits for switch allocation
  access_t : record
    stage : stage_t;
    id    : id_t;
    vc    : vc_t;
    sink  : slot_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

-- State variables are kept shallow, because the size of the checker's
-- trace printer grows by a factor of two with each level of nesting.
var
  -- script
  packet            : array [data_t] of packet_t;
  access_limit      : accesses_t;
  plan              : array [0..ACCESSES-1] of request_t;
  watch             : boolean;

  -- partner choices open in the next cycle
  offers            : array [port_t] of 0..3;
  returnable        : 0..15;

  -- upstream partners
  up_credit         : array [port_t] of array [vc_t] of count_t;
  up_sent           : array [data_t] of 0..2;
  up_accesses       : accesses_t;

  -- strip, input side
  sideband          : array [port_t] of arrival_t;
  stored            : array [port_t] of array [entry_t] of flit_t;
  queue_count       : array [port_t] of array [vc_t] of count_t;
  queue_read        : array [port_t] of array [vc_t] of slot_t;
  queue_write       : array [port_t] of array [vc_t] of slot_t;
  open              : array [port_t] of array [vc_t] of boolean;
  route             : array [port_t] of array [vc_t] of output_vc_t;
  rx_credit         : array [port_t] of array [vc_t] of boolean;
  write_entry       : array [port_t] of entry_t;
  sa_input_pointer  : array [port_t] of vc_t;

  -- strip, route registers
  route_request     : array [head_t] of output_vc_t;
  response_vc       : 0..2;

  -- tile, input side
  stage             : array [port_t] of array [1..3] of flit_t;
  wr_ctrl           : array [port_t] of entry_t;
  rd_ctrl           : array [port_t] of entry_t;
  entry             : array [port_t] of array [entry_t] of flit_t;

  -- strip, output side
  owner             : array [port_t] of array [vc_t] of owner_t;
  credit            : array [port_t] of array [vc_t] of counter_t;
  credit_pulse      : array [port_t] of array [vc_t] of boolean;
  awaited           : array [vc_t] of held_t;
  va_pointer        : array [port_t] of array [vc_t] of requester_t;
  sa_output_pointer : array [port_t] of source_t;
  grant             : array [port_t] of send_t;
  tx_stage          : array [port_t] of send_t;
  tx_sb             : array [port_t] of send_t;

  -- tile, output side
  xbar_ctrl         : array [port_t] of source_t;
  tx_data           : array [port_t] of flit_t;

  -- configuration
  access            : access_t;
  cfg_word          : flit_t;
  cfg_rsp           : flit_t;
  queued            : accesses_t;
  applied           : accesses_t;
  routed            : accesses_t;
  enabled           : array [port_t] of boolean;
  limit             : array [port_t] of limit_t;
  loaded            : array [port_t] of limit_t;
  busy              : boolean;

  -- downstream partners
  held              : array [port_t] of array [vc_t] of held_t;
  held_packets      : array [vc_t] of held_t;
  down_open         : array [port_t] of array [vc_t] of flit_t;
  delivered         : array [data_t] of boolean;
  responses         : accesses_t;

  -- history for the checks
  was_vacant        : array [port_t] of array [vc_t] of boolean;
  released          : array [port_t] of array [vc_t] of owner_t;
  wanted            : array [head_t] of output_vc_t;
  due               : array [head_t] of boolean;
  disturbed         : boolean;

-- ===========================================================================
-- Common functions
-- ===========================================================================

function Entry(vc : vc_t; slot : slot_t) : entry_t;
begin
  return vc * DEPTH + slot;
end;

function IsAccess(flit : flit_t) : boolean;
begin
  return flit.id >= DATA_PACKETS;
end;

function Requester(input : port_t; vc : vc_t) : requester_t;
begin
  return (input = 0 ? vc : 2);
end;

function RequesterInput(requester : requester_t) : port_t;
begin
  return (requester = 2 ? 1 : 0);
end;

function RequesterVc(requester : requester_t) : vc_t;
begin
  return (requester = 0 ? 0 : 1);
end;

-- Output 0 has no response requester and no configuration source.
function Requesters(port : port_t) : 3..4;
begin
  return (port = 0 ? 3 : 4);
end;

function Sources(port : port_t) : 2..3;
begin
  return (port = 0 ? 2 : 3);
end;

-- Input 0 is a dimension port, so output 0 stays open to it while its own
-- PORT_ENABLE bit is clear.
function IsOpen(input : port_t; port : port_t) : boolean;
begin
  return enabled[port] | (port = 0 & input = 0);
end;

function Allocatable(port : port_t; vc : vc_t) : boolean;
begin
  return owner[port][vc] = NONE
         & (vc = 0 | credit[port][vc] = loaded[port]);
end;

-- Output 1 stands for output 7, so a packet to this node takes the
-- allocatable VC with the most credits, the lower VC on a tie.
function LocalVc() : 0..2;
var best : 0..2;
begin
  best := 2;
  for vc : vc_t do
    if Allocatable(1, vc) then
      if best = 2 then
        best := vc;
      elsif credit[1][vc] > credit[1][best] then
        best := vc;
      endif;
    endif;
  endfor;
  return best;
end;

-- An access driven on rx7 in cycle n freezes VC allocation from n+2, the
-- first cycle in which it is in its queue.
function Frozen() : boolean;
begin
  return queue_count[1][0] > 0
       | access.stage != 0
       | routed != applied;
end;

function Front(input : port_t; vc : vc_t) : flit_t;
begin
  return stored[input][Entry(vc, queue_read[input][vc])];
end;

function Second(input : port_t; vc : vc_t) : flit_t;
begin
  return stored[input][Entry(vc, (queue_read[input][vc] + 1) % DEPTH)];
end;

function Arriving(input : port_t; vc : vc_t) : boolean;
begin
  return !isundefined(sideband[input].vc) & sideband[input].vc = vc;
end;

-- Flit at a place in an input VC, with the sideband register taken as
-- the end of its queue
procedure Queued(input : port_t; vc : vc_t; place : 0..1; var flit : flit_t);
begin
  undefine flit;
  if queue_count[input][vc] > place then
    flit := (place = 0 ? Front(input, vc) : Second(input, vc));
  elsif queue_count[input][vc] = place & Arriving(input, vc) then
    flit := sideband[input].flit;
  endif;
end;

-- An input VC routes its front head while it owns no output VC, and the
-- head behind its tail while the tail is at the front.
procedure NextHead(input : port_t; vc : vc_t; var head : flit_t);
var front : flit_t;
begin
  undefine head;
  if isundefined(route[input][vc].port) then
    Queued(input, vc, 0, head);
  elsif queue_count[input][vc] > 0 then
    front := Front(input, vc);
    if front.tail then
      Queued(input, vc, 1, head);
    endif;
  endif;
end;

procedure Pop(input : port_t; vc : vc_t);
var slot : slot_t;
begin
  slot := queue_read[input][vc];
  undefine stored[input][Entry(vc, slot)];
  queue_read[input][vc] := (slot + 1) % DEPTH;
  queue_count[input][vc] := queue_count[input][vc] - 1;
  rx_credit[input][vc] := true;
end;

function AccessRequest(id : id_t) : request_t;
begin
  return plan[id - DATA_PACKETS];
end;

-- ===========================================================================
-- Outstanding flits and port idle
-- ===========================================================================

function OnVc(send : send_t; vc : vc_t) : 0..1;
begin
  return (!isundefined(send.vc) & send.vc = vc ? 1 : 0);
end;

function Outstanding(port : port_t; vc : vc_t) : held_t;
begin
  return OnVc(grant[port], vc) + OnVc(tx_stage[port], vc)
         + OnVc(tx_sb[port], vc) + held[port][vc];
end;

function PacketOnVc(send : send_t; vc : vc_t) : boolean;
begin
  return OnVc(send, vc) = 1 & !IsAccess(send.flit);
end;

function InputIdle(input : port_t) : boolean;
begin
  return isundefined(sideband[input].vc)
         & forall vc : vc_t do
             queue_count[input][vc] = 0 & !open[input][vc]
           endforall;
end;

-- Credits of output 7 still due up to its last packet flit, less the
-- credit captured in this cycle
function Awaited(vc : vc_t) : held_t;
begin
  return (awaited[vc] != 0 & credit_pulse[1][vc]
          ? awaited[vc] - 1 : awaited[vc]);
end;

-- What the strip reads: the owners and counters at output 0, and at
-- output 7 the credits still due up to its last packet flit.
function StripIdle(port : port_t) : boolean;
begin
  if port = 0 then
    return InputIdle(0)
           & forall vc : vc_t do
               owner[0][vc] = NONE & credit[0][vc] = loaded[0]
               & !credit_pulse[0][vc]
             endforall;
  else
    return InputIdle(1)
           & forall vc : vc_t do
               owner[1][vc] = NONE & Awaited(vc) = 0
             endforall;
  endif;
end;

-- What the interface states, from the flits themselves. A credit of
-- output 0 counts as back from the second cycle after it is driven, as in
-- VC allocation, and one of output 7 from the next cycle.
function Quiet(port : port_t) : boolean;
begin
  if port = 0 then
    return InputIdle(0)
           & forall vc : vc_t do
               owner[0][vc] = NONE & Outstanding(0, vc) = 0
               & !credit_pulse[0][vc]
             endforall;
  else
    return InputIdle(1)
           & forall vc : vc_t do
               (owner[1][vc] = NONE | owner[1][vc] = RESPONSE)
               & !PacketOnVc(grant[1], vc) & !PacketOnVc(tx_stage[1], vc)
               & !PacketOnVc(tx_sb[1], vc) & held_packets[vc] = 0
             endforall;
  endif;
end;

-- ===========================================================================
-- Output VC choice for the checks
-- ===========================================================================

-- The output VC that section 4.2 of the interface gives a head, from the
-- owners and counters at the start of the cycle
procedure Choice(input : port_t; vc : vc_t; port : port_t;
                 var choice : output_vc_t);
var local : 0..2;
begin
  undefine choice;
  if port = 1 then
    if enabled[1] then
      local := LocalVc();
      choice.port := 1;
      choice.vc := (local = 2 ? 0 : local);
    endif;
  elsif IsOpen(input, 0) then
    choice.port := 0;
    choice.vc := (vc = 1 & Allocatable(0, 1) ? 1 : 0);
  endif;
end;

-- Place of a requester in the round-robin order of an output VC
function Turn(port : port_t; vc : vc_t; requester : requester_t) : 0..3;
begin
  return (requester + Requesters(port) - va_pointer[port][vc])
         % Requesters(port);
end;

-- ===========================================================================
-- Partners
-- ===========================================================================

function NextPacket(input : port_t; vc : vc_t) : 0..DATA_PACKETS;
begin
  for p : data_t do
    if packet[p].input = input & packet[p].vc = vc
       & up_sent[p] < packet[p].length then
      return p;
    endif;
  endfor;
  return DATA_PACKETS;
end;

-- Offers and credit returns open in the next cycle, kept as masks so that
-- the cycle rule's guard stays cheap.
procedure Refresh();
begin
  returnable := 0;
  for port : port_t do
    offers[port] := 0;
    for vc : vc_t do
      if up_credit[port][vc] > 0
         & (port = 1 & vc = 0 ? up_accesses < access_limit
                              : NextPacket(port, vc) < DATA_PACKETS) then
        offers[port] := offers[port] + (1 << vc);
      endif;
      if held[port][vc] > 0 then
        returnable := returnable + (1 << (2 * port + vc));
      endif;
    endfor;
  endfor;
end;

procedure Capture(port : port_t; vc : vc_t; flit : flit_t);
var last : flit_t;
begin
  if held[port][vc] = LIMIT_HIGH then
    error "downstream buffer overrun";
  endif;
  held[port][vc] := held[port][vc] + 1;
  if watch & port = 1 & !IsAccess(flit) then
    held_packets[vc] := held[port][vc];
  endif;

  last := down_open[port][vc];
  if flit.seq = 0 then
    if !isundefined(last.id) then
      error "packet interleaved into another on one VC";
    endif;
  else
    if isundefined(last.id) then
      error "body flit with no open packet";
    endif;
    if last.id != flit.id then
      error "packet interleaved into another on one VC";
    endif;
    if last.seq + 1 != flit.seq then
      error "flits of a packet out of order";
    endif;
  endif;

  if flit.tail then
    undefine down_open[port][vc];
  else
    down_open[port][vc] := flit;
  endif;

  if IsAccess(flit) then
    if port != 1 then
      error "configuration response left by a dimension output";
    endif;
    if flit.id - DATA_PACKETS != responses then
      error "configuration responses out of order";
    endif;
    responses := responses + 1;
  else
    if packet[flit.id].port != port then
      error "packet left by the wrong output";
    endif;
    if packet[flit.id].vc = 0 & port = 0 & vc != 0 then
      error "escape packet left VC 0";
    endif;
    if flit.tail then
      if delivered[flit.id] then
        error "packet delivered twice";
      endif;
      delivered[flit.id] := true;
    endif;
  endif;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

-- Every grant is decided from the state at the start of the cycle. The
-- registers are then updated from the tx pins backwards, so that each one
-- is read before it is loaded.
ruleset offer0 : 0..2; offer1 : 0..2; returns : 0..15 do
  rule "cycle"
    (offer0 & ~offers[0]) = 0
    & (offer1 & ~offers[1]) = 0
    & (returns & ~returnable) = 0
  ==>
  var frozen     : boolean;
      local      : 0..2;
      free       : array [port_t] of array [vc_t] of boolean;
      out        : array [port_t] of array [vc_t] of held_t;
      vacant     : array [port_t] of array [vc_t] of boolean;
      next       : array [port_t] of array [vc_t] of 0..DATA_PACKETS;
      routing    : array [head_t] of output_vc_t;
      want       : array [head_t] of output_vc_t;
      expect     : array [head_t] of boolean;
      overdue    : array [head_t] of boolean;
      reload     : array [port_t] of boolean;
      reading    : boolean;
      idle       : array [port_t] of boolean;
      quiet      : array [port_t] of boolean;
      value      : boolean;
      request    : array [requester_t] of output_vc_t;
      va_winner  : array [port_t] of array [vc_t] of owner_t;
      candidate  : array [port_t] of array [vc_t] of boolean;
      pick       : array [port_t] of vc_t;
      target     : array [port_t] of 0..2;
      sa_winner  : array [port_t] of 0..3;
      sink       : boolean;
      was_stage  : stage_t;
      made       : request_t;
      read       : array [port_t] of flit_t;
      taken      : array [port_t] of array [vc_t] of 0..1;
      unmoved    : -8..8;
      arrival    : arrival_t;
      front      : flit_t;
      head       : flit_t;
      hold       : output_vc_t;
      path       : output_vc_t;
      choice     : output_vc_t;
      offer      : 0..2;
      winner     : owner_t;
      source     : source_t;
      input      : port_t;
      vc         : vc_t;
      slot       : slot_t;
      index      : entry_t;
  begin
    -- state at the start of the cycle
    frozen := Frozen();
    local := LocalVc();
    was_stage := access.stage;
    for o : port_t do
      for v : vc_t do
        free[o][v] := Allocatable(o, v);
        out[o][v] := Outstanding(o, v);
        vacant[o][v] := owner[o][v] = NONE
                        & (v = 0 | (out[o][v] = 0 & !credit_pulse[o][v]));
        next[o][v] := NextPacket(o, v);
      endfor;
    endfor;
    for r : head_t do
      overdue[r] := due[r];
    endfor;
    undefine made;
    reading := false;
    for o : port_t do
      reload[o] := false;
    endfor;
    if was_stage = 3 then
      made := AccessRequest(cfg_word.id);
      reading := made.kind = IDLE_READ;
      for o : port_t do
        reload[o] := made.kind = ENABLE_SET & !enabled[o];
      endfor;
    endif;
    for o : port_t do
      idle[o] := true;
      quiet[o] := true;
      if watch & (o = 0 | reading) then
        idle[o] := StripIdle(o);
        quiet[o] := Quiet(o);
      endif;
    endfor;

    -- routes for VC allocation in the next cycle
    for r : head_t do
      input := RequesterInput(r);
      vc := RequesterVc(r);
      NextHead(input, vc, head);
      undefine routing[r];
      undefine want[r];
      if !isundefined(head.id) then
        if head.seq != 0 then
          error "front flit without a route is not a head";
        endif;

        -- The escape VC, and VC 0 of output 7 when no VC there is
        -- allocatable, are asked for even while owned. VC allocation grants
        -- them only once released, so every head sees a release at once.
        if packet[head.id].port = 1 then
          if enabled[1] then
            routing[r].port := 1;
            routing[r].vc := (local = 2 ? 0 : local);
          endif;
        elsif IsOpen(input, 0) then
          routing[r].port := 0;
          routing[r].vc := (vc = 1 & free[0][1] ? 1 : 0);
        endif;
        Choice(input, vc, packet[head.id].port, want[r]);
      endif;

      -- A head behind a tail that leaves VC 0 and asks for that VC must be
      -- granted it in the next cycle when no other requester asks for it.
      expect[r] := false;
      hold := route[input][vc];
      if !isundefined(hold.port) & hold.vc = 0 & queue_count[input][vc] > 0 then
        front := Front(input, vc);
        Queued(input, vc, 1, head);
        if front.tail & !isundefined(head.id) then
          Choice(input, vc, packet[head.id].port, choice);
          expect[r] := !isundefined(choice.port)
                       & choice.port = hold.port & choice.vc = 0;
        endif;
      endif;
    endfor;

    -- VC allocation requests, routed in the cycle before
    undefine request;
    if !frozen then
      for r : head_t do
        if isundefined(route[RequesterInput(r)][RequesterVc(r)].port)
           & !isundefined(route_request[r].port) then
          request[r] := route_request[r];
        endif;
      endfor;
    endif;
    if access.stage = 4 & response_vc != 2 then
      request[RESPONSE].port := 1;
      request[RESPONSE].vc := response_vc;
    endif;

    -- VC allocation grants, each only to a VC allocatable in this cycle
    for o : port_t do
      for v : vc_t do
        va_winner[o][v] := NONE;
        for step : 0..3 do
          winner := (va_pointer[o][v] + step) % Requesters(o);
          if va_winner[o][v] = NONE & step < Requesters(o)
             & !isundefined(request[winner].port)
             & request[winner].port = o & request[winner].vc = v then
            va_winner[o][v] := winner;
          endif;
        endfor;
        if !free[o][v] then
          va_winner[o][v] := NONE;
        endif;

        winner := va_winner[o][v];
        if winner != NONE then
          if !vacant[o][v] then
            error "output VC granted while not allocatable";
          endif;
          if !was_vacant[o][v] & !(v = 0 & released[o][v] != NONE) then
            error "output VC granted that was not allocatable in the cycle before";
          endif;
          if winner != RESPONSE then
            if frozen then
              error "head granted an output VC while an access is pending";
            endif;
            if routed != queued then
              error "head granted with a route older than an access";
            endif;
            if !enabled[o] & (o = 1 | RequesterInput(winner) = 1) then
              error "head granted an output that is not open to it";
            endif;
          endif;
        endif;
      endfor;
    endfor;

    if !frozen then
      -- head behind a tail
      for r : head_t do
        for o : port_t do
          if overdue[r] & released[o][0] = r & va_winner[o][0] != r
             & !exists x : requester_t do
                  x != r & !isundefined(request[x].port)
                  & request[x].port = o & request[x].vc = 0
                endexists then
            error "head behind a tail not granted the VC 0 that the tail left";
          endif;
        endfor;
      endfor;

      -- A head that waited for an output VC in the cycle before is passed
      -- over only by a requester ahead of it in round-robin order, so it
      -- waits for fewer than Requesters(o) grants of that VC.
      for r : head_t do
        path := wanted[r];
        if !isundefined(path.port)
           & isundefined(route[RequesterInput(r)][RequesterVc(r)].port)
           & free[path.port][path.vc] then
          winner := va_winner[path.port][path.vc];
          if winner = NONE then
            error "waiting head not granted an allocatable output VC";
          elsif Turn(path.port, path.vc, winner) > Turn(path.port, path.vc, r) then
            error "waiting head passed over in round-robin order";
          endif;
        endif;
      endfor;
    endif;

    -- switch allocation, input stage
    for i : port_t do
      undefine pick[i];
      undefine target[i];
      for v : vc_t do
        candidate[i][v] := false;
        if queue_count[i][v] > 0 then
          if IsAccess(Front(i, v)) then
            candidate[i][v] := access.stage = 0;
          elsif !isundefined(route[i][v].port) then
            path := route[i][v];
            candidate[i][v] := credit[path.port][path.vc]
                               + (credit_pulse[path.port][path.vc] ? 1 : 0)
                               > 0;
          endif;
        elsif SIDEBAND_BYPASS & i = 1 & v = 0
              & !isundefined(sideband[1].vc) & sideband[1].vc = 0 then
          candidate[i][v] := access.stage = 0;
        endif;
      endfor;
      for step : 0..1 do
        vc := (sa_input_pointer[i] + step) % 2;
        if isundefined(pick[i]) & candidate[i][vc] then
          pick[i] := vc;
          target[i] := (i = 1 & vc = 0 ? SINK : route[i][vc].port);
        endif;
      endfor;
    endfor;
    sink := !isundefined(pick[1]) & target[1] = SINK;

    -- switch allocation, output stage
    for o : port_t do
      sa_winner[o] := 3;
      for step : 0..2 do
        source := (sa_output_pointer[o] + step) % Sources(o);
        if sa_winner[o] = 3 & step < Sources(o) then
          if source = CONFIG then
            if access.stage = 5
               & credit[1][access.vc]
                 + (credit_pulse[1][access.vc] ? 1 : 0) > 0 then
              sa_winner[o] := CONFIG;
            endif;
          elsif !isundefined(pick[source]) & target[source] = o then
            sa_winner[o] := source;
          endif;
        endif;
      endfor;
    endfor;

    -- downstream partners capture the tx pins
    for o : port_t do
      if !isundefined(tx_sb[o].source) then
        if isundefined(tx_data[o].id) | tx_data[o] != tx_sb[o].flit then
          error "flit on the pins differs from its sideband";
        endif;
        Capture(o, tx_sb[o].vc, tx_sb[o].flit);
      endif;
    endfor;

    -- tile read and crossbar
    undefine read;
    for i : port_t do
      if !isundefined(rd_ctrl[i]) then
        index := rd_ctrl[i];
        if isundefined(entry[i][index].id) then
          error "entry read before it was written";
        endif;
        read[i] := entry[i][index];
        undefine entry[i][index];
        undefine rd_ctrl[i];
      endif;
    endfor;
    for o : port_t do
      undefine tx_data[o];
      if !isundefined(xbar_ctrl[o]) then
        source := xbar_ctrl[o];
        if source = CONFIG then
          if isundefined(cfg_rsp.id) then
            error "response word read before it was written";
          endif;
          tx_data[o] := cfg_rsp;
          undefine cfg_rsp;
        else
          if isundefined(read[source].id) then
            error "crossbar selects an input that is not read";
          endif;
          tx_data[o] := read[source];
        endif;
        undefine xbar_ctrl[o];
      endif;
    endfor;

    -- grant broadcast and output sideband
    for o : port_t do
      tx_sb[o] := tx_stage[o];
      tx_stage[o] := grant[o];
      if !isundefined(grant[o].source) then
        source := grant[o].source;
        xbar_ctrl[o] := source;
        if source != CONFIG then
          if !isundefined(rd_ctrl[source]) then
            error "input read twice in one cycle";
          endif;
          rd_ctrl[source] := grant[o].entry;
        endif;
      endif;
      undefine grant[o];
    endfor;
    if was_stage = 1 then
      if !isundefined(rd_ctrl[1]) then
        error "input read twice in one cycle";
      endif;
      rd_ctrl[1] := Entry(0, access.sink);
      undefine access.sink;
    endif;

    -- tile entry write and input stages
    for i : port_t do
      if !isundefined(wr_ctrl[i]) then
        index := wr_ctrl[i];
        if isundefined(stage[i][3].id) then
          error "entry write with no flit in stage 3";
        endif;
        if !isundefined(entry[i][index].id) then
          error "entry overwritten before it was read";
        endif;
        entry[i][index] := stage[i][3];
      endif;
      stage[i][3] := stage[i][2];
      stage[i][2] := stage[i][1];
      undefine stage[i][1];
      if isundefined(write_entry[i]) then
        undefine wr_ctrl[i];
      else
        wr_ctrl[i] := write_entry[i];
      endif;
    endfor;

    -- write entry chosen from the sideband register
    for i : port_t do
      undefine write_entry[i];
      if !isundefined(sideband[i].vc) then
        vc := sideband[i].vc;
        if queue_count[i][vc] = DEPTH then
          error "flit received without a credit";
        endif;
        slot := queue_write[i][vc];
        stored[i][Entry(vc, slot)] := sideband[i].flit;
        queue_write[i][vc] := (slot + 1) % DEPTH;
        queue_count[i][vc] := queue_count[i][vc] + 1;
        open[i][vc] := !sideband[i].flit.tail;
        write_entry[i] := Entry(vc, slot);
        if IsAccess(sideband[i].flit) then
          queued := queued + 1;
        endif;
      endif;
    endfor;

    -- upstream partners
    for i : port_t do
      for v : vc_t do
        if rx_credit[i][v] then
          if up_credit[i][v] = DEPTH then
            error "partner credit counter above DEPTH";
          endif;
          up_credit[i][v] := up_credit[i][v] + 1;
        endif;
        rx_credit[i][v] := false;
      endfor;

      undefine sideband[i];
      offer := (i = 0 ? offer0 : offer1);
      if offer != 0 then
        vc := offer - 1;
        if i = 1 & vc = 0 then
          arrival.flit.id := DATA_PACKETS + up_accesses;
          arrival.flit.seq := 0;
          arrival.flit.tail := true;
          up_accesses := up_accesses + 1;
        else
          arrival.flit.id := next[i][vc];
          arrival.flit.seq := up_sent[arrival.flit.id];
          arrival.flit.tail := arrival.flit.seq + 1
                             = packet[arrival.flit.id].length;
          up_sent[arrival.flit.id] := arrival.flit.seq + 1;
        endif;
        arrival.vc := vc;
        up_credit[i][vc] := up_credit[i][vc] - 1;
        sideband[i] := arrival;
        stage[i][1] := arrival.flit;
      endif;
    endfor;

    -- VC allocation update
    for o : port_t do
      for v : vc_t do
        winner := va_winner[o][v];
        if winner != NONE then
          owner[o][v] := winner;
          va_pointer[o][v] := (winner + 1) % Requesters(o);
          if winner = RESPONSE then
            access.stage := 5;
            access.vc := v;
          else
            route[RequesterInput(winner)][RequesterVc(winner)].port := o;
            route[RequesterInput(winner)][RequesterVc(winner)].vc := v;
          endif;
        endif;
      endfor;
    endfor;

    -- configuration sink grant
    if sink then
      if was_stage != 0 then
        error "second access granted the sink while one is outstanding";
      endif;
      front := Front(1, 0);
      if applied != front.id - DATA_PACKETS then
        error "access judged before the previous access took effect";
      endif;
      access.stage := 1;
      access.id := front.id;
      access.sink := queue_read[1][0];
      sa_input_pointer[1] := 1;
      Pop(1, 0);
    endif;

    -- switch allocation update
    for r : head_t do
      due[r] := false;
    endfor;
    for o : port_t do
      for v : vc_t do
        taken[o][v] := 0;
        released[o][v] := NONE;
      endfor;
      if sa_winner[o] = CONFIG then
        vc := access.vc;
        grant[o].source := CONFIG;
        grant[o].vc := vc;
        grant[o].flit.id := access.id;
        grant[o].flit.seq := 0;
        grant[o].flit.tail := true;
        owner[o][vc] := NONE;
        released[o][vc] := RESPONSE;
        undefine access;
        access.stage := 0;
        taken[o][vc] := 1;
      elsif sa_winner[o] != 3 then
        input := sa_winner[o];
        vc := pick[input];
        path := route[input][vc];
        if owner[o][path.vc] != Requester(input, vc) then
          error "flit sent on an output VC that its packet does not own";
        endif;
        front := Front(input, vc);
        grant[o].source := input;
        grant[o].entry := Entry(vc, queue_read[input][vc]);
        grant[o].vc := path.vc;
        grant[o].flit := front;
        taken[o][path.vc] := 1;
        sa_input_pointer[input] := (vc + 1) % 2;
        Pop(input, vc);
        if front.tail then
          owner[o][path.vc] := NONE;
          released[o][path.vc] := Requester(input, vc);
          due[Requester(input, vc)] := expect[Requester(input, vc)];
          undefine route[input][vc];
        endif;
      endif;
      if sa_winner[o] != 3 then
        sa_output_pointer[o] := (sa_winner[o] + 1) % Sources(o);
      endif;
    endfor;

    -- output credits and reload
    for o : port_t do
      for v : vc_t do
        if taken[o][v] = 1 & out[o][v] >= loaded[o] then
          error "flit sent without a credit";
        endif;
        unmoved := credit[o][v] + (credit_pulse[o][v] ? 1 : 0);
        if unmoved > loaded[o] then
          error "output credit counter above its limit";
        endif;

        -- output 7 counts the credits due up to its last packet flit
        if watch & o = 1 then
          if taken[1][v] = 1 & sa_winner[1] != CONFIG then
            awaited[v] := loaded[1] - unmoved + 1;
          else
            awaited[v] := Awaited(v);
          endif;
        endif;

        credit[o][v] := unmoved - taken[o][v]
                        + (reload[o] ? limit[o] - loaded[o] : 0);
        credit_pulse[o][v] := (returns & (1 << (2 * o + v))) != 0;
        if credit_pulse[o][v] then
          held[o][v] := held[o][v] - 1;
          if watch & o = 1 & held_packets[v] > 0 then
            held_packets[v] := held_packets[v] - 1;
          endif;
        endif;
      endfor;
      if reload[o] then
        loaded[o] := limit[o];
      endif;
    endfor;

    -- configuration access
    routed := applied;
    switch was_stage
    case 1:
      access.stage := 2;
    case 2:
      if isundefined(read[1].id) | read[1].id != access.id then
        error "configuration word is not the access";
      endif;
      cfg_word := read[1];
      access.stage := 3;
    case 3:
      if !isundefined(cfg_rsp.id) then
        error "response word overwritten before it was read";
      endif;
      cfg_rsp := cfg_word;
      undefine cfg_word;
      applied := applied + 1;
      access.stage := 4;

      switch made.kind
      case ENABLE_CLEAR:
        enabled[made.port] := false;
      case LIMIT_WRITE:
        if !enabled[made.port] then
          limit[made.port] := made.value;
        endif;
      case ENABLE_SET:
        for o : port_t do
          enabled[o] := true;
        endfor;
      case IDLE_READ:
        value := idle[0] & !busy;
        if value & (!quiet[0] | disturbed) then
          error "PORT_IDLE[0] reads 1 after a busy cycle";
        endif;
        if !value & quiet[0] & !disturbed then
          error "PORT_IDLE[0] reads 0 after idle cycles only";
        endif;
        if idle[1] & !quiet[1] then
          error "PORT_IDLE[7] reads 1 with a packet credit out";
        endif;
        if !idle[1] & quiet[1] then
          error "PORT_IDLE[7] reads 0 for an idle port";
        endif;
      endswitch;
    endswitch;

    -- port 0 since the previous read of PORT_IDLE
    if watch then
      if reading then
        busy := false;
        disturbed := false;
      else
        busy := busy | !idle[0];
        disturbed := disturbed | !quiet[0];
      endif;
    endif;

    -- registers seen by VC allocation in the next cycle
    for r : head_t do
      route_request[r] := routing[r];
      wanted[r] := want[r];
    endfor;
    response_vc := (access.stage = 4 ? local : 2);
    for o : port_t do
      for v : vc_t do
        was_vacant[o][v] := vacant[o][v];
      endfor;
    endfor;

    Refresh();
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

procedure Choose(p : data_t; choice : 0..11);
var lane : 0..2;
begin
  lane := choice / 4;
  packet[p].input := lane / 2;
  packet[p].vc := (lane = 0 ? 0 : 1);
  packet[p].port := (choice / 2) % 2;
  packet[p].length := choice % 2 + 1;
end;

function Lane(p : data_t) : 0..2;
begin
  return packet[p].input + packet[p].vc;
end;

procedure Plan(number : 0..ACCESSES-1; kind : kind_t; port : port_t;
               value : limit_t);
begin
  plan[number].kind := kind;
  plan[number].port := port;
  plan[number].value := value;
end;

-- A data script holds two data packets and one access, or one data packet
-- and two accesses, all of them writes of NODE_ID or DIM_MAP. Each data
-- packet is one of twelve (input VC, destination output, length). Two
-- packets are sorted by input VC, so scripts that differ only in numbering
-- start alike. Two data packets with two accesses exceed the run time and
-- are left out.
--
-- A register script holds one data packet and three accesses to port 0 or
-- port 7 (p below), with a limit L of LIMIT_LOW or LIMIT_HIGH.
--
--   Scripts    Accesses                                 Data packet
--   156..179   clear PORT_ENABLE[p], CREDIT_LIMIT[p] =   to output p
--              L, set PORT_ENABLE
--   180..203   clear PORT_ENABLE[p], CREDIT_LIMIT[p] =   one that can leave
--              L, read PORT_IDLE                         with p disabled
--   204..215   CREDIT_LIMIT[p] = LIMIT_LOW, refused,     any, to output p
--              then two reads of PORT_IDLE
--
-- An arbiter script holds three data packets to output 7 and one access.
-- The first two wait on input 0 VC 0, the first of two flits, so that the
-- head behind its tail and the third packet can both wait for the VC 0 it
-- leaves after the first grant has moved that VC's pointer.
--
--   Scripts    Second packet   Third packet
--   216, 217   1 or 2 flits    input 0 VC 1, 1 flit
--   218, 219   1 or 2 flits    input 1 VC 1, 1 flit
ruleset script : FIRST_SCRIPT..LAST_SCRIPT do
  startstate "reset"
  var swap    : packet_t;
      packets : 1..DATA_PACKETS;
      number  : 0..SCRIPTS-DATA_SCRIPTS-1;
      choice  : 0..5;
      port    : port_t;
      value   : limit_t;
  begin
    for a : 0..ACCESSES-1 do
      Plan(a, ROUTE_WRITE, 0, DEPTH);
    endfor;
    Choose(2, 0);
    packets := 2;
    if script < 144 then
      Choose(0, script % 12);
      Choose(1, script / 12);
      if Lane(1) < Lane(0) then
        swap := packet[0];
        packet[0] := packet[1];
        packet[1] := swap;
      endif;
      access_limit := 1;
    elsif script < DATA_SCRIPTS then
      Choose(0, script - 144);
      Choose(1, 0);
      packets := 1;
      access_limit := 2;
    elsif script >= ARBITER_FIRST then
      number := script - ARBITER_FIRST;
      Choose(0, 3);
      Choose(1, 2 + number % 2);
      Choose(2, 6 + number / 2 * 4);
      packets := 3;
      access_limit := 1;
    else
      number := script - DATA_SCRIPTS;
      Choose(1, 0);
      packets := 1;
      access_limit := 3;
      if number < 48 then
        choice := number % 6;
        port := (number / 6) % 2;
        value := ((number / 12) % 2 = 0 ? LIMIT_LOW : LIMIT_HIGH);
        Plan(0, ENABLE_CLEAR, port, DEPTH);
        Plan(1, LIMIT_WRITE, port, value);
        if number < 24 then
          Choose(0, choice / 2 * 4 + port * 2 + choice % 2);
          Plan(2, ENABLE_SET, port, DEPTH);
        else
          Choose(0, (port = 0 ? choice : choice / 2 * 4 + choice % 2));
          Plan(2, IDLE_READ, port, DEPTH);
        endif;
      else
        Choose(0, number - 48);
        port := packet[0].port;
        Plan(0, LIMIT_WRITE, port, LIMIT_LOW);
        Plan(1, IDLE_READ, port, DEPTH);
        Plan(2, IDLE_READ, port, DEPTH);
      endif;
    endif;
    watch := exists a : 0..ACCESSES-1 do
               a < access_limit & plan[a].kind = IDLE_READ
             endexists;

    undefine sideband;
    undefine stored;
    undefine route;
    undefine write_entry;
    undefine route_request;
    undefine wanted;
    undefine stage;
    undefine wr_ctrl;
    undefine rd_ctrl;
    undefine entry;
    undefine grant;
    undefine tx_stage;
    undefine tx_sb;
    undefine xbar_ctrl;
    undefine tx_data;
    undefine access;
    undefine cfg_word;
    undefine cfg_rsp;
    undefine down_open;
    for i : port_t do
      for v : vc_t do
        up_credit[i][v] := DEPTH;
        queue_count[i][v] := 0;
        queue_read[i][v] := 0;
        queue_write[i][v] := 0;
        open[i][v] := false;
        rx_credit[i][v] := false;
        owner[i][v] := NONE;
        credit[i][v] := DEPTH;
        credit_pulse[i][v] := false;
        va_pointer[i][v] := 0;
        held[i][v] := 0;
        was_vacant[i][v] := true;
        released[i][v] := NONE;
      endfor;
      sa_input_pointer[i] := 0;
      sa_output_pointer[i] := 0;
      enabled[i] := true;
      limit[i] := DEPTH;
      loaded[i] := DEPTH;
    endfor;
    for v : vc_t do
      awaited[v] := 0;
      held_packets[v] := 0;
    endfor;
    for r : head_t do
      due[r] := false;
    endfor;

    -- packets the script leaves out count as delivered
    for p : data_t do
      up_sent[p] := 0;
      delivered[p] := false;
      if p >= packets then
        up_sent[p] := packet[p].length;
        delivered[p] := true;
      endif;
    endfor;

    response_vc := 2;
    up_accesses := 0;
    access.stage := 0;
    queued := 0;
    applied := 0;
    routed := 0;
    responses := 0;
    busy := false;
    disturbed := false;
    Refresh();
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "credits conserved at every input VC"
  forall i : port_t do
    forall v : vc_t do
      up_credit[i][v] + queue_count[i][v]
      + (!isundefined(sideband[i].vc) & sideband[i].vc = v ? 1 : 0)
      + (rx_credit[i][v] ? 1 : 0)
      = DEPTH
    endforall
  endforall;

invariant "credits conserved at every output VC"
  forall o : port_t do
    forall v : vc_t do
      credit[o][v] + (credit_pulse[o][v] ? 1 : 0) + Outstanding(o, v)
      = loaded[o]
    endforall
  endforall;

invariant "an enabled output keeps the limit its counters were loaded from"
  forall o : port_t do
    enabled[o] -> limit[o] = loaded[o]
  endforall;

invariant "an owned output VC names its owner"
  forall o : port_t do
    forall v : vc_t do
      (owner[o][v] = RESPONSE
         -> (o = 1 & access.stage = 5 & access.vc = v))
    & (owner[o][v] < RESPONSE
         -> (!isundefined(route[RequesterInput(owner[o][v])]
                               [RequesterVc(owner[o][v])].port)
             & route[RequesterInput(owner[o][v])]
                    [RequesterVc(owner[o][v])].port = o
             & route[RequesterInput(owner[o][v])]
                    [RequesterVc(owner[o][v])].vc = v))
    endforall
  endforall;

invariant "a routed input VC owns its output VC"
  forall i : port_t do
    forall v : vc_t do
      isundefined(route[i][v].port)
      | owner[route[i][v].port][route[i][v].vc] = Requester(i, v)
    endforall
  endforall;

liveness "every packet leaves"
  responses = access_limit
  & forall p : data_t do delivered[p] endforall;
