const
  QPS: 2;
  TAGS: 3;
  TAG_LIMIT: 2;               -- outstanding tag limit register, below TAGS
  BEATS: 2;                   -- most lines one tag reads
  PACKET_TAGS: 2;             -- most tags one packet takes
  REQUEST_PACKETS: 2;         -- most packets one request takes
  REQUESTS: 3;                -- descriptors the requester sends in a run
  POISONS: 1;                 -- poisoned lines the host returns in a run
  STOMPS: 1;                  -- uncorrectable staging words in a run
  RESETS: 1;                  -- clk-domain resets in a run
  EPOCH_AT_ACCEPT: true;      -- false stamps the epoch at tag issue
  QUIET_UNTIL_DRAINED: true;  -- false ends the quiet period at any time

  SERIALS: REQUESTS * REQUEST_PACKETS * PACKET_TAGS;
  PSNS: REQUESTS * REQUEST_PACKETS;

type
  qp_t: 0..QPS-1;
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  beat_t: 0..BEATS-1;
  beats_t: 0..BEATS;
  epoch_t: 0..3;
  serial_t: 0..SERIALS;
  psn_t: 0..PSNS;
  last_psn_t: -1..PSNS;
  request_t: 0..REQUESTS-1;
  requests_t: 0..REQUESTS;

  -- tag table record and tag state of one tag
  tag_entry: record
    qp: qp_t;
    epoch: epoch_t;
    psn: psn_t;
    first: boolean;           -- first tag of its packet
    last: boolean;            -- last tag of its packet
    expected: beats_t;
    landed: beats_t;
    poison: boolean;
    request: request_t;       -- ghost
    serial: serial_t;         -- ghost, names this issue of the tag
  end;

  -- request being cut by the segmenter
  cut_entry: record
    valid: boolean;
    zero: boolean;
    qp: qp_t;
    epoch: epoch_t;
    request: request_t;
    packets: 0..REQUEST_PACKETS;
    tags: 0..PACKET_TAGS;     -- tags issued of the current packet
    psn: psn_t;
  end;

  -- a host read still owing lines
  read_entry: record
    left: beats_t;
    serial: serial_t;
  end;

  request_entry: record
    qp: qp_t;
    failed: boolean;          -- an error of its queue pair was raised while it was live
    refused: boolean;         -- its Acknowledge or stomped packet has left
  end;

var
  -- block
  tag: array [tag_t] of tag_entry;
  head: tag_t;
  outstanding: count_t;
  line: array [tag_t] of array [beat_t] of serial_t;
  cut: cut_entry;
  in_error: array [qp_t] of boolean;
  epoch: array [qp_t] of epoch_t;
  quiet: boolean;

  -- host
  read: array [tag_t] of read_entry;
  old_read: array [tag_t] of read_entry;   -- issued before the last reset

  -- requester and checkers
  requests: requests_t;
  request: array [request_t] of request_entry;
  next_psn: array [qp_t] of psn_t;
  last_psn: array [qp_t] of last_psn_t;
  serials: serial_t;
  poisons: 0..POISONS;
  stomps: 0..STOMPS;
  resets: 0..RESETS;

function slot(i: count_t): tag_t;
begin
  return (head + i) % TAGS;
end;

function landed(t: tag_t): boolean;
begin
  return tag[t].landed = tag[t].expected;
end;

function is_outstanding(t: tag_t): boolean;
begin
  for i: 0..TAGS-1 do
    if i < outstanding & slot(i) = t then
      return true;
    end;
  end;
  return false;
end;

-- tags in the packet at the head, or 0 while it is not fully issued or landed
function head_packet(): count_t;
begin
  for i: 0..TAGS-1 do
    if i < outstanding then
      if !landed(slot(i)) then
        return 0;
      end;
      if tag[slot(i)].last then
        return i + 1;
      end;
    end;
  end;
  return 0;
end;

procedure free_head(n: count_t);
var t: tag_t;
begin
  for i: 0..TAGS-1 do
    if i < n then
      t := slot(i);
      undefine tag[t];
      undefine line[t];
    end;
  end;
  head := (head + n) % TAGS;
  outstanding := outstanding - n;
end;

procedure send(t: tag_t);
begin
  assert !request[tag[t].request].refused "packet of a request after its NAK";
  assert tag[t].psn > last_psn[tag[t].qp] "PSN order";
  last_psn[tag[t].qp] := tag[t].psn;
end;

procedure raise_error(q: qp_t);
begin
  assert !in_error[q] "second event for one error";
  in_error[q] := true;
  for r: request_t do
    if r < requests & request[r].qp = q then
      request[r].failed := true;
    end;
  end;
end;

startstate
begin
  undefine tag;
  undefine line;
  head := 0;
  outstanding := 0;
  undefine cut;
  cut.valid := false;
  for q: qp_t do
    in_error[q] := false;
    epoch[q] := 0;
    next_psn[q] := 0;
    last_psn[q] := -1;
  end;
  quiet := false;
  for t: tag_t do
    read[t].left := 0;
    undefine read[t].serial;
    old_read[t].left := 0;
    undefine old_read[t].serial;
  end;
  requests := 0;
  undefine request;
  serials := 0;
  poisons := 0;
  stomps := 0;
  resets := 0;
end;

-- INTAKE
ruleset q: qp_t; zero: boolean do
  rule "accept request"
    !cut.valid & requests < REQUESTS
  ==>
  begin
    cut.valid := true;
    cut.zero := zero;
    cut.qp := q;
    cut.epoch := epoch[q];
    cut.request := requests;
    cut.packets := 0;
    cut.tags := 0;
    undefine cut.psn;
    request[requests].qp := q;
    request[requests].failed := in_error[q];
    request[requests].refused := false;
    requests := requests + 1;
  end;
