const
  CLIENTS: 2;
  SESSIONS: 2;
  UNSET_SESSION: false;
  IN_ORDER_MAX: 1;
  TIMEOUT: 1;
  SETS: 1;
  WAYS: 2;

  -- pending stamps and visit epochs, in ticks
  -- With WRAP false a pending age saturates at the time-out, as if the stamp never wrapped,
  -- and the visit flags are left out.
  WRAP: false;
  STAMPS: 5;
  EPOCH: 1;
  TICK_SPACING: 1;

  -- switches, false in the correct configuration
  NO_BYPASS: false;
  UNQUALIFIED_BYPASS: false;
  ODD_ENTRY: false;
  LATE_POLICY_WRITE: false;
  KEEP_EXPIRED_WAY: false;
  BYPASS_WITHOUT_FILL: false;
  NO_VISIT_AHEAD: false;
  NO_ENTRY_VISIT: false;

type
  client_t: 0..CLIENTS-1;
  session_t: 0..SESSIONS;
  age_t: 0..TIMEOUT;
  stamp_age_t: 0..STAMPS-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  stage_t: 1..4;
  gap_t: 1..2;
  phase_t: 0..EPOCH-1;
  spacing_t: 0..TICK_SPACING-1;

  kind_t: enum { Lookup, Sweep, Manage };
  message_t: enum { Request, RequestNoReturn, Response };

  session_entry_t: record
    valid: boolean;
    tag: client_t;
    last: session_t;
    age: age_t;
  end;

  -- session 0 marks an empty way
  pending_entry_t: record
    client: client_t;
    session: session_t;
    age: stamp_age_t;
  end;

  pending_set_t: array [way_t] of pending_entry_t;
  way_flags_t: array [way_t] of boolean;

  record_t: record
    message: message_t;
    client: client_t;
    session: session_t;
  end;

  operation_t: record
    kind: kind_t;
    request: record_t;
    sweep_set: set_t;
    policy_rule: boolean;
    policy: boolean;
    stale: boolean;
    session_data: session_entry_t;
    pending_data: pending_set_t;
  end;

  write_request_t: record
    session_enable: boolean;
    session_index: client_t;
    session_data: session_entry_t;
    pending_index: set_t;
    pending_enable: way_flags_t;
    pending_fill: way_flags_t;
    pending_entry: pending_entry_t;
  end;

var
  odd: boolean;
  gap: gap_t;
  since_tick: spacing_t;
  phase: phase_t;
  holding_valid: boolean;
  holding: record_t;
  sweep_pointer: set_t;

  policy_sram: boolean;
  session_sram: array [client_t] of session_entry_t;
  pending_sram: array [set_t] of pending_set_t;

  stage_valid: array [stage_t] of boolean;
  stage: array [stage_t] of operation_t;
  write_request: write_request_t;
  visit: boolean;
  visit_set: set_t;
  epoch_end: boolean;
  visited_current: array [set_t] of boolean;
  visited_previous: array [set_t] of boolean;

  reference_policy: boolean;
  reference_session: array [client_t] of session_entry_t;
  reference_pending: array [set_t] of pending_set_t;

-- table rules
function set_of(client: client_t; session: session_t): set_t;
begin
  return (client + session) % SETS;
end;

function live_session(entry: session_entry_t): boolean;
begin
  return entry.valid & entry.age < TIMEOUT;
end;

function in_order(last: session_t; session: session_t): boolean;
var distance: 0..SESSIONS-1;
begin
  distance := (session + SESSIONS - last) % SESSIONS;
  return distance >= 1 & distance <= IN_ORDER_MAX;
end;

function filled(entry: pending_entry_t): boolean;
begin
  return entry.session != 0;
end;

-- the reference holds the true age, saturated at the time-out
function reference_live(entry: pending_entry_t): boolean;
begin
  return filled(entry) & entry.age < TIMEOUT;
end;

-- the pipeline age wraps at STAMPS, as the stamp subtraction does
function pipeline_live(entry: pending_entry_t; stale: boolean): boolean;
begin
  return filled(entry) & !stale & entry.age < TIMEOUT;
end;

procedure clear_session(var entry: session_entry_t);
begin
  entry.valid := false;
  entry.tag := 0;
  entry.last := 0;
  entry.age := 0;
end;

procedure clear_pending(var entry: pending_entry_t);
begin
  entry.client := 0;
  entry.session := 0;
  entry.age := 0;
end;

procedure age_session(var entry: session_entry_t);
begin
  if entry.valid & entry.age < TIMEOUT then
    entry.age := entry.age + 1;
  end;
end;

procedure age_reference(var entry: pending_entry_t);
begin
  if filled(entry) & entry.age < TIMEOUT then
    entry.age := entry.age + 1;
  end;
end;

