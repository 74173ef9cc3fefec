-- ---------------------------------------------------------------------------
-- pipeline.m
-- Allocation pipeline of the control strip, cycle by cycle
-- ---------------------------------------------------------------------------

const
  DEPTH           : 2;
  DATA_PACKETS    : 2;
  ACCESSES        : 2;
  SCRIPTS         : 156;
  SIDEBAND_BYPASS : false;

  -- requesters in VC allocation
  NONE            : 4;
  RESPONSE        : 3;

  -- crossbar sources
  CONFIG          : 2;

type
  port_t      : 0..1;
  vc_t        : 0..1;
  slot_t      : 0..DEPTH-1;
  count_t     : 0..DEPTH;
  data_t      : 0..DATA_PACKETS-1;
  id_t        : 0..DATA_PACKETS+ACCESSES-1;
  accesses_t  : 0..ACCESSES;
  length_t    : 1..2;
  seq_t       : 0..1;
  requester_t : 0..3;
  owner_t     : 0..4;
  source_t    : 0..2;
  stage_t     : 0..5;

  flit_t : record
    id   : id_t;
    seq  : seq_t;
    tail : boolean;
  end;

  entry_t : record
    vc   : vc_t;
    slot : slot_t;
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

  queue_t : record
    count : count_t;
    read  : slot_t;
    write : slot_t;
    flit  : array [slot_t] of flit_t;
  end;

  packet_t : record
    input  : port_t;
    vc     : vc_t;
    port   : port_t;
    length : length_t;
  end;

  -- upstream partners
  upstream_t : record
    credit   : array [port_t] of array [vc_t] of count_t;
    sent     : array [data_t] of 0..2;
    accesses : accesses_t;
  end;

  -- strip, input side
  input_t : record
    sideband : arrival_t;
    queue    : array [vc_t] of queue_t;
    open     : array [vc_t] of boolean;
    route    : array [vc_t] of output_vc_t;
    credit   : array [vc_t] of boolean;
    write    : entry_t;
  end;

  -- tile, one input
  tile_input_t : record
    stage   : array [1..3] of flit_t;
    wr_ctrl : entry_t;
    rd_ctrl : entry_t;
    entry   : array [vc_t] of array [slot_t] of flit_t;
  end;

  -- strip, output side
  output_t : record
    owner      : array [vc_t] of owner_t;
    credit     : array [vc_t] of count_t;
    va_pointer : array [vc_t] of requester_t;
    sa_pointer : source_t;
    grant      : send_t;
    sideband   : send_t;
    tx         : send_t;
  end;

  -- tile, one output
  tile_output_t : record
    xbar_ctrl : source_t;
    tx_data   : flit_t;
  end;

  config_t : record
    stage    : stage_t;
    access   : id_t;
    vc       : vc_t;
    sink     : slot_t;
    word     : flit_t;
    response : flit_t;
    arrived  : accesses_t;
    applied  : accesses_t;
    routed   : accesses_t;
  end;

  -- downstream partners
  downstream_t : record
    held : array [vc_t] of count_t;
    open : array [vc_t] of flit_t;
  end;

  -- offers and credit returns open to the partners in the next cycle,
  -- kept as masks so that the cycle rule's guard stays cheap
  choices_t : record
    offers  : array [port_t] of 0..3;
    returns : 0..15;
  end;

  state_t : record
    choices     : choices_t;
    upstream    : upstream_t;
    input       : array [port_t] of input_t;
    tile_input  : array [port_t] of tile_input_t;
    output      : array [port_t] of output_t;
    tile_output : array [port_t] of tile_output_t;
    sa_pointer  : array [port_t] of vc_t;
    config      : config_t;
    downstream  : array [port_t] of downstream_t;
    delivered   : array [data_t] of boolean;
    responses   : accesses_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  packet       : array [data_t] of packet_t;
  access_limit : accesses_t;
  current      : state_t;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function IsAccess(flit : flit_t) : boolean;
begin
  return flit.id >= DATA_PACKETS;
end;

function Requester(input : port_t; vc : vc_t) : requester_t;
begin
  if input = 0 then
    return vc;
  endif;
  return 2;
end;

function RequesterInput(requester : requester_t) : port_t;
begin
  if requester = 2 then
    return 1;
  endif;
  return 0;
end;

function RequesterVc(requester : requester_t) : vc_t;
begin
  if requester = 0 then
    return 0;
  endif;
  return 1;
end;