end;

-- SEGMENTER
-- The length of a request is chosen tag by tag as it is cut.
ruleset beats: 1..BEATS; end_packet: boolean; end_request: boolean do
  rule "issue tag"
    cut.valid & !quiet & outstanding < TAG_LIMIT
    & !(cut.zero & (beats > 1 | !end_packet | !end_request))
    & (end_packet | cut.tags + 1 < PACKET_TAGS)
    & (!end_request | end_packet)
    & (end_request | !end_packet | cut.packets + 1 < REQUEST_PACKETS)
  ==>
  var t: tag_t;
  begin
    t := slot(outstanding);
    assert read[t].left = 0 "tag reissued before its last line landed";

    if cut.tags = 0 then
      cut.psn := next_psn[cut.qp];
      next_psn[cut.qp] := next_psn[cut.qp] + 1;
    end;
    tag[t].qp := cut.qp;
    tag[t].epoch := EPOCH_AT_ACCEPT ? cut.epoch : epoch[cut.qp];
    tag[t].psn := cut.psn;
    tag[t].first := cut.tags = 0;
    tag[t].last := end_packet;
    tag[t].expected := cut.zero ? 0 : beats;
    tag[t].landed := 0;
    tag[t].poison := false;
    tag[t].request := cut.request;
    tag[t].serial := serials;
    outstanding := outstanding + 1;

    if !cut.zero then
      read[t].left := beats;
      read[t].serial := serials;
    end;
    serials := serials + 1;

    if end_request then
      undefine cut;
      cut.valid := false;
    elsif end_packet then
      cut.packets := cut.packets + 1;
      cut.tags := 0;
      undefine cut.psn;
    else
      cut.tags := cut.tags + 1;
    end;
  end;
end;

-- HOST AND INGRESS
-- Lines of one read come in order, lines of different reads in any order.
ruleset t: tag_t; old: boolean; poison: boolean do
  rule "completion line"
    (old ? old_read[t].left : read[t].left) > 0
    & (!poison | poisons < POISONS)
  ==>
  var serial: serial_t;
  begin
    if old then
      serial := old_read[t].serial;
      old_read[t].left := old_read[t].left - 1;
      if old_read[t].left = 0 then
        undefine old_read[t].serial;
      end;
    else
      serial := read[t].serial;
      read[t].left := read[t].left - 1;
      if read[t].left = 0 then
        undefine read[t].serial;
      end;
    end;
    if poison then
      poisons := poisons + 1;
    end;

    if quiet | !is_outstanding(t) then
      assert old "line of an outstanding read discarded";
    elsif landed(t) then
      assert old "line of an outstanding read discarded";
    else
      line[t][tag[t].landed] := serial;
      tag[t].landed := tag[t].landed + 1;
      tag[t].poison := tag[t].poison | poison;
    end;
  end;
end;

-- RELEASE
ruleset ecc_error: boolean do
  rule "release head packet"
    head_packet() > 0 & (!ecc_error | stomps < STOMPS)
  ==>
  var n: count_t; t: tag_t; q: qp_t; poisoned: boolean;
  begin
    n := head_packet();
    t := head;
    q := tag[t].qp;
    poisoned := false;
    for i: 0..TAGS-1 do
      if i < n then
        poisoned := poisoned | tag[slot(i)].poison;
      end;
    end;

    if in_error[q] | tag[t].epoch != epoch[q] then
      -- drain
      assert request[tag[t].request].failed "packet drained with no error on its queue pair";
    elsif poisoned then
      -- Acknowledge with NAK syndrome in its place
      send(t);
      request[tag[t].request].refused := true;
      raise_error(q);
    else
      for i: 0..TAGS-1 do
        if i < n then
          for b: beat_t do
            if b < tag[slot(i)].expected then
              assert line[slot(i)][b] = tag[slot(i)].serial "released line holds data of another issue";
            end;
          end;
        end;
      end;
      send(t);
      if ecc_error then
        stomps := stomps + 1;
        request[tag[t].request].refused := true;
        raise_error(q);
      end;
    end;

    free_head(n);
  end;
end;

-- SOFTWARE
ruleset q: qp_t do
  rule "clear error"
    in_error[q]
  ==>
  begin
    in_error[q] := false;
    epoch[q] := (epoch[q] + 1) % 4;
  end;
end;

-- RESET
rule "clk reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for t: tag_t do
    if read[t].left > 0 then
      assert old_read[t].left = 0 "two resets in one round trip";
      old_read[t] := read[t];
      read[t].left := 0;
      undefine read[t].serial;
    end;
  end;
  undefine tag;
  undefine line;
  head := 0;
  outstanding := 0;
  undefine cut;
  cut.valid := false;
  for q: qp_t do
    in_error[q] := false;
    epoch[q] := 0;
  end;
  quiet := true;
end;

rule "quiet period ends"
  quiet & (!QUIET_UNTIL_DRAINED | forall t: tag_t do old_read[t].left = 0 endforall)
==>
begin
  quiet := false;
end;

rule "run complete"
  requests = REQUESTS & !cut.valid & outstanding = 0 & !quiet
  & (forall t: tag_t do read[t].left = 0 & old_read[t].left = 0 endforall)
==>
begin
end;

-- INVARIANTS
invariant "outstanding within limit"
  outstanding <= TAG_LIMIT;

invariant "at most two epochs live per queue pair"
  forall i: 0..TAGS-1 do
    i < outstanding ->
      (tag[slot(i)].epoch = epoch[tag[slot(i)].qp]
       | (tag[slot(i)].epoch + 1) % 4 = epoch[tag[slot(i)].qp])
  endforall;