procedure age_pipeline(var entry: pending_entry_t);
begin
  if !filled(entry) then
    return;
  end;
  if WRAP then
    entry.age := (entry.age + 1) % STAMPS;
  elsif entry.age < TIMEOUT then
    entry.age := entry.age + 1;
  end;
end;

-- one decision, shared by the pipeline and the reference
procedure decide(operation: operation_t;
                 policy: boolean;
                 live: way_flags_t;
                 var session_entry: session_entry_t;
                 var pending_set: pending_set_t;
                 var session_enable: boolean;
                 var pending_enable: way_flags_t;
                 var pending_fill: way_flags_t);
var
  request: record_t;
  allowed: boolean;
  found: boolean;
  chosen: way_t;
begin
  session_enable := false;
  for way: way_t do
    pending_enable[way] := false;
    pending_fill[way] := false;
  end;

  if operation.kind = Manage then
    return;
  end;

  if operation.kind = Sweep then
    for way: way_t do
      if filled(pending_set[way]) & !live[way] then
        clear_pending(pending_set[way]);
        pending_enable[way] := true;
      end;
    end;
    return;
  end;

  request := operation.request;
  allowed := policy;
  found := false;

  -- response
  if request.message = Response then
    for way: way_t do
      if !found & live[way]
         & pending_set[way].client = request.client
         & pending_set[way].session = request.session then
        found := true;
        chosen := way;
      end;
    end;
    if allowed & found then
      clear_pending(pending_set[chosen]);
      pending_enable[chosen] := true;
    end;
  else
    -- session order, session 0 never advances
    if request.session = 0 then
      allowed := false;
    elsif live_session(session_entry) then
      allowed := allowed & session_entry.tag = request.client
                 & in_order(session_entry.last, request.session);
    end;

    -- pending insert or refresh
    if allowed & request.message = Request then
      for way: way_t do
        if !found & live[way]
           & pending_set[way].client = request.client
           & pending_set[way].session = request.session then
          found := true;
          chosen := way;
        end;
      end;
      for way: way_t do
        if !found & !live[way] then
          found := true;
          chosen := way;
        end;
      end;
      if found then
        pending_set[chosen].client := request.client;
        pending_set[chosen].session := request.session;
        pending_set[chosen].age := 0;
        pending_enable[chosen] := true;
        pending_fill[chosen] := true;
      else
        allowed := false;
      end;
    end;

    if allowed then
      session_entry.valid := true;
      session_entry.tag := request.client;
      session_entry.last := request.session;
      session_entry.age := 0;
      session_enable := true;
    end;
  end;

  -- other way
  if allowed & found & !KEEP_EXPIRED_WAY then
    for way: way_t do
      if way != chosen & filled(pending_set[way]) & !live[way] then
        clear_pending(pending_set[way]);
        pending_enable[way] := true;
      end;
    end;
  end;
end;

-- indices
function session_index(operation: operation_t): client_t;
begin
  if operation.kind = Lookup then
    return operation.request.client;
  end;
  return 0;
end;

function pending_index(operation: operation_t): set_t;
begin
  if operation.kind = Lookup then
    return set_of(operation.request.client, operation.request.session);
  end;
  if operation.kind = Sweep then
    return operation.sweep_set;
  end;
  return 0;
end;

-- clock edge
procedure clock(arriving: boolean; arrival: record_t; manage: boolean; policy_rule: boolean; tick: boolean);
var
  entering_valid: boolean;
  entering: operation_t;
  entering_set: set_t;
  data_session: session_entry_t;
  data_pending: pending_set_t;
  live: way_flags_t;
  enable_session: boolean;
  enable_pending: way_flags_t;
  fill_pending: way_flags_t;
  next_request: write_request_t;
  decided: boolean;
  visiting: boolean;
  deciding_set: set_t;
  recorded: boolean;
  late_write: boolean;
