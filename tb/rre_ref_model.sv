package rre_ref_model;

  localparam int TAGS = 128;
  localparam int QUIET_CYCLES = 2048;
  localparam int PACKET_BYTES = 4096;
  localparam bit [31:0] BLOCK_ID = 32'h5252_4501;

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_TAG_LIMIT = 16'h000C;
  localparam bit [15:0] ADDR_ECC_INJECT = 16'h0010;
  localparam bit [15:0] ADDR_QP_CLEAR = 16'h0014;
  localparam bit [15:0] ADDR_OUTSTANDING = 16'h0018;
  localparam bit [15:0] ADDR_CTX_QP = 16'h0020;
  localparam bit [15:0] ADDR_CTX_DEST_QP = 16'h0024;
  localparam bit [15:0] ADDR_CTX_PKEY = 16'h0028;
  localparam bit [15:0] ADDR_CTX_MSN = 16'h002C;
  localparam bit [15:0] ADDR_CTX_CMD = 16'h0030;
  localparam bit [15:0] ADDR_COUNTERS = 16'h0040;
  localparam bit [15:0] ADDR_QP_ENABLE = 16'h0080;
  localparam bit [15:0] ADDR_QP_ERROR = 16'h00A0;

  localparam int CNT_DESC = 0;
  localparam int CNT_DESC_DROPPED = 1;
  localparam int CNT_HOST_READS = 2;
  localparam int CNT_CPL_LANDED = 3;
  localparam int CNT_CPL_DISCARDED = 4;
  localparam int CNT_PACKETS = 5;
  localparam int CNT_NAKS = 6;
  localparam int CNT_STOMPS = 7;
  localparam int CNT_DRAINED = 8;
  localparam int CNT_ECC_CORRECTED = 9;
  localparam int CNT_ECC_UNCORRECTABLE = 10;
  localparam int COUNTERS = 11;

  localparam byte unsigned OP_FIRST = 8'h0D;
  localparam byte unsigned OP_MIDDLE = 8'h0E;
  localparam byte unsigned OP_LAST = 8'h0F;
  localparam byte unsigned OP_ONLY = 8'h10;
  localparam byte unsigned OP_ACK = 8'h11;

  typedef enum int {PENDING, SENT, NAKED, STOMPED, DRAINED} outcome_t;

  typedef struct {
    int request;
    bit [7:0] qp;
    bit [23:0] psn;
    longint unsigned addr;
    int bytes;
    bit [1:0] epoch;
    byte unsigned opcode;
    int first_read;
    int reads;
    outcome_t outcome;
    int stomp_beat;
    longint first_beat_cycle;
    int beats_seen;
  } packet_t;

  typedef struct {
    int packet;
    bit [7:0] qp;
    bit [6:0] tag;
    longint unsigned addr;
    int beats;
    int landed;
    bit issued;
    bit poisoned;
  } read_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0] keep;
    bit last;
    bit stomp;
    bit check_data;
    int packet;
    int beat;
    int payload;
  } beat_t;

  typedef struct {
    bit [7:0] qp;
    bit [1:0] cause;
    int packet;
  } event_t;

  // ERROR REPORTING
  int errors;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  // STATE
  longint cycle;
  longint release_cycle;
  bit in_reset;
  int resets_seen;

  packet_t packets[int];
  int packet_count;
  int next_evaluate;
  int request_count;
  read_t reads[int];
  int read_count;
  bit [511:0] line_data[int];
  int line_inject[int];
  int read_fifo[$];
  int tag_read[TAGS];
  int next_tag;
  int unlanded;                                // issued reads still waiting for lines
  beat_t expected_beats[$];
  event_t expected_events[$];

  bit ctrl_enable;
  int tag_limit;
  int tag_limit_previous;
  longint tag_limit_changed;
  bit [4:0] ecc_inject;
  bit [7:0] ctx_qp;
  bit [23:0] ctx_dest;
  bit [15:0] ctx_pkey;
  bit [23:0] ctx_msn;
  bit [31:0] qp_enable[8];
  bit qp_error[256];
  bit [1:0] qp_epoch[256];
  bit [23:0] context_dest[256];
  bit [15:0] context_pkey[256];
  bit [23:0] context_msn[256];
  bit context_known[256];
  int unsigned counters[COUNTERS];

  // context write under traffic, for one queue pair at a time
  bit switch_open;
  bit [7:0] switch_qp;
  bit switch_taken;                            // a packet has carried the new context
  longint switch_request_cycle;
  longint switch_ack_cycle;
  bit [23:0] switch_old_dest;
  bit [15:0] switch_old_pkey;
  bit [23:0] switch_old_msn;
  bit [23:0] switch_new_dest;
  bit [15:0] switch_new_pkey;
  bit [23:0] switch_new_msn;
  int switch_old_packets;
  int switch_new_packets;
  int switch_after_ack;
  longint reg_ack_cycle;                       // clk cycle in which reg_ack last rose
  bit [23:0] sent_msn[256];                    // MSN as left by the packets started on rsp_

  // statistics for the workload figures
  longint payload_bytes_seen;
  int largest_full_packet_cycles;

  // RESET
  function automatic void reset_clk_domain();
    in_reset = 1;
    resets_seen++;
    packets.delete();
    reads.delete();
    line_data.delete();
    line_inject.delete();
    read_fifo.delete();
    expected_beats.delete();
    expected_events.delete();
    next_evaluate = packet_count;
    foreach (tag_read[t])
      tag_read[t] = -1;
    next_tag = 0;
    unlanded = 0;
    ctrl_enable = 0;
    tag_limit = 128;
    tag_limit_previous = 128;
    ecc_inject = 0;
    ctx_qp = 0;
    ctx_dest = 0;
    ctx_pkey = 0;
    ctx_msn = 0;
    foreach (qp_enable[n])
      qp_enable[n] = 0;
    foreach (qp_error[q]) begin
      qp_error[q] = 0;
      qp_epoch[q] = 0;
    end
    foreach (counters[i])
      counters[i] = 0;
  endfunction

  function automatic void release_clk_domain();
    in_reset = 0;
    release_cycle = cycle;
  endfunction

  // The context memory keeps its contents through rst_n, but a write-back of an
  // MSN can be cut by the reset, so software rewrites it afterwards.
  function automatic void forget_context(int qp);
    context_known[qp] = 0;
  endfunction

  function automatic void tick();
    cycle++;
  endfunction

  function automatic bit quiet();
    return cycle - release_cycle < QUIET_CYCLES;
  endfunction

  // REQUEST INTAKE
  function automatic bit qp_enabled(bit [7:0] qp);
    return qp_enable[qp[7:5]][qp[4:0]];
  endfunction

  function automatic void on_desc(bit [127:0] data);
    bit [7:0] qp = data[7:0];
    bit [23:0] psn = data[31:8];
    longint unsigned addr = data[95:32];
    longint unsigned length = data[127:96];
    int count;

    counters[CNT_DESC]++;
    if (!qp_enabled(qp)) begin
      counters[CNT_DESC_DROPPED]++;
      return;
    end

    count = length == 0 ? 1 : int'((length + PACKET_BYTES - 1) / PACKET_BYTES);
    for (int k = 0; k < count; k++) begin
      packet_t packet;
      longint unsigned start = addr + longint'(k) * PACKET_BYTES;
      longint unsigned stop = addr + longint'(k + 1) * PACKET_BYTES;
      if (stop > addr + length)
        stop = addr + length;
      packet.request = request_count;
      packet.qp = qp;
      packet.psn = psn + 24'(k);
      packet.addr = start;
      packet.bytes = int'(stop - start);
      packet.epoch = qp_epoch[qp];
      if (count == 1)
        packet.opcode = OP_ONLY;
      else if (k == 0)
        packet.opcode = OP_FIRST;
      else if (k == count - 1)
        packet.opcode = OP_LAST;
      else
        packet.opcode = OP_MIDDLE;
      packet.first_read = read_count;
      packet.reads = 0;
      packet.outcome = PENDING;
      packet.stomp_beat = -1;
      packet.first_beat_cycle = -1;
      packet.beats_seen = 0;

      // one host read per 512-byte block, widened to lines
      if (packet.bytes == 0) begin
        next_tag = (next_tag + 1) % TAGS;
      end else begin
        longint unsigned block = start & ~longint'(511);
        while (block < stop) begin
          read_t read;
          longint unsigned first = start > block ? start : block;
          longint unsigned last = stop < block + 512 ? stop : block + 512;
          read.packet = packet_count;
          read.qp = qp;
          read.tag = 7'(next_tag);
          read.addr = first & ~longint'(63);
          read.beats = int'(((last - 1) >> 6) - (first >> 6) + 1);
          read.landed = 0;
          read.issued = 0;
          read.poisoned = 0;
          reads[read_count] = read;
          read_fifo.push_back(read_count);
          read_count++;
          packet.reads++;
          next_tag = (next_tag + 1) % TAGS;
          block += 512;
        end
      end
      packets[packet_count] = packet;
      packet_count++;
    end
    request_count++;
  endfunction

  // HOST READS
  function automatic int unlanded_reads();
    return unlanded;
  endfunction

  function automatic void on_hrd(bit [6:0] tag, bit [63:0] addr, bit [3:0] beats);
    int r;
    int old;
    int limit;
    if (cycle - release_cycle < QUIET_CYCLES)
      fail($sformatf("host read tag %0d issued %0d cycles after rst_n ended, expected none within %0d",
                     tag, cycle - release_cycle, QUIET_CYCLES));
    if (read_fifo.size() == 0) begin
      fail($sformatf("unexpected host read tag %0d addr %h beats %0d, no read expected", tag, addr, beats));
      return;
    end
    r = read_fifo.pop_front();
    if (tag != reads[r].tag || addr != reads[r].addr || beats != 4'(reads[r].beats))
      fail($sformatf("host read: expected tag %0d addr %h beats %0d (packet PSN %h QP %0d), seen tag %0d addr %h beats %0d",
                     reads[r].tag, reads[r].addr, reads[r].beats, packets[reads[r].packet].psn,
                     packets[reads[r].packet].qp, tag, addr, beats));
    old = tag_read[reads[r].tag];
    if (old >= 0 && reads.exists(old)) begin
      if (reads[old].landed < reads[old].beats)
        fail($sformatf("tag %0d reissued while %0d of its %0d lines are still expected",
                       tag, reads[old].beats - reads[old].landed, reads[old].beats));
      reads.delete(old);
    end
    tag_read[reads[r].tag] = r;
    reads[r].issued = 1;
    unlanded++;
    counters[CNT_HOST_READS]++;

    limit = tag_limit;
    if (cycle - tag_limit_changed < 200 && tag_limit_previous > limit)
      limit = tag_limit_previous;
    if (unlanded_reads() > limit)
      fail($sformatf("host read tag %0d leaves %0d tags waiting for lines, above TAG_LIMIT %0d",
                     tag, unlanded_reads(), limit));
  endfunction

  // COMPLETIONS
  function automatic void on_cpl(bit [6:0] tag, bit poison, bit [511:0] data);
    int r = tag_read[tag];
    int key;
    if (r < 0 || !reads.exists(r) || reads[r].landed >= reads[r].beats) begin
      counters[CNT_CPL_DISCARDED]++;
      return;
    end
    key = r * 8 + reads[r].landed;
    line_data[key] = data;
    if (poison)
      reads[r].poisoned = 1;
    if (ecc_inject[1:0] != 0) begin
      line_inject[key] = ecc_inject[1] ? (32 | int'(ecc_inject[4:2])) : (16 | int'(ecc_inject[4:2]));
      $display("ECC injection lands on line %0d of tag %0d, %s", reads[r].landed, tag, packet_name(reads[r].packet));
      ecc_inject[1:0] = 0;
    end
    reads[r].landed++;
    if (reads[r].landed == reads[r].beats)
      unlanded--;
    counters[CNT_CPL_LANDED]++;
  endfunction

  // Tells the host model that a line sent now for this tag must be discarded,
  // because another read of its packet cannot complete first.
  function automatic bit packet_waits_on_other_read(bit [6:0] tag);
    int r = tag_read[tag];
    int p;
    if (r < 0 || !reads.exists(r) || !reads[r].issued)
      return 0;
    p = reads[r].packet;
    if (!packets.exists(p))
      return 0;
    for (int o = packets[p].first_read; o < packets[p].first_read + packets[p].reads; o++)
      if (o != r && (!reads.exists(o) || !reads[o].issued || reads[o].landed < reads[o].beats))
        return 1;
    return 0;
  endfunction

  // Tags taken by the packets not yet sent or drained, which sit just behind next_tag.
  function automatic int tags_held();
    int count = 0;
    foreach (packets[p])
      count += packets[p].reads > 0 ? packets[p].reads : 1;
    return count;
  endfunction

  // RELEASE
  function automatic bit packet_landed(int p);
    for (int r = packets[p].first_read; r < packets[p].first_read + packets[p].reads; r++)
      if (!reads.exists(r) || !reads[r].issued || reads[r].landed < reads[r].beats)
        return 0;
    return 1;
  endfunction

  function automatic void put_header(ref byte unsigned header[16], input byte unsigned opcode, input int payload,
                                     input bit [7:0] qp, input bit [23:0] psn, input bit [23:0] msn,
                                     input byte unsigned syndrome);
    int pad = (opcode == OP_LAST || opcode == OP_ONLY) ? (4 - payload % 4) % 4 : 0;
    header[0] = opcode;
    header[1] = byte'(pad << 4);
    header[2] = context_pkey[qp][15:8];
    header[3] = context_pkey[qp][7:0];
    header[4] = 0;
    header[5] = context_dest[qp][23:16];
    header[6] = context_dest[qp][15:8];
    header[7] = context_dest[qp][7:0];
    header[8] = 0;
    header[9] = psn[23:16];
    header[10] = psn[15:8];
    header[11] = psn[7:0];
    header[12] = syndrome;
    header[13] = msn[23:16];
    header[14] = msn[15:8];
    header[15] = msn[7:0];
  endfunction

  function automatic void push_nak(int p);
    byte unsigned header[16];
    beat_t beat;
    bit [7:0] qp = packets[p].qp;
    put_header(header, OP_ACK, 0, qp, packets[p].psn, context_msn[qp], 8'h63);
    beat.data = '0;
    for (int i = 0; i < 16; i++)
      beat.data[8*i +: 8] = header[i];
    beat.keep = 64'hFFFF;
    beat.last = 1;
    beat.stomp = 0;
    beat.check_data = 1;
    beat.packet = p;
    beat.beat = 0;
    beat.payload = 0;
    expected_beats.push_back(beat);
  endfunction

  function automatic void push_packet(int p);
    byte unsigned header[16];
    int header_bytes;
    int total;
    int beats;
    int stomp_line = -1;
    int lines[$];
    longint unsigned first_line;
    bit [7:0] qp = packets[p].qp;
    bit [23:0] msn = context_msn[qp];
    byte unsigned opcode = packets[p].opcode;

    if (opcode == OP_LAST || opcode == OP_ONLY) begin
      msn = msn + 1;
      context_msn[qp] = msn;
    end
    put_header(header, opcode, packets[p].bytes, qp, packets[p].psn, msn, 8'h1F);
    header_bytes = opcode == OP_MIDDLE ? 12 : 16;
    total = header_bytes + packets[p].bytes;
    beats = (total + 63) / 64;
    first_line = packets[p].addr >> 6;

    // lines in address order, and the first uncorrectable one
    for (int r = packets[p].first_read; r < packets[p].first_read + packets[p].reads; r++)
      for (int i = 0; i < reads[r].beats; i++)
        lines.push_back(r * 8 + i);
    foreach (lines[l]) begin
      if (line_inject.exists(lines[l]) && (line_inject[lines[l]] & 32) && stomp_line < 0)
        stomp_line = l;
    end
    foreach (lines[l])
      if (line_inject.exists(lines[l]) && (line_inject[lines[l]] & 16) && (stomp_line < 0 || l <= stomp_line))
        counters[CNT_ECC_CORRECTED]++;
    if (stomp_line >= 0) begin
      longint unsigned line_addr = (first_line + longint'(stomp_line)) << 6;
      longint unsigned offset = line_addr > packets[p].addr ? line_addr - packets[p].addr : 0;
      packets[p].stomp_beat = int'((header_bytes + offset) / 64);
      counters[CNT_ECC_UNCORRECTABLE]++;
    end

    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      int count = total - 64 * b >= 64 ? 64 : total - 64 * b;
      int cached = -1;
      bit [511:0] line;
      beat.data = '0;
      beat.keep = '0;
      beat.payload = 0;
      for (int i = 0; i < count; i++) begin
        int index = 64 * b + i;
        byte unsigned value;
        if (index < header_bytes) begin
          value = header[index];
        end else begin
          longint unsigned a = packets[p].addr + longint'(index - header_bytes);
          int l = int'((a >> 6) - first_line);
          if (l != cached) begin
            line = line_data[lines[l]];
            cached = l;
          end
          value = line[8*int'(a & 63) +: 8];
          beat.payload++;
        end
        beat.data[8*i +: 8] = value;
        beat.keep[i] = 1;
      end
      beat.last = b == beats - 1;
      beat.stomp = 0;
      beat.check_data = 1;
      beat.packet = p;
      beat.beat = b;
      if (b == packets[p].stomp_beat) begin
        if (!beat.last)
          beat.keep = '1;
        beat.last = 1;
        beat.stomp = 1;
        beat.check_data = 0;
        beat.payload = 0;
        expected_beats.push_back(beat);
        break;
      end
      expected_beats.push_back(beat);
    end
  endfunction

  // Decides every packet at the head whose lines have all landed, in issue order.
  function automatic void evaluate();
    while (next_evaluate < packet_count) begin
      int p = next_evaluate;
      bit [7:0] qp;
      bit poisoned = 0;
      if (!packets.exists(p)) begin
        next_evaluate++;
        continue;
      end
      if (!packet_landed(p))
        break;
      qp = packets[p].qp;
      for (int r = packets[p].first_read; r < packets[p].first_read + packets[p].reads; r++)
        poisoned |= reads[r].poisoned;

      if (qp_error[qp] || packets[p].epoch != qp_epoch[qp]) begin
        packets[p].outcome = DRAINED;
        counters[CNT_DRAINED]++;
      end else if (!context_known[qp]) begin
        fail($sformatf("bench: QP %0d sends a packet before its context was written", qp));
      end else if (poisoned) begin
        packets[p].outcome = NAKED;
        push_nak(p);
        qp_error[qp] = 1;
        expected_events.push_back('{qp: qp, cause: 2'd1, packet: p});
      end else begin
        push_packet(p);
        if (packets[p].stomp_beat >= 0) begin
          packets[p].outcome = STOMPED;
          qp_error[qp] = 1;
          expected_events.push_back('{qp: qp, cause: 2'd2, packet: p});
        end else begin
          packets[p].outcome = SENT;
        end
      end

      for (int r = packets[p].first_read; r < packets[p].first_read + packets[p].reads; r++)
        for (int i = 0; i < 8; i++) begin
          line_data.delete(r * 8 + i);
          line_inject.delete(r * 8 + i);
        end
      if (packets[p].outcome == DRAINED)
        packets.delete(p);
      next_evaluate++;
    end
  endfunction

  // RESPONSES
  function automatic string byte_diff(bit [511:0] expected, bit [511:0] seen, bit [63:0] keep);
    for (int i = 0; i < 64; i++)
      if (keep[i] && expected[8*i +: 8] != seen[8*i +: 8])
        return $sformatf("first differing byte lane %0d: expected %h, seen %h", i, expected[8*i +: 8], seen[8*i +: 8]);
    return "";
  endfunction

  function automatic string packet_name(int p);
    if (!packets.exists(p))
      return $sformatf("packet %0d", p);
    return $sformatf("QP %0d PSN %h (addr %h, %0d bytes, opcode %h)", packets[p].qp, packets[p].psn,
                     packets[p].addr, packets[p].bytes, packets[p].opcode);
  endfunction

  // CONTEXT WRITE UNDER TRAFFIC
  // A CTX_CMD write lands in the context memory somewhere between its request and its acknowledge, so
  // a packet of its queue pair that starts in between may carry the old or the new context. Each
  // context keeps its own MSN chain. Once one packet has carried the new context no later one carries
  // the old, and every packet that starts after reg_ack rose carries the new. The header fields of that
  // queue pair are chosen here, at the packet's first beat, because the beats were built at its decision.
  function automatic void open_context_switch();
    switch_open = 1;
    switch_qp = ctx_qp;
    switch_taken = 0;
    switch_request_cycle = cycle;
    switch_ack_cycle = -1;
    switch_old_dest = context_dest[ctx_qp];
    switch_old_pkey = context_pkey[ctx_qp];
    switch_old_msn = sent_msn[ctx_qp];
    switch_new_dest = ctx_dest;
    switch_new_pkey = ctx_pkey;
    switch_new_msn = ctx_msn;
    switch_old_packets = 0;
    switch_new_packets = 0;
    switch_after_ack = 0;
  endfunction

  // Called with no packet of the queue pair left to send.
  function automatic void close_context_switch();
    if (!switch_open)
      return;
    switch_open = 0;
    context_dest[switch_qp] = switch_new_dest;
    context_pkey[switch_qp] = switch_new_pkey;
    context_msn[switch_qp] = switch_new_msn;
    sent_msn[switch_qp] = switch_new_msn;
    context_known[switch_qp] = 1;
  endfunction

  function automatic bit [511:0] with_context(bit [511:0] data, bit [23:0] dest, bit [15:0] pkey, bit [23:0] msn,
                                              bit aeth);
    data[8*2 +: 8] = pkey[15:8];
    data[8*3 +: 8] = pkey[7:0];
    data[8*5 +: 8] = dest[23:16];
    data[8*6 +: 8] = dest[15:8];
    data[8*7 +: 8] = dest[7:0];
    if (aeth) begin
      data[8*13 +: 8] = msn[23:16];
      data[8*14 +: 8] = msn[15:8];
      data[8*15 +: 8] = msn[7:0];
    end
    return data;
  endfunction

  function automatic string context_text(bit [23:0] dest, bit [15:0] pkey, bit [23:0] msn, bit aeth);
    return aeth ? $sformatf("DestQP %h P_Key %h MSN %h", dest, pkey, msn) : $sformatf("DestQP %h P_Key %h", dest, pkey);
  endfunction

  function automatic void start_packet(int p, ref beat_t beat, input bit [511:0] data);
    byte unsigned opcode = beat.data[7:0];
    bit aeth = opcode != OP_MIDDLE;
    bit ends = opcode == OP_LAST || opcode == OP_ONLY;
    bit [23:0] old_msn;
    bit [23:0] new_msn;
    bit [511:0] old_data;
    bit [511:0] new_data;
    bit [511:0] fields;
    bit old_allowed;
    bit new_allowed;
    bit old_fits;
    bit new_fits;
    bit [7:0] qp = packets[p].qp;

    if (!(switch_open && qp == switch_qp)) begin
      if (ends && (packets[p].outcome == SENT || packets[p].outcome == STOMPED))
        sent_msn[qp] = {beat.data[8*13 +: 8], beat.data[8*14 +: 8], beat.data[8*15 +: 8]};
      return;
    end

    ends &= packets[p].outcome == SENT || packets[p].outcome == STOMPED;
    old_msn = switch_old_msn + 24'(ends);
    new_msn = switch_new_msn + 24'(ends);
    old_data = with_context(beat.data, switch_old_dest, switch_old_pkey, old_msn, aeth);
    new_data = with_context(beat.data, switch_new_dest, switch_new_pkey, new_msn, aeth);
    fields = with_context('0, '1, '1, '1, aeth);
    old_fits = (data & fields) == (old_data & fields);
    new_fits = (data & fields) == (new_data & fields);
    old_allowed = !switch_taken && (switch_ack_cycle < 0 || cycle <= switch_ack_cycle);
    new_allowed = cycle > switch_request_cycle;

    if (beat.check_data && new_fits && new_allowed || !beat.check_data && switch_taken) begin
      beat.data = new_data;
      switch_taken = 1;
      switch_new_msn = new_msn;
      switch_new_packets++;
    end else if (beat.check_data && old_fits && old_allowed || !beat.check_data) begin
      beat.data = old_data;
      switch_old_msn = old_msn;
      switch_old_packets++;
    end else begin
      beat.data = old_allowed ? old_data : new_data;
      fail($sformatf("%s starts %0s and carries %s, expected %s%s", packet_name(p),
                     switch_ack_cycle >= 0 ? $sformatf("%0d cycles after the CTX_CMD write's reg_ack", cycle - switch_ack_cycle)
                                           : $sformatf("%0d cycles after the CTX_CMD write was requested", cycle - switch_request_cycle),
                     context_text({data[8*5 +: 8], data[8*6 +: 8], data[8*7 +: 8]}, {data[8*2 +: 8], data[8*3 +: 8]},
                                  {data[8*13 +: 8], data[8*14 +: 8], data[8*15 +: 8]}, aeth),
                     old_allowed ? {"the old context ", context_text(switch_old_dest, switch_old_pkey, old_msn, aeth), " or "} : "",
                     {"the new context ", context_text(switch_new_dest, switch_new_pkey, new_msn, aeth)}));
    end
    if (switch_ack_cycle >= 0 && cycle > switch_ack_cycle)
      switch_after_ack++;
  endfunction

  function automatic void on_rsp(bit [511:0] data, bit [63:0] keep, bit last, bit stomp);
    beat_t beat;
    int p;
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected response beat (keep %h last %b stomp %b, bytes 0-15 %h), no packet expected",
                     keep, last, stomp, data[127:0]));
      return;
    end
    beat = expected_beats.pop_front();
    p = beat.packet;
    if (beat.beat == 0 && packets.exists(p))
      start_packet(p, beat, data);
    if (keep != beat.keep || last != beat.last)
      fail($sformatf("%s beat %0d: expected keep %h last %b, seen keep %h last %b",
                     packet_name(p), beat.beat, beat.keep, beat.last, keep, last));
    if (last && stomp != beat.stomp)
      fail($sformatf("%s beat %0d: expected stomp %b, seen %b", packet_name(p), beat.beat, beat.stomp, stomp));
    if (beat.check_data && (data & keep_mask(beat.keep)) != (beat.data & keep_mask(beat.keep)))
      fail($sformatf("%s beat %0d: data mismatch, %s", packet_name(p), beat.beat,
                     byte_diff(beat.data, data, beat.keep)));
    payload_bytes_seen += beat.payload;
    if (packets.exists(p)) begin
      if (beat.beat == 0)
        packets[p].first_beat_cycle = cycle;
      packets[p].beats_seen++;
      if (beat.last) begin
        if (packets[p].outcome == SENT)
          counters[CNT_PACKETS]++;
        else if (packets[p].outcome == NAKED)
          counters[CNT_NAKS]++;
        else if (packets[p].outcome == STOMPED)
          counters[CNT_STOMPS]++;
        if (packets[p].outcome == SENT && packets[p].bytes == PACKET_BYTES &&
            cycle - packets[p].first_beat_cycle + 1 > largest_full_packet_cycles)
          largest_full_packet_cycles = int'(cycle - packets[p].first_beat_cycle + 1);
        packets.delete(p);
      end
    end
  endfunction

  function automatic bit [511:0] keep_mask(bit [63:0] keep);
    bit [511:0] mask;
    for (int i = 0; i < 64; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic void on_err(bit [7:0] qp, bit [1:0] cause);
    event_t expected;
    if (expected_events.size() == 0) begin
      fail($sformatf("unexpected error event QP %0d cause %0d, none expected", qp, cause));
      return;
    end
    expected = expected_events.pop_front();
    if (qp != expected.qp || cause != expected.cause)
      fail($sformatf("error event: expected QP %0d cause %0d, seen QP %0d cause %0d",
                     expected.qp, expected.cause, qp, cause));
  endfunction

  // Everything accepted has been decided, sent and reported.
  function automatic bit idle();
    if (read_fifo.size() != 0 || next_evaluate != packet_count)
      return 0;
    if (expected_beats.size() != 0 || expected_events.size() != 0)
      return 0;
    return unlanded_reads() == 0;
  endfunction

  function automatic int unsent_packets();
    return packet_count - next_evaluate + int'(expected_beats.size() != 0);
  endfunction

  function automatic int pending_reads_of_qp(bit [7:0] qp);
    int count = 0;
    foreach (read_fifo[i])
      if (reads[read_fifo[i]].qp == qp)
        count++;
    return count;
  endfunction

  function automatic int unissued_reads_of_request(int request);
    int count = 0;
    foreach (read_fifo[i])
      if (packets.exists(reads[read_fifo[i]].packet) && packets[reads[read_fifo[i]].packet].request == request)
        count++;
    return count;
  endfunction

  // The packet and line a host line belongs to, for choosing an ECC target.
  function automatic bit line_in_packet(bit [6:0] tag, int index, output int p, output int first_byte,
                                        output int last_byte);
    int r = tag_read[tag];
    longint unsigned line_addr;
    longint unsigned start;
    longint unsigned stop;
    if (r < 0 || !reads.exists(r) || !packets.exists(reads[r].packet))
      return 0;
    p = reads[r].packet;
    line_addr = reads[r].addr + longint'(index) * 64;
    start = packets[p].addr > line_addr ? packets[p].addr : line_addr;
    stop = packets[p].addr + longint'(packets[p].bytes) < line_addr + 64 ?
           packets[p].addr + longint'(packets[p].bytes) : line_addr + 64;
    first_byte = int'(start - line_addr);
    last_byte = int'(stop - line_addr) - 1;
    return 1;
  endfunction

  // REGISTERS
  function automatic void on_reg_write(bit [15:0] addr, bit [31:0] data);
    bit [15:0] a = {addr[15:2], 2'b00};
    if (a == ADDR_CTRL) begin
      ctrl_enable = data[0];
    end else if (a == ADDR_TAG_LIMIT) begin
      if (cycle - tag_limit_changed > 200 || tag_limit > tag_limit_previous)
        tag_limit_previous = tag_limit;
      tag_limit_changed = cycle;
      tag_limit = clamp_limit(data);
    end else if (a == ADDR_ECC_INJECT) begin
      ecc_inject = data[4:0];
    end else if (a == ADDR_QP_CLEAR) begin
      if (qp_error[data[7:0]]) begin
        qp_error[data[7:0]] = 0;
        qp_epoch[data[7:0]]++;
      end
    end else if (a == ADDR_CTX_QP) begin
      ctx_qp = data[7:0];
    end else if (a == ADDR_CTX_DEST_QP) begin
      ctx_dest = data[23:0];
    end else if (a == ADDR_CTX_PKEY) begin
      ctx_pkey = data[15:0];
    end else if (a == ADDR_CTX_MSN) begin
      ctx_msn = data[23:0];
    end else if (a == ADDR_CTX_CMD) begin
      if (data == 1) begin
        ctx_dest = context_dest[ctx_qp];
        ctx_pkey = context_pkey[ctx_qp];
        ctx_msn = context_msn[ctx_qp];
      end else if (data == 2) begin
        context_dest[ctx_qp] = ctx_dest;
        context_pkey[ctx_qp] = ctx_pkey;
        context_msn[ctx_qp] = ctx_msn;
        context_known[ctx_qp] = 1;
        if (switch_open && switch_qp == ctx_qp)
          switch_ack_cycle = reg_ack_cycle;
        else
          sent_msn[ctx_qp] = ctx_msn;
      end
    end else if (a >= ADDR_COUNTERS && a < ADDR_COUNTERS + 4 * COUNTERS) begin
      counters[(a - ADDR_COUNTERS) >> 2] = 0;
    end else if (a >= ADDR_QP_ENABLE && a < ADDR_QP_ENABLE + 32) begin
      qp_enable[(a - ADDR_QP_ENABLE) >> 2] = data;
    end
  endfunction

  function automatic int clamp_limit(bit [31:0] data);
    int value = int'(data[7:0]);
    return value < 9 ? 9 : value > 128 ? 128 : value;
  endfunction

  // The limit can change in the clk domain before the write is acknowledged.
  function automatic void on_tag_limit_request(bit [31:0] data);
    tag_limit_previous = clamp_limit(data) > tag_limit ? clamp_limit(data) : tag_limit;
    tag_limit_changed = cycle;
  endfunction

  function automatic bit [31:0] expected_read(bit [15:0] addr);
    bit [15:0] a = {addr[15:2], 2'b00};
    if (a == ADDR_ID)
      return BLOCK_ID;
    if (a == ADDR_CTRL)
      return {31'b0, ctrl_enable};
    if (a == ADDR_STATUS)
      return {30'b0, idle(), quiet()};
    if (a == ADDR_TAG_LIMIT)
      return tag_limit;
    if (a == ADDR_ECC_INJECT)
      return {27'b0, ecc_inject};
    if (a == ADDR_OUTSTANDING)
      return 0;
    if (a == ADDR_CTX_QP)
      return {24'b0, ctx_qp};
    if (a == ADDR_CTX_DEST_QP)
      return {8'b0, ctx_dest};
    if (a == ADDR_CTX_PKEY)
      return {16'b0, ctx_pkey};
    if (a == ADDR_CTX_MSN)
      return {8'b0, ctx_msn};
    if (a >= ADDR_COUNTERS && a < ADDR_COUNTERS + 4 * COUNTERS)
      return counters[(a - ADDR_COUNTERS) >> 2];
    if (a >= ADDR_QP_ENABLE && a < ADDR_QP_ENABLE + 32)
      return qp_enable[(a - ADDR_QP_ENABLE) >> 2];
    if (a >= ADDR_QP_ERROR && a < ADDR_QP_ERROR + 32) begin
      bit [31:0] value;
      int n = (a - ADDR_QP_ERROR) >> 2;
      for (int i = 0; i < 32; i++)
        value[i] = qp_error[32 * n + i];
      return value;
    end
    return 0;
  endfunction

  function automatic string register_name(bit [15:0] addr);
    string names[11] = '{"CNT_DESC", "CNT_DESC_DROPPED", "CNT_HOST_READS", "CNT_CPL_LANDED", "CNT_CPL_DISCARDED",
                         "CNT_PACKETS", "CNT_NAKS", "CNT_STOMPS", "CNT_DRAINED", "CNT_ECC_CORRECTED",
                         "CNT_ECC_UNCORRECTABLE"};
    bit [15:0] a = {addr[15:2], 2'b00};
    case (a)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_TAG_LIMIT: return "TAG_LIMIT";
      ADDR_ECC_INJECT: return "ECC_INJECT";
      ADDR_QP_CLEAR: return "QP_CLEAR";
      ADDR_OUTSTANDING: return "OUTSTANDING";
      ADDR_CTX_QP: return "CTX_QP";
      ADDR_CTX_DEST_QP: return "CTX_DEST_QP";
      ADDR_CTX_PKEY: return "CTX_PKEY";
      ADDR_CTX_MSN: return "CTX_MSN";
      ADDR_CTX_CMD: return "CTX_CMD";
      default: ;
    endcase
    if (a >= ADDR_COUNTERS && a < ADDR_COUNTERS + 4 * COUNTERS)
      return names[(a - ADDR_COUNTERS) >> 2];
    if (a >= ADDR_QP_ENABLE && a < ADDR_QP_ENABLE + 32)
      return $sformatf("QP_ENABLE[%0d]", (a - ADDR_QP_ENABLE) >> 2);
    if (a >= ADDR_QP_ERROR && a < ADDR_QP_ERROR + 32)
      return $sformatf("QP_ERROR[%0d]", (a - ADDR_QP_ERROR) >> 2);
    return $sformatf("register %h", a);
  endfunction

  function automatic void initialise();
    foreach (tag_read[t])
      tag_read[t] = -1;
    foreach (context_known[q])
      context_known[q] = 0;
    tag_limit = 128;
    tag_limit_previous = 128;
    release_cycle = -QUIET_CYCLES;
  endfunction

endpackage
