const
  NONE: 2;
  QPS: 2;
  TAGS: 3;
  TAG_LIMIT: 2;
  BEATS: 2;                   -- most lines one tag reads
  PACKET_TAGS: 2;
  GROUPS: 2;                  -- row groups reached by BEATS lines (beat[1:0])
  SKID: 2;
  MSN_MOD: 2;                 -- an MSN that missed one update differs

  -- fixes found by this model, each false reproduces its counterexample
  BEAT_BYPASS: true;          -- index stage counts the line in the write stage
  RECORD_QUALIFIED: true;     -- tag table data used only if written before the read
  FREE_AFTER_READ: true;      -- a tag is freed at the edge of its last staging read
  CLAIM_WHILE_STALLED: true;  -- an uncaptured read keeps its row group
  MSN_WAIT: true;             -- no packet start while a context write-back is due

type
  qp_t: 0..QPS-1;
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  beat_t: 0..BEATS-1;
  beats_t: 0..BEATS;
  group_t: 0..GROUPS-1;
  serial_t: 0..2;             -- generation of a tag's issue, 2 names none
  msn_t: 0..MSN_MOD-1;
  ntags_t: 1..PACKET_TAGS;

  record_entry: record        -- tag table row
    qp: qp_t;
    tags: ntags_t;
    message_last: boolean;
    serial: serial_t;         -- ghost
  end;

  line_entry: record          -- staged line, ghost identity of its data
    serial: serial_t;
    beat: beat_t;
  end;

  cpl_entry: record
    tag: tag_t;
    serial: serial_t;
  end;

  write_entry: record
    valid: boolean;
    tag: tag_t;
    beat: beat_t;
    serial: serial_t;
  end;

  read_entry: record          -- staging read waiting for capture in stage 1
    valid: boolean;
    group: group_t;
    serial: serial_t;
    beat: beat_t;
  end;

var
  -- segmenter
  seg_tags: 0..PACKET_TAGS-1; -- tags issued of the current packet
  seg_ntags: ntags_t;

  -- tag table, two-port register file
  table: array [tag_t] of record_entry;
  table_data: record_entry;   -- read data, one cycle after the address
  table_address: tag_t;
  table_valid: boolean;

  -- tag state flops
  expected: array [tag_t] of beats_t;
  landed: array [tag_t] of beats_t;
  serial_of: array [tag_t] of serial_t;  -- ghost
  head: tag_t;
  outstanding: count_t;

  -- host
  host_left: array [tag_t] of beats_t;
  host_serial: array [tag_t] of serial_t;

  -- ingress
  skid: array [0..SKID-1] of cpl_entry;
  skid_count: 0..SKID;
  write: write_entry;

  -- staging, one single-port macro column per row group
  line: array [tag_t] of array [beat_t] of line_entry;
  dout: array [group_t] of line_entry;   -- macro output latch

  -- release
  busy: boolean;              -- a packet is streaming its reads
  packet_head: tag_t;
  packet_tags: ntags_t;
  packet_serial: array [0..PACKET_TAGS-1] of serial_t;
  read_index: 0..PACKET_TAGS-1;
  read_beat: beat_t;
  read: read_entry;

  -- context
  context: array [qp_t] of msn_t;
  writeback_valid: boolean;   -- due from the cycle after the read
  writeback_qp: qp_t;
  writeback_msn: msn_t;
  messages: array [qp_t] of msn_t;       -- ghost, last and only packets started

function slot(i: count_t): tag_t;
begin
  return (head + i) % TAGS;
end;

function in_flight(t: tag_t): boolean;
begin
  for i: 0..TAGS-1 do
    if i < outstanding & slot(i) = t then
      return true;
    end;
  end;
  return false;
end;

startstate
begin
  seg_tags := 0;
  undefine seg_ntags;
  for t: tag_t do
    table[t].qp := 0;
    table[t].tags := 1;
    table[t].message_last := false;
    table[t].serial := NONE;
    for b: beat_t do
      line[t][b].serial := NONE;
      line[t][b].beat := b;
    end;
    expected[t] := 0;
    landed[t] := 0;
    serial_of[t] := NONE;
    host_left[t] := 0;
    undefine host_serial[t];
  end;
  table_data := table[0];
  table_address := 0;
  table_valid := false;
  head := 0;
  outstanding := 0;
  undefine skid;
  skid_count := 0;
  undefine write;
  write.valid := false;
  for g: group_t do
    dout[g].serial := NONE;
    dout[g].beat := 0;
  end;
  busy := false;
  undefine packet_head;
  undefine packet_tags;
  undefine packet_serial;
  undefine read_index;
  undefine read_beat;
  undefine read;
  read.valid := false;
  for q: qp_t do
    context[q] := 0;
    messages[q] := 0;
  end;
  writeback_valid := false;
  undefine writeback_qp;
  undefine writeback_msn;