begin
  -- entry
  entering_valid := false;
  undefine entering;
  if holding_valid then
    assert !odd "holding register drained in an odd cycle";
    entering_valid := true;
    entering.kind := Lookup;
    entering.request := holding;
  elsif arriving & (!odd | ODD_ENTRY) then
    entering_valid := true;
    entering.kind := Lookup;
    entering.request := arrival;
  elsif !odd & !arriving then
    entering_valid := true;
    if manage then
      entering.kind := Manage;
      entering.policy_rule := policy_rule;
    else
      entering.kind := Sweep;
      entering.sweep_set := sweep_pointer;
    end;
  end;

  -- stale flag at entry
  if entering_valid & entering.kind != Manage then
    entering_set := pending_index(entering);
    entering.stale := WRAP & !(visited_current[entering_set] | visited_previous[entering_set]
                               | (visit & visit_set = entering_set & !NO_ENTRY_VISIT));
  end;

  -- decision in M+3
  decided := false;
  visiting := false;
  deciding_set := 0;
  next_request.session_enable := false;
  next_request.session_index := 0;
  clear_session(next_request.session_data);
  next_request.pending_index := 0;
  for way: way_t do
    next_request.pending_enable[way] := false;
    next_request.pending_fill[way] := false;
  end;
  clear_pending(next_request.pending_entry);
  if stage_valid[3] then
    decided := true;
    data_session := stage[3].session_data;
    data_pending := stage[3].pending_data;

    -- bypass from the previous request
    if !NO_BYPASS then
      if stage[3].kind = Lookup & write_request.session_enable
         & (UNQUALIFIED_BYPASS | write_request.session_index = session_index(stage[3])) then
        data_session := write_request.session_data;
      end;
      if stage[3].kind != Manage & write_request.pending_index = pending_index(stage[3]) then
        for way: way_t do
          if write_request.pending_enable[way] then
            if write_request.pending_fill[way] | BYPASS_WITHOUT_FILL then
              data_pending[way] := write_request.pending_entry;
            else
              clear_pending(data_pending[way]);
            end;
          end;
        end;
      end;
    end;

    -- compare with the sequential reference
    if stage[3].kind = Lookup then
      assert stage[3].policy = reference_policy "policy result differs from the reference";
      assert data_session = reference_session[session_index(stage[3])] "session read data differs from the reference";
    end;
    if stage[3].kind != Manage then
      deciding_set := pending_index(stage[3]);
      for way: way_t do
        live[way] := pipeline_live(data_pending[way], stage[3].stale);
        assert data_pending[way].client = reference_pending[deciding_set][way].client
               & data_pending[way].session = reference_pending[deciding_set][way].session
               "pending read data differs from the reference";
        assert live[way] = reference_live(reference_pending[deciding_set][way])
               "pending entry live in the pipeline and expired in the reference, or the reverse";
        if live[way] then
          assert data_pending[way].age = reference_pending[deciding_set][way].age
                 "pending age differs from the reference";
        end;
      end;
    end;

    -- pipeline decision
    decide(stage[3], stage[3].policy, live, data_session, data_pending,
           enable_session, enable_pending, fill_pending);
    if enable_session then
      next_request.session_enable := true;
      next_request.session_index := session_index(stage[3]);
      next_request.session_data := data_session;
    end;
    if exists way: way_t do enable_pending[way] end then
      next_request.pending_index := deciding_set;
      next_request.pending_enable := enable_pending;
      next_request.pending_fill := fill_pending;
      if exists way: way_t do fill_pending[way] end then
        next_request.pending_entry.client := stage[3].request.client;
        next_request.pending_entry.session := stage[3].request.session;
      end;
    end;
    visiting := stage[3].kind = Sweep | exists way: way_t do enable_pending[way] end;

    -- reference decision
    if stage[3].kind = Manage then
      reference_policy := stage[3].policy_rule;
    else
      for way: way_t do
        live[way] := reference_live(reference_pending[deciding_set][way]);
      end;
      decide(stage[3], reference_policy, live,
             reference_session[session_index(stage[3])],
             reference_pending[deciding_set],
             enable_session, enable_pending, fill_pending);
    end;
  end;

  -- policy port, end of M
  late_write := LATE_POLICY_WRITE & stage_valid[4] & stage[4].kind = Manage;
  if entering_valid & entering.kind = Lookup then
    assert !late_write "policy read and write in one cycle";
    entering.policy := policy_sram;
  end;
  if entering_valid & entering.kind = Manage & !LATE_POLICY_WRITE then
    policy_sram := entering.policy_rule;
  end;
  if late_write then
    policy_sram := stage[4].policy_rule;
  end;

  -- session and pending port, end of M+1 and M+4
  if stage_valid[1] & stage_valid[4] then
    assert !(stage[1].kind != Manage & stage[4].kind != Manage) "table read and write in one cycle";
  end;
  if stage_valid[1] & stage[1].kind != Manage then
    if stage[1].kind = Lookup then
      stage[1].session_data := session_sram[session_index(stage[1])];
    end;
    stage[1].pending_data := pending_sram[pending_index(stage[1])];
  end;
  if stage_valid[4] & stage[4].kind != Manage then
    if write_request.session_enable then
      session_sram[write_request.session_index] := write_request.session_data;
    end;
    for way: way_t do
      if write_request.pending_enable[way] then
        if write_request.pending_fill[way] then
          pending_sram[write_request.pending_index][way] := write_request.pending_entry;
        else
          clear_pending(pending_sram[write_request.pending_index][way]);
        end;
      end;
    end;
  end;

  -- visit of the decision just ahead, end of M+2
  if stage_valid[2] & stage[2].kind != Manage & !NO_VISIT_AHEAD then
    if visit & visit_set = pending_index(stage[2]) then
      stage[2].stale := false;
    end;
  end;

  -- write-request register, end of M+3
  if decided | odd then
    write_request := next_request;
  end;
  if decided then
    undefine stage[3].request;
    undefine stage[3].sweep_set;
    undefine stage[3].policy;
    undefine stage[3].stale;
    undefine stage[3].session_data;
    undefine stage[3].pending_data;
    if !LATE_POLICY_WRITE then
      undefine stage[3].policy_rule;
    end;
  end;

  -- visit flags, recorded at the even edge after the visit register
  -- The epoch ends one edge after its last tick, from a register, as in the RTL.
  recorded := visit & !odd;
  if epoch_end then
    for set: set_t do
      visited_previous[set] := visited_current[set];
      visited_current[set] := recorded & visit_set = set;
    end;
  elsif recorded then
    visited_current[visit_set] := true;
  end;

  -- visit register, end of odd cycles
  if odd & WRAP then
    visit := visiting;
    visit_set := deciding_set;
    if !visiting then
      visit_set := 0;
    end;
  end;

  -- time
  epoch_end := WRAP & tick & phase = EPOCH - 1;
  if tick then
    phase := (phase + 1) % EPOCH;
    since_tick := 0;
    for client: client_t do
      age_session(session_sram[client]);
      age_session(reference_session[client]);
    end;
    for set: set_t do
      for way: way_t do
        age_pipeline(pending_sram[set][way]);
        age_reference(reference_pending[set][way]);
      end;
    end;
    for index := 1 to 2 do
      if stage_valid[index] & stage[index].kind != Manage then
        if stage[index].kind = Lookup then
          age_session(stage[index].session_data);
        end;
        for way: way_t do
          age_pipeline(stage[index].pending_data[way]);
        end;
      end;
    end;
    age_session(write_request.session_data);
    age_pipeline(write_request.pending_entry);
  elsif since_tick < TICK_SPACING - 1 then
    since_tick := since_tick + 1;
  end;

  -- shift
  for index := 4 to 2 by -1 do
    stage_valid[index] := stage_valid[index - 1];
    stage[index] := stage[index - 1];
  end;
  stage_valid[1] := entering_valid;
  if entering_valid then
    stage[1] := entering;
  else
    undefine stage[1];
  end;

  -- sweep pointer
  if entering_valid & entering.kind = Sweep then
    sweep_pointer := (sweep_pointer + 1) % SETS;
  end;

  -- holding register
  if arriving & odd & !ODD_ENTRY then
    holding_valid := true;
    holding := arrival;
  else
    holding_valid := false;
    undefine holding;
  end;

  -- parser spacing
  if arriving then
    gap := 1;
  elsif gap < 2 then
    gap := gap + 1;
  end;

  odd := !odd;