-- Output 0 has no response requester and no configuration source.
function Requesters(port : port_t) : 3..4;
begin
  if port = 0 then
    return 3;
  endif;
  return 4;
end;

function Sources(port : port_t) : 2..3;
begin
  if port = 0 then
    return 2;
  endif;
  return 3;
end;

function Allocatable(port : port_t; vc : vc_t) : boolean;
begin
  return current.output[port].owner[vc] = NONE
       & (vc = 0 | current.output[port].credit[vc] = DEPTH);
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
      elsif current.output[1].credit[vc] > current.output[1].credit[best] then
        best := vc;
      endif;
    endif;
  endfor;
  return best;
end;

function Frozen() : boolean;
begin
  return (!isundefined(current.input[1].sideband.vc)
          & current.input[1].sideband.vc = 0)
       | current.input[1].queue[0].count > 0
       | current.config.stage != 0
       | current.config.routed != current.config.applied;
end;

-- ===========================================================================
-- Upstream partners
-- ===========================================================================

function NextPacket(input : port_t; vc : vc_t) : 0..DATA_PACKETS;
begin
  for p : data_t do
    if packet[p].input = input & packet[p].vc = vc
       & current.upstream.sent[p] < packet[p].length then
      return p;
    endif;
  endfor;
  return DATA_PACKETS;
end;

procedure Refresh();
begin
  current.choices.returns := 0;
  for port : port_t do
    current.choices.offers[port] := 0;
    for vc : vc_t do
      if current.upstream.credit[port][vc] > 0
         & (port = 1 & vc = 0 ? current.upstream.accesses < access_limit
                              : NextPacket(port, vc) < DATA_PACKETS) then
        current.choices.offers[port] := current.choices.offers[port] + (1 << vc);
      endif;
      if current.downstream[port].held[vc] > 0 then
        current.choices.returns := current.choices.returns + (1 << (2 * port + vc));
      endif;
    endfor;
  endfor;
end;

-- ===========================================================================
-- Downstream partner
-- ===========================================================================

procedure Capture(var state : state_t; port : port_t; vc : vc_t;
                  flit : flit_t);
var open : flit_t;
begin
  if state.downstream[port].held[vc] = DEPTH then
    error "downstream buffer overrun";
  endif;
  state.downstream[port].held[vc] := state.downstream[port].held[vc] + 1;

  open := state.downstream[port].open[vc];
  if flit.seq = 0 then
    if !isundefined(open.id) then
      error "packet interleaved into another on one VC";
    endif;
  else
    if isundefined(open.id) then
      error "body flit with no open packet";
    endif;
    if open.id != flit.id then
      error "packet interleaved into another on one VC";
    endif;
    if open.seq + 1 != flit.seq then
      error "flits of a packet out of order";
    endif;
  endif;

  if flit.tail then
    undefine state.downstream[port].open[vc];
  else
    state.downstream[port].open[vc] := flit;
  endif;

  if IsAccess(flit) then
    if port != 1 then
      error "configuration response left by a dimension output";
    endif;
    if flit.id - DATA_PACKETS != state.responses then
      error "configuration responses out of order";
    endif;
    state.responses := state.responses + 1;
  else
    if packet[flit.id].port != port then
      error "packet left by the wrong output";
    endif;
    if packet[flit.id].vc = 0 & port = 0 & vc != 0 then
      error "escape packet left VC 0";
    endif;
    if flit.tail then
      if state.delivered[flit.id] then
        error "packet delivered twice";
      endif;
      state.delivered[flit.id] := true;
    endif;
  endif;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

