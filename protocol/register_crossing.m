-- The two clocks interleave freely, so any ratio of their frequencies is
-- covered. A request identity travels with the request level through the
-- core's synchroniser, so the checks can tell which request the core saw when
-- it read the held payload.
-- Left out: address and data values (the identity stands for the payload),
-- reg_rdata between acknowledges, and how long a table access waits (the core
-- may take any number of edges to finish an access).

const
  REQUESTS: 6;

  -- how long a reset lasts: 2 until the other side's synchroniser has passed
  -- the reset value of this side's output and the other side has acted on it,
  -- 1 one flop short of that, 0 no minimum
  REGISTER_RESET_COVERS: 2;
  CORE_RESET_COVERS: 2;

  -- strict reading of "a request in flight when the core resets is performed
  -- once after the core leaves reset", which fails (see the readme)
  ACK_ONLY_AFTER_PERFORMED_SINCE_CORE_RESET: false;

  -- draft raise condition without reg_ack low, which fails (see the readme)
  RAISE_IN_ACK_CYCLE: false;

type
  request_id: scalarset(REQUESTS);

var
  resets_allowed: boolean;
  register_reset: boolean;
  core_reset: boolean;

  -- requester
  requester_active: boolean;
  requester_id: request_id;

  -- register side
  request: boolean;
  request_id_sent: request_id;
  payload: request_id;
  ack_sync_first: boolean;
  ack_sync_second: boolean;
  reg_ack: boolean;

  -- core side
  request_sync_first: boolean;
  request_sync_first_id: request_id;
  request_sync_second: boolean;
  request_sync_second_id: request_id;
  acknowledge: boolean;
  read_data: request_id;

  -- bookkeeping
  performed_ever: array [request_id] of boolean;
  performed_since_core_reset: array [request_id] of boolean;
  in_flight_at_core_reset: array [request_id] of boolean;

function in_use(id: request_id): boolean;
begin
  return (requester_active & requester_id = id)
       | (request & request_id_sent = id)
       | (!isundefined(payload) & payload = id)
       | (request_sync_first & request_sync_first_id = id)
       | (request_sync_second & request_sync_second_id = id)
       | (!isundefined(read_data) & read_data = id);
end;

procedure tidy();
begin
  for id: request_id do
    if !in_use(id) then
      performed_ever[id] := false;
      performed_since_core_reset[id] := false;
      in_flight_at_core_reset[id] := false;
    end;
  end;
end;

startstate "power up"
begin
  resets_allowed := true;
  register_reset := true;
  core_reset := true;

  requester_active := false;
  undefine requester_id;

  request := false;
  undefine request_id_sent;
  undefine payload;
  ack_sync_first := false;
  ack_sync_second := false;
  reg_ack := false;

  request_sync_first := false;
  undefine request_sync_first_id;
  request_sync_second := false;
  undefine request_sync_second_id;
  acknowledge := false;
  undefine read_data;

  for id: request_id do
    performed_ever[id] := false;
    performed_since_core_reset[id] := false;
    in_flight_at_core_reset[id] := false;
  end;
end;

-- requester

ruleset id: request_id do
  rule "requester presents a request"
    !requester_active & !in_use(id)
  ==>
  begin
    requester_active := true;
    requester_id := id;
    tidy();
  end;
end;

-- register side edge

ruleset late: boolean do
  rule "reg_clk edge"
    !register_reset
  ==>
  var
    old_first: boolean;
    old_ack: boolean;
  begin
    old_ack := reg_ack;
    reg_ack := false;
    if request & ack_sync_second then
      assert requester_active & requester_id = request_id_sent
        "acknowledge for a request that is not presented";
      assert performed_ever[request_id_sent]
        "acknowledge for a request that was never performed";
      assert !isundefined(read_data) & read_data = request_id_sent
        "acknowledge with the read data of another request";
      if ACK_ONLY_AFTER_PERFORMED_SINCE_CORE_RESET & in_flight_at_core_reset[request_id_sent] then
        assert performed_since_core_reset[request_id_sent]
          "request in flight at a core reset acknowledged without being performed after it";
      end;
      reg_ack := true;
      request := false;
      undefine request_id_sent;
    elsif !request & !ack_sync_second & (RAISE_IN_ACK_CYCLE | !old_ack) & requester_active then
      request := true;
      request_id_sent := requester_id;
      payload := requester_id;
    end;

    -- the requester sees reg_ack at this edge and may then present the next request
    if old_ack then
      requester_active := false;
      undefine requester_id;
    end;

    old_first := ack_sync_first;
    if !late then
      ack_sync_first := acknowledge;
    end;
    ack_sync_second := old_first;
    tidy();
  end;
end;

-- core side edge

ruleset late: boolean; finish: boolean do
  rule "core_clk edge"
    !core_reset
  ==>
  var
    id: request_id;
  begin
    if request_sync_second & !acknowledge then
      if finish then
        id := request_sync_second_id;
        assert !isundefined(payload) & payload = id "access performed with the payload of another request";
        assert !performed_since_core_reset[id] "request performed twice";
        performed_ever[id] := true;
        performed_since_core_reset[id] := true;
        read_data := id;
        acknowledge := true;
      end;
    elsif !request_sync_second & acknowledge then
      acknowledge := false;
    end;

    request_sync_second := request_sync_first;
    if request_sync_first then
      request_sync_second_id := request_sync_first_id;
    else
      undefine request_sync_second_id;
    end;
    if !late then
      request_sync_first := request;
      if request then
        request_sync_first_id := request_id_sent;
      else
        undefine request_sync_first_id;
      end;
    end;
    tidy();
  end;
end;

-- resets

rule "reg_rst_n falls"
  resets_allowed & !register_reset
==>
begin
  register_reset := true;
  request := false;
  undefine request_id_sent;
  ack_sync_first := false;
  ack_sync_second := false;
  reg_ack := false;
  requester_active := false;
  undefine requester_id;
  tidy();
end;

rule "register side leaves reset"
  register_reset
  & (REGISTER_RESET_COVERS = 0
     | (REGISTER_RESET_COVERS = 1 & !request_sync_first & !request_sync_second)
     | (!request_sync_first & !request_sync_second & !acknowledge))
==>
begin
  register_reset := false;
end;

rule "core_rst_n falls"
  resets_allowed & !core_reset
==>
begin
  core_reset := true;
  acknowledge := false;
  request_sync_first := false;
  undefine request_sync_first_id;
  request_sync_second := false;
  undefine request_sync_second_id;
  for id: request_id do
    performed_since_core_reset[id] := false;
    in_flight_at_core_reset[id] := requester_active & requester_id = id;
  end;
  tidy();
end;

rule "core leaves reset"
  core_reset
  & (CORE_RESET_COVERS = 0
     | (CORE_RESET_COVERS = 1 & !ack_sync_first)
     | (!ack_sync_first & !ack_sync_second))
==>
begin
  core_reset := false;
end;

-- from here on the liveness check must reach idle without a reset
rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- checks

invariant "payload stable while the core sees a request"
  (request_sync_second & !acknowledge)
  -> (!isundefined(payload) & payload = request_sync_second_id);

liveness "handshake returns to idle"
  !resets_allowed & !register_reset & !core_reset & !requester_active
  & !request & !reg_ack & !acknowledge
  & !request_sync_first & !request_sync_second
  & !ack_sync_first & !ack_sync_second;