end;

ruleset issue: boolean; beats: beats_t; ntags: ntags_t; message_last: boolean; q: qp_t;
        cpl: 0..TAGS; rsp_tready: boolean do
  rule "clk edge"
    -- segmenter offer
    (issue -> outstanding < TAG_LIMIT)
    & (!issue -> (beats = 0 & ntags = 1 & !message_last & q = 0))
    & (issue & seg_tags > 0 -> (beats > 0 & ntags = 1 & !message_last & q = 0))
    & (beats = 0 -> ntags = 1)
    -- host offer
    & (cpl < TAGS -> host_left[cpl] > 0)
  ==>
  var
    stall: boolean;
    capture: boolean;
    start: boolean;
    n: count_t;
    all_landed: boolean;
    do_read: boolean;
    read_tag: tag_t;
    read_group: group_t;
    claim: boolean;
    claim_group: group_t;
    do_write: boolean;
    pop: boolean;
    pop_tag: tag_t;
    beat: beats_t;
    free: count_t;
    t: tag_t;
    new_read: read_entry;
    new_table_data: record_entry;
    new_table_valid: boolean;
    last_read: boolean;
    next_outstanding: count_t;
  begin
    stall := !rsp_tready;

    -- STAGE 1 CAPTURE
    capture := read.valid & !stall;
    if capture then
      assert dout[read.group].serial = read.serial & dout[read.group].beat = read.beat
        "line captured in stage 1 is not the line read";
    end;

    -- RELEASE START
    start := false;
    n := table_data.tags;
    if !busy & !stall & outstanding > 0 & table_address = head
       & (table_valid | !RECORD_QUALIFIED) & n <= outstanding
       & !(MSN_WAIT & writeback_valid) then
      all_landed := true;
      for i: 0..TAGS-1 do
        if i < n then
          all_landed := all_landed & landed[slot(i)] = expected[slot(i)];
        end;
      end;
      start := all_landed;
    end;
    if start then
      assert table_data.serial = serial_of[head] "tag table row read is not the head's own";
    end;

    -- STAGING READ
    do_read := false;
    free := 0;
    new_read := read;
    if capture then
      new_read.valid := false;
    end;
    if start then
      for i: 0..PACKET_TAGS-1 do
        if i < n then
          packet_serial[i] := serial_of[slot(i)];
        else
          undefine packet_serial[i];
        end;
      end;
      packet_head := head;
      packet_tags := n;
      read_index := 0;
      read_beat := 0;
      if expected[head] > 0 then
        do_read := true;
      else
        free := n;                          -- zero-length packet, one tag
      end;
      if !FREE_AFTER_READ then
        free := n;
      end;
    elsif busy & !stall then
      do_read := true;
    end;

    last_read := false;
    if do_read then
      read_tag := (packet_head + read_index) % TAGS;
      read_group := read_beat % GROUPS;
      new_read.valid := true;
      new_read.group := read_group;
      new_read.serial := packet_serial[read_index];
      new_read.beat := read_beat;
      if read_beat + 1 = expected[read_tag] then
        if FREE_AFTER_READ then
          free := 1;
        end;
        if read_index + 1 = packet_tags then
          last_read := true;
        end;
      end;
    end;

    claim := false;
    claim_group := 0;
    if do_read then
      claim := true;
      claim_group := read_group;
    elsif CLAIM_WHILE_STALLED & read.valid & !capture then
      claim := true;
      claim_group := read.group;
    end;

    -- INGRESS WRITE
    do_write := write.valid & !(claim & claim_group = write.beat % GROUPS);

    -- INGRESS INDEX
    -- The landed count is read here and incremented by the write stage.
    pop := skid_count > 0 & (!write.valid | do_write);
    if pop then
      pop_tag := skid[0].tag;
      beat := landed[pop_tag];
      if BEAT_BYPASS & do_write & write.tag = pop_tag then
        beat := beat + 1;
      end;
      assert in_flight(pop_tag) & beat < expected[pop_tag] "line of an outstanding read discarded";
    end;

    -- CONTEXT PORT
    if start then
      assert !(writeback_valid & writeback_qp = table_data.qp)
        "MSN read before the previous packet's write-back";
      assert context[table_data.qp] = messages[table_data.qp] "stale MSN";
      if table_data.message_last then
        messages[table_data.qp] := (messages[table_data.qp] + 1) % MSN_MOD;
      end;
    end;
    if writeback_valid & !start then
      context[writeback_qp] := writeback_msn;
      writeback_valid := false;
      undefine writeback_qp;
      undefine writeback_msn;
    end;
    if start & table_data.message_last then
      assert !writeback_valid "two write-backs due";
      writeback_valid := true;
      writeback_qp := table_data.qp;
      writeback_msn := (context[table_data.qp] + 1) % MSN_MOD;
    end;

    -- STAGING ACCESS AT THE EDGE
    if do_read then
      dout[read_group] := line[read_tag][read_beat];
    end;
    if do_write then
      dout[write.beat % GROUPS] := line[write.tag][write.beat];
      line[write.tag][write.beat].serial := write.serial;
      line[write.tag][write.beat].beat := write.beat;
      landed[write.tag] := landed[write.tag] + 1;
    end;

    if do_write then
      write.valid := false;
    end;
    if pop then
      write.valid := true;
      write.tag := pop_tag;
      write.beat := beat;
      write.serial := skid[0].serial;
      skid[0] := skid[1];
      undefine skid[1];
      skid_count := skid_count - 1;
    end;
    if !write.valid then
      undefine write;
      write.valid := false;
    end;

    -- COMPLETION LINE
    -- cpl_tready is low while the skid buffer is full at the start of the cycle.
    if cpl < TAGS & skid_count + (pop ? 1 : 0) < SKID then
      skid[skid_count].tag := cpl;
      skid[skid_count].serial := host_serial[cpl];
      skid_count := skid_count + 1;
      host_left[cpl] := host_left[cpl] - 1;
      if host_left[cpl] = 0 then
        undefine host_serial[cpl];
      end;
    end;

    -- RELEASE STATE
    read := new_read;
    if !read.valid then
      undefine read;
      read.valid := false;
    end;
    if start then
      busy := do_read & !last_read;
    elsif do_read & last_read then
      busy := false;
    end;
    if do_read & !last_read then
      if read_beat + 1 = expected[read_tag] then
        read_index := read_index + 1;
        read_beat := 0;
      else
        read_beat := read_beat + 1;
      end;
    end;
    if !busy then
      undefine packet_head;
      undefine packet_tags;
      undefine packet_serial;
      undefine read_index;
      undefine read_beat;
    end;
    -- Rows and counts of a freed tag are read again only by the unfixed
    -- release, so they are cleared for the state count.
    for i: 0..TAGS-1 do
      if i < free then
        t := slot(i);
        table[t].qp := 0;
        table[t].tags := 1;
        table[t].message_last := false;
        table[t].serial := NONE;
        if FREE_AFTER_READ then
          expected[t] := 0;
          landed[t] := 0;
          serial_of[t] := NONE;
          for b: beat_t do
            line[t][b].serial := NONE;
            line[t][b].beat := b;
          end;
        end;
      end;
    end;
    head := (head + free) % TAGS;
    outstanding := outstanding - free;

    -- TAG TABLE READ, ADDRESS OF THE NEXT HEAD
    -- The write below lands at this edge, so the read returns the old row.
    new_table_data := table[head];
    new_table_valid := outstanding > 0;

    -- SEGMENTER ISSUE
    if issue then
      t := slot(outstanding);
      assert host_left[t] = 0 "tag reissued before its last line landed";
      if seg_tags = 0 then
        seg_ntags := ntags;
        table[t].qp := q;
        table[t].tags := ntags;
        table[t].message_last := message_last;
      else
        table[t] := table[(t + TAGS - 1) % TAGS];
      end;
      serial_of[t] := serial_of[t] = 0 ? 1 : 0;
      table[t].serial := serial_of[t];
      expected[t] := beats;
      landed[t] := 0;
      host_left[t] := beats;
      if beats > 0 then
        host_serial[t] := serial_of[t];
      end;
      outstanding := outstanding + 1;
      if seg_tags + 1 = seg_ntags then
        seg_tags := 0;
        undefine seg_ntags;
      else
        seg_tags := seg_tags + 1;
      end;
    end;

    table_data := new_table_data;
    table_address := head;
    table_valid := new_table_valid;
    if RECORD_QUALIFIED & !table_valid then
      table_data.qp := 0;
      table_data.tags := 1;
      table_data.message_last := false;
      table_data.serial := NONE;
    end;

    -- An output latch matters only while its read waits for capture.
    for g: group_t do
      if !(read.valid & read.group = g) then
        dout[g].serial := NONE;
        dout[g].beat := 0;
      end;
    end;
  end;
end;

liveness "the release empties"
  outstanding = 0 & !busy & !read.valid & !writeback_valid;