ruleset offer0 : 0..2; offer1 : 0..2; returns : 0..15 do
  rule "cycle"
    (offer0 & ~current.choices.offers[0]) = 0
    & (offer1 & ~current.choices.offers[1]) = 0
    & (returns & ~current.choices.returns) = 0
  ==>
  var last      : state_t;
      frozen    : boolean;
      local     : 0..2;
      free      : array [port_t] of array [vc_t] of boolean;
      next      : array [port_t] of array [vc_t] of 0..DATA_PACKETS;
      read      : array [port_t] of flit_t;
      request   : array [requester_t] of output_vc_t;
      winner    : requester_t;
      found     : boolean;
      candidate : array [port_t] of array [vc_t] of boolean;
      pick      : array [port_t] of vc_t;
      target    : array [port_t] of 0..2;
      source    : source_t;
      front     : flit_t;
      arrival   : arrival_t;
      offer     : 0..2;
      vc        : vc_t;
      slot      : slot_t;
      route     : output_vc_t;
      input     : port_t;
      taken     : array [port_t] of array [vc_t] of 0..1;
  begin
    frozen := Frozen();
    local := LocalVc();
    for o : port_t do
      for v : vc_t do
        free[o][v] := Allocatable(o, v);
        next[o][v] := NextPacket(o, v);
      endfor;
    endfor;
    last := current;
    undefine read;

    -- tile read
    for i : port_t do
      undefine current.tile_input[i].rd_ctrl;
      if !isundefined(last.tile_input[i].rd_ctrl.vc) then
        vc := last.tile_input[i].rd_ctrl.vc;
        slot := last.tile_input[i].rd_ctrl.slot;
        if isundefined(last.tile_input[i].entry[vc][slot].id) then
          error "entry read before it was written";
        endif;
        read[i] := last.tile_input[i].entry[vc][slot];
        undefine current.tile_input[i].entry[vc][slot];
      endif;
    endfor;

    -- crossbar
    for o : port_t do
      undefine current.tile_output[o].tx_data;
      undefine current.tile_output[o].xbar_ctrl;
      if !isundefined(last.tile_output[o].xbar_ctrl) then
        source := last.tile_output[o].xbar_ctrl;
        if source = CONFIG then
          if isundefined(last.config.response.id) then
            error "response word read before it was written";
          endif;
          current.tile_output[o].tx_data := last.config.response;
          undefine current.config.response;
        else
          if isundefined(read[source].id) then
            error "crossbar selects an input that is not read";
          endif;
          current.tile_output[o].tx_data := read[source];
        endif;
      endif;
    endfor;

    -- grant broadcast and output sideband
    for o : port_t do
      current.output[o].tx := last.output[o].sideband;
      current.output[o].sideband := last.output[o].grant;
      undefine current.output[o].grant;
      if !isundefined(last.output[o].grant.source) then
        source := last.output[o].grant.source;
        current.tile_output[o].xbar_ctrl := source;
        if source != CONFIG then
          if !isundefined(current.tile_input[source].rd_ctrl.vc) then
            error "input read twice in one cycle";
          endif;
          current.tile_input[source].rd_ctrl := last.output[o].grant.entry;
        endif;
      endif;
    endfor;
    if last.config.stage = 1 then
      if !isundefined(current.tile_input[1].rd_ctrl.vc) then
        error "input read twice in one cycle";
      endif;
      current.tile_input[1].rd_ctrl.vc := 0;
      current.tile_input[1].rd_ctrl.slot := last.config.sink;
      undefine current.config.sink;
    endif;

    -- downstream partners
    for o : port_t do
      if !isundefined(last.output[o].tx.source) then
        if isundefined(last.tile_output[o].tx_data.id)
           | last.tile_output[o].tx_data != last.output[o].tx.flit then
          error "flit on the pins differs from its sideband";
        endif;
        Capture(current, o, last.output[o].tx.vc, last.output[o].tx.flit);
      endif;
    endfor;

    -- upstream partners
    for i : port_t do
      undefine current.input[i].sideband;
      undefine current.tile_input[i].stage[1];
      for v : vc_t do
        if last.input[i].credit[v] then
          if current.upstream.credit[i][v] = DEPTH then
            error "partner credit counter above DEPTH";
          endif;
          current.upstream.credit[i][v] := current.upstream.credit[i][v] + 1;
        endif;
      endfor;

      if i = 0 then
        offer := offer0;
      else
        offer := offer1;
      endif;
      if offer != 0 then
        vc := offer - 1;
        if i = 1 & vc = 0 then
          arrival.flit.id := DATA_PACKETS + last.upstream.accesses;
          arrival.flit.seq := 0;
          arrival.flit.tail := true;
          current.upstream.accesses := last.upstream.accesses + 1;
          current.config.arrived := last.config.arrived + 1;
        else
          arrival.flit.id := next[i][vc];
          arrival.flit.seq := last.upstream.sent[arrival.flit.id];
          arrival.flit.tail := arrival.flit.seq + 1
                             = packet[arrival.flit.id].length;
          current.upstream.sent[arrival.flit.id] := arrival.flit.seq + 1;
        endif;
        arrival.vc := vc;
        current.upstream.credit[i][vc] := current.upstream.credit[i][vc] - 1;
        current.input[i].sideband := arrival;
        current.tile_input[i].stage[1] := arrival.flit;
      endif;
    endfor;

    -- tile input stages and entry write
    for i : port_t do
      current.tile_input[i].stage[2] := last.tile_input[i].stage[1];
      current.tile_input[i].stage[3] := last.tile_input[i].stage[2];
      current.tile_input[i].wr_ctrl := last.input[i].write;
      if !isundefined(last.tile_input[i].wr_ctrl.vc) then
        vc := last.tile_input[i].wr_ctrl.vc;
        slot := last.tile_input[i].wr_ctrl.slot;
        if isundefined(last.tile_input[i].stage[3].id) then
          error "entry write with no flit in stage 3";
        endif;
        if !isundefined(current.tile_input[i].entry[vc][slot].id) then
          error "entry overwritten before it was read";
        endif;
        current.tile_input[i].entry[vc][slot] := last.tile_input[i].stage[3];
      endif;
    endfor;

    -- write entry and queue state
    for i : port_t do
      undefine current.input[i].write;
      if !isundefined(last.input[i].sideband.vc) then
        vc := last.input[i].sideband.vc;
        if last.input[i].queue[vc].count = DEPTH then
          error "flit received without a credit";
        endif;
        slot := last.input[i].queue[vc].write;
        current.input[i].queue[vc].flit[slot] := last.input[i].sideband.flit;
        current.input[i].queue[vc].write := (slot + 1) % DEPTH;
        current.input[i].queue[vc].count := last.input[i].queue[vc].count + 1;
        current.input[i].open[vc] := !last.input[i].sideband.flit.tail;
        current.input[i].write.vc := vc;
        current.input[i].write.slot := slot;
      endif;
    endfor;

    -- VC allocation
    undefine request;
    if !frozen then
      for i : port_t do
        for v : vc_t do
          if !(i = 1 & v = 0)
             & last.input[i].queue[v].count > 0
             & isundefined(last.input[i].route[v].port) then
            front := last.input[i].queue[v].flit[last.input[i].queue[v].read];
            if front.seq != 0 then
              error "front flit without a route is not a head";
            endif;
            if packet[front.id].port = 1 then
              if local != 2 then
                request[Requester(i, v)].port := 1;
                request[Requester(i, v)].vc := local;
              endif;
            elsif v = 1 & free[0][1] then
              request[Requester(i, v)].port := 0;
              request[Requester(i, v)].vc := 1;
            elsif free[0][0] then
              request[Requester(i, v)].port := 0;
              request[Requester(i, v)].vc := 0;
            endif;
          endif;
        endfor;
      endfor;
    endif;
    if last.config.stage = 4 & local != 2 then
      request[RESPONSE].port := 1;
      request[RESPONSE].vc := local;
    endif;

    for o : port_t do
      for v : vc_t do
        found := false;
        for step : 0..3 do
          winner := (last.output[o].va_pointer[v] + step) % Requesters(o);
          if !found & step < Requesters(o)
             & !isundefined(request[winner].port)
             & request[winner].port = o & request[winner].vc = v then
            found := true;
            if !free[o][v] then
              error "output VC granted while not allocatable";
            endif;
            current.output[o].owner[v] := winner;
            current.output[o].va_pointer[v] := (winner + 1) % Requesters(o);
            if winner = RESPONSE then
              current.config.stage := 5;
              current.config.vc := v;
            else
              if frozen then
                error "head granted an output VC while an access is pending";
              endif;
              if last.config.routed != last.config.arrived then
                error "head granted with a route older than an access";
              endif;
              input := RequesterInput(winner);
              current.input[input].route[RequesterVc(winner)].port := o;
              current.input[input].route[RequesterVc(winner)].vc := v;
            endif;
          endif;
        endfor;
      endfor;
    endfor;

    -- switch allocation, input stage
    for i : port_t do
      undefine pick[i];
      undefine target[i];
      current.input[i].credit[0] := false;
      current.input[i].credit[1] := false;
      for v : vc_t do
        candidate[i][v] := false;
        if last.input[i].queue[v].count > 0 then
          front := last.input[i].queue[v].flit[last.input[i].queue[v].read];
          if IsAccess(front) then
            candidate[i][v] := last.config.stage = 0;
          elsif !isundefined(last.input[i].route[v].port) then
            route := last.input[i].route[v];
            candidate[i][v] := last.output[route.port].credit[route.vc] > 0;
          endif;
        elsif SIDEBAND_BYPASS & i = 1 & v = 0
              & !isundefined(last.input[i].sideband.vc)
              & last.input[i].sideband.vc = 0 then
          candidate[i][v] := last.config.stage = 0;
        endif;
      endfor;
      for step : 0..1 do
        vc := (last.sa_pointer[i] + step) % 2;
        if isundefined(pick[i]) & candidate[i][vc] then
          pick[i] := vc;
          if i = 1 & vc = 0 then
            target[i] := 2;
          else
            target[i] := last.input[i].route[vc].port;
          endif;
        endif;
      endfor;
    endfor;

    -- configuration sink
    if !isundefined(pick[1]) & target[1] = 2 then
      if last.config.stage != 0 then
        error "second access granted the sink while one is outstanding";
      endif;
      slot := current.input[1].queue[0].read;
      front := current.input[1].queue[0].flit[slot];
      undefine current.input[1].queue[0].flit[slot];
      current.input[1].queue[0].read := (slot + 1) % DEPTH;
      current.input[1].queue[0].count := current.input[1].queue[0].count - 1;
      current.input[1].credit[0] := true;
      current.sa_pointer[1] := 1;
      current.config.stage := 1;
      current.config.access := front.id;
      current.config.sink := slot;
    endif;

    -- switch allocation, output stage
    for o : port_t do
      for v : vc_t do
        taken[o][v] := 0;
      endfor;
      found := false;
      for step : 0..2 do
        source := (last.output[o].sa_pointer + step) % Sources(o);
        if !found & step < Sources(o) then
          if source = CONFIG then
            if last.config.stage = 5
               & last.output[1].credit[last.config.vc] > 0 then
              found := true;
              vc := last.config.vc;
              current.output[o].grant.source := CONFIG;
              current.output[o].grant.vc := vc;
              current.output[o].grant.flit.id := last.config.access;
              current.output[o].grant.flit.seq := 0;
              current.output[o].grant.flit.tail := true;
              current.output[o].owner[vc] := NONE;
              current.config.stage := 0;
              undefine current.config.access;
              undefine current.config.vc;
              taken[o][vc] := 1;
            endif;
          elsif !isundefined(pick[source]) & target[source] = o then
            found := true;
            input := source;
            vc := pick[input];
            route := last.input[input].route[vc];
            if last.output[o].owner[route.vc] != Requester(input, vc) then
              error "flit sent on an output VC that its packet does not own";
            endif;
            slot := current.input[input].queue[vc].read;
            front := current.input[input].queue[vc].flit[slot];
            undefine current.input[input].queue[vc].flit[slot];
            current.input[input].queue[vc].read := (slot + 1) % DEPTH;
            current.input[input].queue[vc].count
              := current.input[input].queue[vc].count - 1;
            current.input[input].credit[vc] := true;
            current.sa_pointer[input] := (vc + 1) % 2;
            current.output[o].grant.source := input;
            current.output[o].grant.entry.vc := vc;
            current.output[o].grant.entry.slot := slot;
            current.output[o].grant.vc := route.vc;
            current.output[o].grant.flit := front;
            taken[o][route.vc] := 1;
            if front.tail then
              current.output[o].owner[route.vc] := NONE;
              undefine current.input[input].route[vc];
            endif;
          endif;
          if found then
            current.output[o].sa_pointer := (source + 1) % Sources(o);
          endif;
        endif;
      endfor;
    endfor;

    -- output credits
    for o : port_t do
      for v : vc_t do
        if taken[o][v] = 1 & last.output[o].credit[v] = 0 then
          error "flit sent without a credit";
        endif;
        current.output[o].credit[v] := last.output[o].credit[v] - taken[o][v];
        if (returns & (1 << (2 * o + v))) != 0 then
          current.downstream[o].held[v] := current.downstream[o].held[v] - 1;
          if current.output[o].credit[v] = DEPTH then
            error "output credit counter above DEPTH";
          endif;
          current.output[o].credit[v] := current.output[o].credit[v] + 1;
        endif;
      endfor;
    endfor;

    -- configuration access
    switch last.config.stage
    case 1:
      current.config.stage := 2;
    case 2:
      if isundefined(read[1].id) | read[1].id != last.config.access then
        error "configuration word is not the access";
      endif;
      current.config.word := read[1];
      current.config.stage := 3;
    case 3:
      if !isundefined(current.config.response.id) then
        error "response word overwritten before it was read";
      endif;
      current.config.response := last.config.word;
      undefine current.config.word;
      current.config.applied := last.config.applied + 1;
      current.config.stage := 4;
    endswitch;
    current.config.routed := last.config.applied;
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