end;

-- inputs
ruleset message: message_t; client: client_t; session: session_t; tick: boolean do
  rule "record"
    gap = 2 & (UNSET_SESSION | session != 0) & (!tick | since_tick = TICK_SPACING - 1)
  ==>
  var arrival: record_t;
  begin
    arrival.message := message;
    arrival.client := client;
    arrival.session := session;
    clock(true, arrival, false, false, tick);
  end;
end;

ruleset tick: boolean do
  rule "no record, sweep"
    !tick | since_tick = TICK_SPACING - 1
  ==>
  var arrival: record_t;
  begin
    undefine arrival;
    clock(false, arrival, false, false, tick);
  end;

  ruleset policy_rule: boolean do
    rule "no record, management"
      !tick | since_tick = TICK_SPACING - 1
    ==>
    var arrival: record_t;
    begin
      undefine arrival;
      clock(false, arrival, true, policy_rule, tick);
    end;
  end;
end;

startstate
begin
  odd := false;
  gap := 2;
  since_tick := TICK_SPACING - 1;
  phase := 0;
  holding_valid := false;
  undefine holding;
  sweep_pointer := 0;
  policy_sram := true;
  reference_policy := true;
  for client: client_t do
    clear_session(session_sram[client]);
    clear_session(reference_session[client]);
  end;
  for set: set_t do
    visited_current[set] := false;
    visited_previous[set] := false;
    for way: way_t do
      clear_pending(pending_sram[set][way]);
      clear_pending(reference_pending[set][way]);
    end;
  end;
  for index: stage_t do
    stage_valid[index] := false;
    undefine stage[index];
  end;
  visit := false;
  visit_set := 0;
  epoch_end := false;
  write_request.session_enable := false;
  write_request.session_index := 0;
  clear_session(write_request.session_data);
  write_request.pending_index := 0;
  for way: way_t do
    write_request.pending_enable[way] := false;
    write_request.pending_fill[way] := false;
  end;
  clear_pending(write_request.pending_entry);
end;