-- A script holds two data packets and one access, or one data packet and
-- two accesses. Each data packet is one of twelve (input VC, destination
-- output, length). Two packets are sorted by input VC, so scripts that
-- differ only in numbering start alike. Two data packets with two accesses
-- exceed the run time and are left out.
ruleset script : 0..SCRIPTS-1 do
  startstate "reset"
  var swap : packet_t;
  begin
    if script < 144 then
      Choose(0, script % 12);
      Choose(1, script / 12);
      if Lane(1) < Lane(0) then
        swap := packet[0];
        packet[0] := packet[1];
        packet[1] := swap;
      endif;
      access_limit := 1;
    else
      Choose(0, script - 144);
      Choose(1, 0);
      access_limit := 2;
    endif;

    undefine current;
    for i : port_t do
      for v : vc_t do
        current.upstream.credit[i][v] := DEPTH;
        current.input[i].queue[v].count := 0;
        current.input[i].queue[v].read := 0;
        current.input[i].queue[v].write := 0;
        current.input[i].open[v] := false;
        current.input[i].credit[v] := false;
        current.output[i].owner[v] := NONE;
        current.output[i].credit[v] := DEPTH;
        current.output[i].va_pointer[v] := 0;
        current.downstream[i].held[v] := 0;
      endfor;
      current.output[i].sa_pointer := 0;
      current.sa_pointer[i] := 0;
    endfor;
    for p : data_t do
      current.upstream.sent[p] := 0;
      current.delivered[p] := false;
    endfor;
    if access_limit = 2 then
      current.upstream.sent[1] := packet[1].length;
      current.delivered[1] := true;
    endif;
    current.upstream.accesses := 0;
    current.config.stage := 0;
    current.config.arrived := 0;
    current.config.applied := 0;
    current.config.routed := 0;
    current.responses := 0;
    Refresh();
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

function InFlight(port : port_t; vc : vc_t) : 0..3;
var count : 0..3;
begin
  count := 0;
  if !isundefined(current.output[port].grant.vc)
     & current.output[port].grant.vc = vc then
    count := count + 1;
  endif;
  if !isundefined(current.output[port].sideband.vc)
     & current.output[port].sideband.vc = vc then
    count := count + 1;
  endif;
  if !isundefined(current.output[port].tx.vc)
     & current.output[port].tx.vc = vc then
    count := count + 1;
  endif;
  return count;
end;

invariant "credits conserved at every input VC"
  forall i : port_t do
    forall v : vc_t do
      current.upstream.credit[i][v]
      + current.input[i].queue[v].count
      + (!isundefined(current.input[i].sideband.vc)
         & current.input[i].sideband.vc = v ? 1 : 0)
      + (current.input[i].credit[v] ? 1 : 0)
      = DEPTH
    endforall
  endforall;

invariant "credits conserved at every output VC"
  forall o : port_t do
    forall v : vc_t do
      current.output[o].credit[v] + InFlight(o, v)
      + current.downstream[o].held[v]
      = DEPTH
    endforall
  endforall;

invariant "an owned output VC and its owner name each other"
  forall o : port_t do
    forall v : vc_t do
      (current.output[o].owner[v] = RESPONSE
         -> (o = 1 & current.config.stage = 5 & current.config.vc = v))
    & ((current.output[o].owner[v] < RESPONSE)
         -> (!isundefined(current.input[RequesterInput(current.output[o].owner[v])]
                            .route[RequesterVc(current.output[o].owner[v])].port)
             & current.input[RequesterInput(current.output[o].owner[v])]
                 .route[RequesterVc(current.output[o].owner[v])].port = o
             & current.input[RequesterInput(current.output[o].owner[v])]
                 .route[RequesterVc(current.output[o].owner[v])].vc = v))
    endforall
  endforall;

invariant "a routed input VC owns its output VC"
  forall i : port_t do
    forall v : vc_t do
      isundefined(current.input[i].route[v].port)
      | current.output[current.input[i].route[v].port]
          .owner[current.input[i].route[v].vc] = Requester(i, v)
    endforall
  endforall;

function Finished() : boolean;
begin
  return current.responses = access_limit
       & forall p : data_t do current.delivered[p] endforall;
end;

liveness "every packet leaves"
  Finished();
