`timescale 1ns/1ps

module rre_tb;

  import rre_ref_model::*;

  localparam int REG_TIMEOUT = 200;            // reg_clk cycles before an access counts as dropped
  localparam real RESET_MIN_NS = 20.0;
  localparam real REG_DRIVE_NS = 0.25;         // register inputs change this long after reg_clk rises

  // CLOCKS
  real period_ns = 0.909;
  real reg_period_ns = 5.0;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 0;
  logic reg_clk = 0;

  // RESETS
  logic rst_n = 1;
  logic reg_rst_n = 1;
  bit started = 0;
  int reg_resets = 0;

  // PORTS
  logic         desc_valid = 0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         hrd_valid;
  logic         hrd_ready;
  logic [6:0]   hrd_tag;
  logic [63:0]  hrd_addr;
  logic [3:0]   hrd_beats;
  logic         cpl_tvalid;
  logic         cpl_tready;
  logic [511:0] cpl_tdata;
  logic [7:0]   cpl_tuser;
  logic         cpl_tlast;
  logic         rsp_tvalid;
  logic         rsp_tready = 1;
  logic [511:0] rsp_tdata;
  logic [63:0]  rsp_tkeep;
  logic         rsp_tlast;
  logic         rsp_stomp;
  logic         err_valid;
  logic [7:0]   err_qp;
  logic [1:0]   err_cause;
  logic         reg_req = 0;
  logic         reg_ack;
  logic         reg_we = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  rre dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .hrd_valid  (hrd_valid),
    .hrd_ready  (hrd_ready),
    .hrd_tag    (hrd_tag),
    .hrd_addr   (hrd_addr),
    .hrd_beats  (hrd_beats),
    .cpl_tvalid (cpl_tvalid),
    .cpl_tready (cpl_tready),
    .cpl_tdata  (cpl_tdata),
    .cpl_tuser  (cpl_tuser),
    .cpl_tlast  (cpl_tlast),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready),
    .rsp_tdata  (rsp_tdata),
    .rsp_tkeep  (rsp_tkeep),
    .rsp_tlast  (rsp_tlast),
    .rsp_stomp  (rsp_stomp),
    .err_valid  (err_valid),
    .err_qp     (err_qp),
    .err_cause  (err_cause),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  rre_host_model host (
    .clk        (clk),
    .rst_n      (rst_n),
    .hrd_valid  (hrd_valid),
    .hrd_ready  (hrd_ready),
    .hrd_tag    (hrd_tag),
    .hrd_addr   (hrd_addr),
    .hrd_beats  (hrd_beats),
    .cpl_tvalid (cpl_tvalid),
    .cpl_tready (cpl_tready),
    .cpl_tdata  (cpl_tdata),
    .cpl_tuser  (cpl_tuser),
    .cpl_tlast  (cpl_tlast)
  );

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    #0.3;
    forever begin
      clk = 1;
      #(clk_high_ns);
      clk = 0;
      #(clk_low_ns);
    end
  end

  initial begin
    #1.37;
    forever begin
      reg_clk = 1;
      #(reg_period_ns / 2.0);
      reg_clk = 0;
      #(reg_period_ns / 2.0);
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle++;

  // RESET APPLICATION
  always @(negedge rst_n)
    if (started) begin
      rre_ref_model::reset_clk_domain();
      reg_resets++;
    end

  always @(posedge rst_n)
    if (started)
      rre_ref_model::release_clk_domain();

  always @(negedge reg_rst_n)
    if (started)
      reg_resets++;

  // Asserts at a random point inside a clk cycle, away from both clocks' edges.
  task automatic pulse_reset(input bit clk_domain, input bit reg_domain, input real length_ns = RESET_MIN_NS);
    real offset;
    @(posedge clk);
    offset = period_ns * (0.1 + 0.8 * $urandom_range(1000) / 1000.0);
    #(offset);
    started = 1;
    if (clk_domain)
      rst_n = 0;
    if (reg_domain)
      reg_rst_n = 0;
    #(length_ns);
    rst_n = 1;
    reg_rst_n = 1;
  endtask

  // DESCRIPTOR SOURCE
  bit [127:0] desc_queue[$];
  int desc_pending[256];
  bit [23:0] next_psn[256];
  int desc_gap_percent = 0;
  longint desc_sent = 0;

  function automatic int packets_of(int unsigned length);
    return length == 0 ? 1 : int'((longint'(length) + PACKET_BYTES - 1) / PACKET_BYTES);
  endfunction

  function automatic void send_read(int qp, longint unsigned addr, int unsigned length);
    desc_queue.push_back({length, addr[63:0], next_psn[qp], 8'(qp)});
    desc_pending[qp]++;
    next_psn[qp] += 24'(packets_of(length));
  endfunction

  function automatic void flush_descriptors();
    foreach (desc_queue[i])
      desc_pending[desc_queue[i][7:0]]--;
    desc_queue.delete();
  endfunction

  always @(posedge clk) begin
    if (desc_valid && desc_ready && rst_n) begin
      desc_sent++;
      desc_pending[desc_data[7:0]]--;
    end
    if (!desc_valid || (desc_ready && rst_n)) begin
      if (desc_queue.size() != 0 && $urandom_range(99) >= desc_gap_percent) begin
        desc_valid <= 1;
        desc_data <= desc_queue.pop_front();
      end else begin
        desc_valid <= 0;
      end
    end
  end

  // RESPONSE READY
  int rsp_ready_percent = 100;
  int rsp_stall_permille = 0;                  // chance of a long stall
  int rsp_stall_left = 0;

  bit stall_position_on = 0;
  int stall_position = 0;                      // beat of the next packet that stalls
  int beat_position = 0;
  bit stall_armed = 0;                         // one stall after a set number of beats of a packet
  int stall_armed_beats = 0;
  int stall_armed_cycles = 0;

  always @(posedge clk) begin
    if (rsp_tvalid && rsp_tready && rst_n) begin
      beat_position = rsp_tlast ? 0 : beat_position + 1;
      if (stall_position_on && beat_position == stall_position + 1) begin
        rsp_stall_left = 1 + stall_position % 3;
        stall_position++;
      end
      if (stall_armed && beat_position == stall_armed_beats) begin
        rsp_stall_left = stall_armed_cycles;
        stall_armed = 0;
      end
    end
    if (rsp_stall_left > 0) begin
      rsp_stall_left--;
      rsp_tready <= 0;
    end else if (rsp_stall_permille > 0 && $urandom_range(999) < rsp_stall_permille) begin
      rsp_stall_left = 20 + $urandom_range(300);
      rsp_tready <= 0;
    end else begin
      rsp_tready <= $urandom_range(99) < rsp_ready_percent;
    end
  end

  // PORT MONITOR
  bit linked = 0;                              // the previous edge was out of reset
  logic previous_hrd_valid;
  logic previous_hrd_ready;
  logic [74:0] previous_hrd;
  logic previous_rsp_valid;
  logic previous_rsp_ready;
  logic [577:0] previous_rsp;
  bit in_packet = 0;
  longint last_activity = 0;
  int events_seen[256];
  int events_total = 0;
  longint first_beat_cycle = -1;
  longint packets_started = 0;
  bit ctrl_write_busy = 0;

  always @(posedge clk) begin
    rre_ref_model::tick();
    if (started && !rst_n) begin
      if (desc_valid && desc_ready)
        fail("desc_ to transfer while rst_n is asserted, expected desc_ready low");
      if (hrd_valid && hrd_ready)
        fail("hrd_ transfer while rst_n is asserted, expected hrd_valid low");
      if (cpl_tvalid && cpl_tready)
        fail("cpl_ transfer while rst_n is asserted, expected cpl_tready low");
      if (rsp_tvalid && rsp_tready)
        fail("rsp_ transfer while rst_n is asserted, expected rsp_tvalid low");
      if (err_valid)
        fail("err_valid high while rst_n is asserted, expected low");
      linked = 0;
      in_packet = 0;
    end else if (started) begin
      if (desc_valid && desc_ready) begin
        rre_ref_model::on_desc(desc_data);
        last_activity = cycle;
      end
      if (cpl_tvalid && cpl_tready) begin
        rre_ref_model::on_cpl(cpl_tuser[6:0], cpl_tuser[7], cpl_tdata);
        last_activity = cycle;
      end
      if (hrd_valid && hrd_ready) begin
        rre_ref_model::on_hrd(hrd_tag, hrd_addr, hrd_beats);
        last_activity = cycle;
      end
      rre_ref_model::evaluate();
      if (rsp_tvalid && rsp_tready) begin
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        if (!in_packet)
          packets_started++;
        rre_ref_model::on_rsp(rsp_tdata, rsp_tkeep, rsp_tlast, rsp_stomp);
        in_packet = !rsp_tlast;
        last_activity = cycle;
      end else if (in_packet && rsp_tready && !rsp_tvalid) begin
        fail("idle cycle inside a response packet while rsp_tready is high");
      end
      if (err_valid) begin
        rre_ref_model::on_err(err_qp, err_cause);
        events_seen[err_qp]++;
        events_total++;
      end

      // valid/ready rules of the outputs
      if (linked && previous_hrd_valid && !previous_hrd_ready &&
          (!hrd_valid || {hrd_tag, hrd_addr, hrd_beats} != previous_hrd))
        fail($sformatf("hrd_ changed before its transfer: held %h, seen valid %b %h",
                       previous_hrd, hrd_valid, {hrd_tag, hrd_addr, hrd_beats}));
      if (linked && previous_rsp_valid && !previous_rsp_ready &&
          (!rsp_tvalid || {rsp_tdata, rsp_tkeep, rsp_tlast, rsp_stomp} != previous_rsp))
        fail($sformatf("rsp_ changed before its transfer (valid now %b)", rsp_tvalid));
      if (ctrl_write_busy == 0 && !rre_ref_model::ctrl_enable && desc_ready)
        fail("desc_ready high while CTRL.enable is 0");
      linked = 1;
    end
    previous_hrd_valid = hrd_valid;
    previous_hrd_ready = hrd_ready;
    previous_hrd = {hrd_tag, hrd_addr, hrd_beats};
    previous_rsp_valid = rsp_tvalid;
    previous_rsp_ready = rsp_tready;
    previous_rsp = {rsp_tdata, rsp_tkeep, rsp_tlast, rsp_stomp};
  end

  // HOST ROUND TRIP
  // Cycles from a read's transfer on hrd_ to its first line's transfer on cpl_.
  longint read_issue_cycle[TAGS];
  bit read_waiting[TAGS];
  longint round_trip_least = -1;
  longint round_trip_most = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (read_waiting[t])
        read_waiting[t] = 0;
    end else begin
      if (cpl_tvalid && cpl_tready && read_waiting[cpl_tuser[6:0]]) begin
        automatic longint trip = cycle - read_issue_cycle[cpl_tuser[6:0]];
        read_waiting[cpl_tuser[6:0]] = 0;
        if (round_trip_least < 0 || trip < round_trip_least)
          round_trip_least = trip;
        if (trip > round_trip_most)
          round_trip_most = trip;
      end
      if (hrd_valid && hrd_ready) begin
        read_issue_cycle[hrd_tag] = cycle;
        read_waiting[hrd_tag] = 1;
      end
    end
  end

  // REGISTER PORT MONITOR
  logic previous_ack = 0;
  int reg_edges_out_of_reset = 0;

  always @(posedge reg_ack)
    rre_ref_model::reg_ack_cycle = rre_ref_model::cycle;

  // Two reg_clk edges after either reset ends the synchronizers still hold the handshake.
  always @(posedge reg_clk) begin
    if (started) begin
      reg_edges_out_of_reset = (!rst_n || !reg_rst_n) ? 0 : reg_edges_out_of_reset + 1;
      if (reg_ack) begin
        if (!rst_n || !reg_rst_n)
          fail("reg_ack high while a reset is asserted");
        else if (reg_edges_out_of_reset <= 2)
          fail($sformatf("reg_ack at reg_clk edge %0d after a reset ended, expected low for at least 2 edges",
                         reg_edges_out_of_reset));
        else if (!reg_req)
          fail($sformatf("reg_ack with no access pending (last address %h)", reg_addr));
        else if (previous_ack)
          fail("reg_ack high for more than one reg_clk cycle");
        else if (reg_we)
          rre_ref_model::on_reg_write(reg_addr, reg_wdata);
      end
      previous_ack = reg_ack;
    end
  end

  // REGISTER MASTER
  bit reg_busy = 0;
  bit last_access_dropped = 0;

  function automatic string access_kind(input bit we);
    return we ? "write" : "read";
  endfunction

  task automatic reg_access(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit ok, input bit may_drop = 0,
                            input bit immediate = 0, input int timeout = REG_TIMEOUT);
    int resets_at_start;
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1;
    if (!immediate) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
    end
    resets_at_start = reg_resets;
    reg_req = 1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    if (we && {addr[15:2], 2'b00} == ADDR_CTRL)
      ctrl_write_busy = 1;
    if (we && {addr[15:2], 2'b00} == ADDR_TAG_LIMIT)
      rre_ref_model::on_tag_limit_request(wdata);
    ok = 0;
    rdata = 'x;
    for (int n = 0; ; n++) begin
      @(posedge reg_clk);
      if (reg_ack && rst_n && reg_rst_n) begin
        rdata = reg_rdata;
        ok = 1;
        break;
      end
      if (reg_resets != resets_at_start)
        break;
      if (n >= timeout) begin
        if (!may_drop)
          fail($sformatf("register %s %s dropped: no reg_ack within %0d reg_clk cycles",
                         register_name(addr), access_kind(we), timeout));
        break;
      end
    end
    #(REG_DRIVE_NS);
    reg_req = 0;
    last_access_dropped = !ok;
    @(posedge reg_clk);
    repeat (2) @(posedge clk);
    ctrl_write_busy = 0;
    reg_busy = 0;
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit ok;
    reg_access(1, addr, data, rdata, ok);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    bit ok;
    reg_access(0, addr, 0, data, ok);
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %s: expected %h (mask %h), read %h", register_name(addr), expected, mask, data));
  endtask

  task automatic reg_expect_model(input bit [15:0] addr);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != rre_ref_model::expected_read(addr))
      fail($sformatf("register %s: expected %h, read %h", register_name(addr),
                     rre_ref_model::expected_read(addr), data));
  endtask

  // SETUP HELPERS
  task automatic program_context(input int qp, input bit [23:0] msn);
    reg_write(ADDR_CTX_QP, qp);
    reg_write(ADDR_CTX_DEST_QP, {8'(qp) ^ 8'h5A, 16'hC0DE} + 24'(qp * 77));
    reg_write(ADDR_CTX_PKEY, 16'h8000 | 16'(qp * 131));
    reg_write(ADDR_CTX_MSN, msn);
    reg_write(ADDR_CTX_CMD, 2);
  endtask

  task automatic enable_qps(input int first, input int count);
    bit [31:0] words[8];
    for (int q = first; q < first + count; q++)
      words[q / 32][q % 32] = 1;
    for (int n = 0; n < 8; n++)
      if (words[n] != 0)
        reg_write(ADDR_QP_ENABLE + 16'(4 * n), words[n] | rre_ref_model::qp_enable[n]);
  endtask

  task automatic start_block(input int first, input int count);
    for (int q = first; q < first + count; q++)
      program_context(q, 24'($urandom()));
    enable_qps(first, count);
    reg_write(ADDR_CTRL, 1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_idle();
    return desc_queue.size() == 0 && !desc_valid && host.idle() && rre_ref_model::idle();
  endfunction

  task automatic wait_idle(input int timeout = 200000);
    longint begin_cycle = cycle;
    while (!all_idle()) begin
      @(posedge clk);
      if (cycle - begin_cycle > timeout) begin
        fail($sformatf("not idle after %0d cycles: %0d descriptors queued, %0d host reads due, %0d packets undecided, %0d beats and %0d events expected, %0d reads not issued",
                       timeout, desc_queue.size(), host.pending.size(),
                       rre_ref_model::packet_count - rre_ref_model::next_evaluate,
                       rre_ref_model::expected_beats.size(), rre_ref_model::expected_events.size(),
                       rre_ref_model::read_fifo.size()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++)
      reg_expect_model(ADDR_COUNTERS + 16'(4 * i));
  endtask

  task automatic check_idle_registers();
    reg_expect(ADDR_STATUS, rre_ref_model::expected_read(ADDR_STATUS));
    reg_expect(ADDR_OUTSTANDING, 0);
    for (int n = 0; n < 8; n++)
      reg_expect_model(ADDR_QP_ERROR + 16'(4 * n));
  endtask

  task automatic wait_event(input int qp, input int count, input int timeout = 20000);
    longint begin_cycle = cycle;
    while (events_seen[qp] < count) begin
      @(posedge clk);
      if (cycle - begin_cycle > timeout) begin
        fail($sformatf("no error event for QP %0d within %0d cycles (expected %0d so far, seen %0d)",
                       qp, timeout, count, events_seen[qp]));
        return;
      end
    end
  endtask

  task automatic clear_qp(input int qp);
    while (desc_pending[qp] != 0 || (desc_valid && desc_data[7:0] == 8'(qp)))
      @(posedge clk);
    reg_write(ADDR_QP_CLEAR, qp);
  endtask

  function automatic longint unsigned random_addr(input bit aligned);
    longint unsigned addr = {8'h00, 12'($urandom()), 32'($urandom()), 12'h000};
    if (!aligned)
      addr += $urandom_range(4095);
    return addr;
  endfunction

  function automatic int unsigned random_length();
    int unsigned edges[16] = '{0, 1, 3, 4, 63, 64, 65, 448, 511, 512, 513, 4095, 4096, 4097, 8192, 12300};
    case ($urandom_range(3))
      0: return edges[$urandom_range(15)];
      1: return $urandom_range(600);
      default: return $urandom_range(20000);
    endcase
  endfunction

  // TRAFFIC SOURCE
  bit generate_on = 0;
  int generate_first_qp = 0;
  int generate_qps = 16;
  int generate_depth = 2;
  int generate_mode = 0;                       // 0 workload, 1 random, 2 long, 3 short, 4 up to 1500 bytes, 5 fixed
  int generate_length = -1;                    // mode 5 length, -1 for 0 to 48 bytes
  bit qp_paused[256];

  initial begin
    forever begin
      @(posedge clk);
      if (generate_on && desc_queue.size() < generate_depth) begin
        automatic int qp = generate_first_qp + $urandom_range(generate_qps - 1);
        if (!qp_paused[qp]) begin
          if (generate_mode == 0) begin
            if ($urandom_range(1))
              send_read(qp, random_addr(1), 4096 * (1 + $urandom_range(15)));
            else
              send_read(qp, random_addr(0), 4096 + $urandom_range(61440));
          end else if (generate_mode == 1) begin
            send_read(qp, random_addr($urandom_range(3) == 0), random_length());
          end else if (generate_mode == 2) begin
            send_read(qp, random_addr($urandom_range(1)), 4096 + $urandom_range(12288));
          end else if (generate_mode == 3) begin
            send_read(qp, random_addr(0), $urandom_range(2) == 0 ? 0 : 1 + $urandom_range(150));
          end else if (generate_mode == 5) begin
            send_read(qp, random_addr(0), generate_length < 0 ? $urandom_range(48) : generate_length);
          end else begin
            send_read(qp, random_addr(0), $urandom_range(7) == 0 ? 0 : 1 + $urandom_range(1500));
          end
        end
      end
    end
  end

  // WATCHDOG
  longint watchdog_cycles = 400000;
  int stall_limit = 30000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (started && !rre_ref_model::idle() && cycle - last_activity > stall_limit) begin
      fail($sformatf("no transfer on any link for %0d cycles with %0d packets undecided, %0d beats expected, %0d reads not issued",
                     stall_limit, rre_ref_model::packet_count - rre_ref_model::next_evaluate,
                     rre_ref_model::expected_beats.size(), rre_ref_model::read_fifo.size()));
      finish_run();
    end
  end

  function automatic void finish_run();
    if (rre_ref_model::errors == 0 && !rre_ref_model::idle())
      fail($sformatf("run ends with %0d beats and %0d events still expected",
                     rre_ref_model::expected_beats.size(), rre_ref_model::expected_events.size()));
    $display("cycles %0d, %0d descriptors, %0d payload bytes, %0d events, %0d host lines",
             cycle, desc_sent, rre_ref_model::payload_bytes_seen, events_total, host.lines_sent);
    if (rre_ref_model::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", rre_ref_model::errors, rre_ref_model::first_error);
    $finish;
  endfunction

  // PHASES
  // A run of several phases waits for the previous one to drain and sets every knob back to its value at
  // time 0, so that each phase meets the settings it had as a run of its own.
  task automatic next_phase(input string name);
    wait_idle();
    generate_on = 0;
    generate_first_qp = 0;
    generate_qps = 16;
    generate_depth = 2;
    generate_mode = 0;
    generate_length = -1;
    foreach (qp_paused[qp])
      qp_paused[qp] = 0;
    desc_gap_percent = 0;
    rsp_ready_percent = 100;
    rsp_stall_permille = 0;
    stall_position_on = 0;
    stall_armed = 0;
    stall_limit = 30000;

    host.round_trip = 1100;
    host.jitter = 0;
    host.spacing = 0;
    host.ready_percent = 100;
    host.pick_window = 1;
    host.bursty = 0;
    host.excess_permille = 0;
    host.poison_permille = 0;
    host.hold = 0;
    host.allow = 0;
    host.read_budget = -1;
    host.late_old = 0;
    host.ready_waits = 0;
    $display("phase %s from cycle %0d", name, cycle);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload(input int round_trip, input string figure, input int port_round_trip = 0);
    longint window_start;
    longint bytes_start;
    real gbps;
    host.round_trip = round_trip;
    host.pick_window = 4;
    start_block(0, 16);
    generate_mode = 0;
    generate_qps = 16;
    generate_on = 1;
    while (first_beat_cycle < 0)
      @(posedge clk);
    wait_cycles(2000);
    window_start = cycle;
    bytes_start = rre_ref_model::payload_bytes_seen;
    wait_cycles(12000);
    gbps = (rre_ref_model::payload_bytes_seen - bytes_start) * 8.0 / ((cycle - window_start) * period_ns);
    generate_on = 0;
    wait_idle();
    check_counters();
    check_idle_registers();
    $display("host round trip %0d to %0d cycles", round_trip_least, round_trip_most);
    if (port_round_trip > 0 && round_trip_least != port_round_trip)
      fail($sformatf("bench: shortest host round trip %0d cycles, expected %0d", round_trip_least, port_round_trip));
    $display("FIGURE %s %0.1f", figure, gbps);
    if (figure == "throughput_gbps")
      $display("FIGURE packet_cycles %0d", rre_ref_model::largest_full_packet_cycles);
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic test_random(input int seed);
    int qps = seed % 2 == 1 ? 8 : 3;
    host.round_trip = seed % 2 == 1 ? 150 : 40;
    host.jitter = seed % 2 == 1 ? 500 : 1500;
    host.pick_window = 64;
    host.excess_permille = 30;
    start_block(0, qps);

    // zero-length alone, then between longer reads of one queue pair
    send_read(0, random_addr(0), 0);
    wait_idle();
    check_counters();
    send_read(1, random_addr(0), 8192);
    send_read(1, random_addr(0), 0);
    send_read(1, random_addr(1), 8192);
    send_read(1, random_addr(0), 0);
    send_read(1, random_addr(0), 0);
    send_read(1, random_addr(0), 5000);
    send_read(1, random_addr(0), 0);
    wait_idle();

    // zero-length at the tag limit
    reg_write(ADDR_TAG_LIMIT, 9);
    for (int i = 0; i < 6; i++) begin
      send_read(i % 2, random_addr(1) + 16, 4096);
      send_read(i % 2, random_addr(0), 0);
      send_read(i % 2, random_addr(1) + 4000, 8192);
      send_read(i % 2, random_addr(0), 0);
      send_read(i % 2, random_addr(0), 0);
    end
    wait_idle();
    reg_write(ADDR_TAG_LIMIT, 128);
    check_counters();

    // PSN and MSN wrap on the last queue pair
    next_psn[qps - 1] = 24'hFFFFFE;
    program_context(qps - 1, 24'hFFFFFE);
    send_read(qps - 1, random_addr(0), 16384);
    send_read(qps - 1, random_addr(0), 100);
    send_read(qps - 1, random_addr(0), 0);
    wait_idle();

    // zero-length right after a packet has left an empty block
    for (int i = 0; i < 4; i++) begin
      int packets_before = rre_ref_model::counters[CNT_PACKETS];
      send_read(0, random_addr(0), 1 + $urandom_range(200));
      while (rre_ref_model::counters[CNT_PACKETS] == packets_before)
        @(posedge clk);
      send_read(0, random_addr(0), 0);
      wait_idle();
    end

    // back-to-back short packets of two queue pairs, with context reads in between
    fork
      begin
        for (int i = 0; i < 40; i++)
          send_read(i % 2, random_addr(0), i % 4 < 2 ? 0 : 1 + $urandom_range(63));
      end
      begin
        for (int i = 0; i < 6; i++) begin
          reg_write(ADDR_CTX_QP, i % 2);
          reg_write(ADDR_CTX_CMD, 1);
          reg_expect(ADDR_CTX_DEST_QP, rre_ref_model::context_dest[i % 2]);
          reg_expect(ADDR_CTX_PKEY, rre_ref_model::context_pkey[i % 2]);
        end
      end
    join
    wait_idle();

    // random mix, with limit changes and lines of one tag back to back on the way
    generate_mode = 1;
    generate_qps = qps;
    generate_depth = 3;
    generate_on = 1;
    for (int i = 0; i < 8; i++) begin
      host.pick_window = i % 2 == 0 ? 1 : 64;
      wait_cycles(1500);
      reg_write(ADDR_TAG_LIMIT, $urandom_range(i % 2 == 0 ? 20 : 128));
    end
    host.pick_window = 64;
    generate_on = 0;
    wait_idle();
    reg_write(ADDR_TAG_LIMIT, 128);

    // lines for tags that are not outstanding
    for (int i = 0; i < 6; i++)
      host.send_stray(7'($urandom()), i % 2);
    wait_idle();
    check_counters();
    check_idle_registers();
    $display("excess lines %0d", host.excess_sent);
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    host.round_trip = 200;
    host.jitter = 400;
    host.pick_window = 16;
    host.ready_percent = 40;
    host.bursty = 1;
    rsp_ready_percent = 55;
    rsp_stall_permille = 2;
    desc_gap_percent = 30;
    start_block(0, 8);
    generate_mode = 1;
    generate_qps = 8;
    generate_depth = 3;
    generate_on = 1;
    wait_cycles(15000);
    generate_on = 0;
    wait_idle();

    // shortest host latency, with long stalls in the middle of packets while tags wrap
    host.round_trip = 1;
    host.jitter = 0;
    host.ready_percent = 100;
    host.bursty = 0;
    rsp_ready_percent = 100;
    rsp_stall_permille = 0;
    desc_gap_percent = 0;
    generate_mode = 2;
    generate_on = 1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(300);
      while (!in_packet)
        @(posedge clk);
      rsp_stall_left = 300 + $urandom_range(300);
    end

    // a stall of one to three cycles at every beat position, completions on every cycle
    stall_position_on = 1;
    while (stall_position < 64)
      @(posedge clk);
    stall_position_on = 0;
    generate_on = 0;
    wait_idle();
    check_counters();
    check_idle_registers();
  endtask

  // TEST: POISON
  longint unsigned poison_region = 64'h0000_7000_0000_0000;

  function automatic longint unsigned poison_addr(input bit aligned);
    poison_region += 64'h10_0000;
    return poison_region + (aligned ? 0 : 64'(16 + 64 * $urandom_range(7) + $urandom_range(47)));
  endfunction

  // Posts a request whose packet index is poisoned at one of its interior lines.
  function automatic void send_poisoned(input int qp, input longint unsigned addr, input int unsigned length,
                                        input int packet);
    longint unsigned line = ((addr + 4096 * packet) & ~longint'(63)) + 64 * (2 + $urandom_range(20));
    host.poison_lines[line] = 1;
    send_read(qp, addr, length);
  endfunction

  task automatic test_poison();
    int delays[10] = '{0, 2, 7, 20, 60, 150, 300, 500, 800, 1200};
    host.round_trip = 600;
    host.jitter = 100;
    host.pick_window = 8;
    start_block(0, 16);
    generate_mode = 2;
    generate_first_qp = 8;
    generate_qps = 8;
    generate_depth = 2;
    generate_on = 1;

    // NAK before start, then drain while in error, then clear
    send_poisoned(0, poison_addr(1), 4096, 0);
    wait_event(0, 1);
    reg_expect_model(ADDR_QP_ERROR);
    send_read(0, poison_addr(0), 8192);
    wait_cycles(3000);
    reg_expect_model(ADDR_QP_ERROR);
    clear_qp(0);
    send_read(0, poison_addr(0), 4096);

    // clear at each point of the drain
    for (int i = 0; i < 10; i++) begin
      int qp = 1 + i % 3;
      send_poisoned(qp, poison_addr(i % 2), 12288, i % 4 == 3 ? 1 : 0);
      send_read(qp, poison_addr(0), 8192);
      send_read(qp, poison_addr(1), 4096);
      wait_event(qp, events_seen[qp] + 1);
      wait_cycles(delays[i]);
      clear_qp(qp);
      send_read(qp, poison_addr(0), 4096 + 100 * i);
      send_read(qp, poison_addr(1), 0);
    end

    // a second poisoned request while in error gives no second event
    send_poisoned(4, poison_addr(1), 4096, 0);
    send_poisoned(4, poison_addr(0), 8192, 1);
    wait_event(4, 1);
    wait_cycles(4000);
    if (events_seen[4] != 1)
      fail($sformatf("QP 4: expected one error event, seen %0d", events_seen[4]));
    clear_qp(4);
    send_read(4, poison_addr(0), 3000);

    // two queue pairs fail close together
    send_poisoned(6, poison_addr(0), 4096, 0);
    send_poisoned(7, poison_addr(0), 4096, 0);
    wait_event(7, 1);
    wait_event(6, 1);
    clear_qp(6);
    clear_qp(7);
    send_read(6, poison_addr(0), 500);
    send_read(7, poison_addr(0), 500);

    wait_cycles(2000);
    generate_on = 0;
    wait_idle();
    check_counters();
    check_idle_registers();
  endtask

  // TEST: CLEAR WHILE A REQUEST IS CUT
  task automatic test_poison_long();
    host.round_trip = 120;
    host.pick_window = 4;
    start_block(0, 16);
    while (rre_ref_model::quiet())
      @(posedge clk);

    // the clear lands before each later tag of a three-packet request
    for (int later = 0; later <= 16; later++) begin
      int qp = later % 4;
      int events = events_seen[qp];
      longint unsigned addr = poison_addr(1);
      host.read_budget = 8 + later;
      host.poison_lines[addr] = 1;
      send_read(qp, addr, 12288);
      wait_event(qp, events + 1);
      while (host.read_budget != 0)
        @(posedge clk);
      clear_qp(qp);
      host.read_budget = -1;
      send_read(qp, poison_addr(0), 4096);
      send_read(qp, poison_addr(0), 0);
      wait_idle();
    end
    check_counters();

    // later READs of the failed queue pair still in the intake when the clear lands
    host.round_trip = 600;
    for (int round = 0; round < 2; round++) begin
      int qp = 6 + round;
      int first = rre_ref_model::request_count;
      longint unsigned addr = poison_addr(round);
      host.poison_lines[addr & ~longint'(63)] = 1;
      send_read(qp, addr, 131072);
      send_read(qp, poison_addr(1), 8192);
      send_read(qp, poison_addr(0), 0);
      send_read(qp ^ 1, poison_addr(0), 4096);
      send_read(qp, poison_addr(0), 100);
      wait_event(qp, events_seen[qp] + 1);
      if (rre_ref_model::unissued_reads_of_request(first + 1) == 0)
        fail("bench: the second READ was cut before its queue pair's error event");
      clear_qp(qp);
      if (rre_ref_model::unissued_reads_of_request(first) == 0)
        fail("bench: the long READ was cut completely before the clear, so the second was not in the intake");
      else
        $display("clear of QP %0d with %0d host reads of its long READ and all of the three READs behind it still to issue",
                 qp, rre_ref_model::unissued_reads_of_request(first));
      send_read(qp, poison_addr(1), 4096);
      send_read(qp, poison_addr(0), 0);
      wait_idle();
    end
    check_counters();

    // a long request failing at its first packet, with other queue pairs running
    host.round_trip = 600;
    host.jitter = 100;
    generate_mode = 2;
    generate_first_qp = 8;
    generate_qps = 8;
    generate_depth = 2;
    generate_on = 1;
    // long request failing at its first packet, cleared while it is still being cut
    send_poisoned(5, poison_addr(0), 262144, 0);
    send_read(5, poison_addr(0), 4096);
    wait_event(5, events_seen[5] + 1);
    if (rre_ref_model::pending_reads_of_qp(5) <= 9)
      fail("bench: the long request was cut completely before its error was cleared");
    else
      $display("long request: %0d host reads of QP 5 still to issue at the clear",
               rre_ref_model::pending_reads_of_qp(5));
    clear_qp(5);
    send_read(5, poison_addr(1), 4096);
    send_read(5, poison_addr(0), 64);

    wait_cycles(2000);
    generate_on = 0;
    wait_idle();
    check_counters();
    check_idle_registers();
  endtask

  // TEST: ECC
  task automatic test_ecc();
    int injections = 0;
    host.round_trip = 300;
    host.pick_window = 1;
    start_block(0, 4);
    generate_mode = 2;
    generate_qps = 4;
    generate_depth = 2;
    generate_on = 1;
    wait_cycles(1000);
    for (int i = 0; i < 18; i++) begin
      bit double_error = i % 3 == 2;
      bit found = 0;
      bit [6:0] tag;
      int index;
      int p;
      int first_byte;
      int last_byte;
      int word;
      int qp;
      int want = i % 4;                         // 0 first line of a packet, 1 last line, else any
      longint lines;
      int events;

      host.hold = 1;
      while (cpl_tvalid)
        @(posedge clk);
      for (int tries = 0; tries < 400 && !found; tries++) begin
        while (!host.peek(tag, index))
          @(posedge clk);
        if (rre_ref_model::line_in_packet(tag, index, p, first_byte, last_byte)) begin
          qp = rre_ref_model::packets[p].qp;
          word = (first_byte + 7) / 8 + $urandom_range(1);
          if (word * 8 + 7 > last_byte)
            word = (first_byte + 7) / 8;
          found = word * 8 + 7 <= last_byte && !rre_ref_model::qp_error[qp] &&
                  rre_ref_model::packets[p].epoch == rre_ref_model::qp_epoch[qp];
          if (double_error)
            found &= rre_ref_model::packets[p].opcode == OP_FIRST || rre_ref_model::packets[p].opcode == OP_MIDDLE;
          if (tries < 300 && want == 0)
            found &= index == 0 && rre_ref_model::packets[p].addr >> 6 ==
                     rre_ref_model::reads[rre_ref_model::tag_read[tag]].addr >> 6;
          if (tries < 300 && want == 1)
            found &= last_byte < 63;
        end
        if (!found) begin
          host.allow = 1;
          while (host.allow != 0)
            @(posedge clk);
          while (cpl_tvalid)
            @(posedge clk);
        end
      end
      if (!found) begin
        host.hold = 0;
        continue;
      end
      $display("ECC %s error in word %0d of line %0d of tag %0d, %s", double_error ? "double" : "single", word,
               index, tag, rre_ref_model::packet_name(p));
      reg_write(ADDR_ECC_INJECT, (32'(word) << 2) | (double_error ? 32'h2 : 32'h1));
      lines = host.lines_sent;
      events = events_seen[qp];
      host.hold = 0;
      injections++;
      while (host.lines_sent == lines)
        @(posedge clk);
      wait_cycles(20);
      reg_expect(ADDR_ECC_INJECT, 32'(word) << 2);
      if (double_error) begin
        qp_paused[qp] = 1;
        wait_event(qp, events + 1);
        clear_qp(qp);
        qp_paused[qp] = 0;
      end
      wait_cycles(200);
    end
    generate_on = 0;
    wait_idle();
    check_counters();
    check_idle_registers();
    $display("ECC injections %0d", injections);
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    bit [31:0] data;
    bit [15:0] unlisted[8] = '{16'h001C, 16'h0034, 16'h003C, 16'h006C, 16'h007C, 16'h00C0, 16'h1000, 16'hFFFC};
    int limits[10] = '{0, 10, 77, 128, 129, 200, 255, 9, 8, 1};

    // reset values, in the quiet period
    reg_expect(ADDR_STATUS, 1, 32'h1);
    reg_expect(ADDR_ID, BLOCK_ID);
    reg_expect(ADDR_ID | 16'h3, BLOCK_ID);
    reg_expect(ADDR_CTRL, 0);
    reg_expect(ADDR_TAG_LIMIT, 128);
    reg_expect(ADDR_ECC_INJECT, 0);
    reg_expect(ADDR_QP_CLEAR, 0);
    reg_expect(ADDR_OUTSTANDING, 0);
    reg_expect(ADDR_CTX_QP, 0);
    reg_expect(ADDR_CTX_DEST_QP, 0);
    reg_expect(ADDR_CTX_PKEY, 0);
    reg_expect(ADDR_CTX_MSN, 0);
    reg_expect(ADDR_CTX_CMD, 0);
    for (int i = 0; i < COUNTERS; i++)
      reg_expect(ADDR_COUNTERS + 16'(4 * i), 0);
    for (int n = 0; n < 8; n++) begin
      reg_expect(ADDR_QP_ENABLE + 16'(4 * n), 0);
      reg_expect(ADDR_QP_ERROR + 16'(4 * n), 0);
    end

    // read and write fields
    for (int i = 0; i < 8; i++) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 0);
    end
    reg_write(ADDR_CTRL | 16'h1, 1);
    reg_expect(ADDR_CTRL, 1);
    reg_write(ADDR_CTRL, 0);
    reg_expect(ADDR_CTRL | 16'h2, 0);
    foreach (limits[i]) begin
      reg_write(ADDR_TAG_LIMIT, limits[i]);
      reg_expect_model(ADDR_TAG_LIMIT);
    end
    reg_write(ADDR_ECC_INJECT, 32'h1C);
    reg_expect(ADDR_ECC_INJECT, 32'h1C);
    reg_write(ADDR_ECC_INJECT, 32'h0);
    reg_expect(ADDR_ECC_INJECT, 0);
    foreach (limits[i]) begin
      bit [31:0] value = {$urandom()};
      reg_write(ADDR_CTX_QP, value);
      reg_expect_model(ADDR_CTX_QP);
      reg_write(ADDR_CTX_DEST_QP, ~value);
      reg_expect_model(ADDR_CTX_DEST_QP);
      reg_write(ADDR_CTX_PKEY, value ^ 32'h5555_AAAA);
      reg_expect_model(ADDR_CTX_PKEY);
      reg_write(ADDR_CTX_MSN, value + 1);
      reg_expect_model(ADDR_CTX_MSN);
    end
    for (int n = 0; n < 8; n++) begin
      reg_write(ADDR_QP_ENABLE + 16'(4 * n), {$urandom()});
      reg_expect_model(ADDR_QP_ENABLE + 16'(4 * n));
    end
    for (int n = 0; n < 8; n++)
      reg_write(ADDR_QP_ENABLE + 16'(4 * n), 0);
    reg_write(ADDR_QP_CLEAR, 3);
    reg_expect(ADDR_QP_CLEAR, 0);
    for (int n = 0; n < 8; n++)
      reg_expect(ADDR_QP_ERROR + 16'(4 * n), 0);

    // context memory through the command register
    for (int q = 0; q < 8; q++)
      program_context(q * 31, 24'($urandom()));
    for (int q = 7; q >= 0; q--) begin
      reg_write(ADDR_CTX_QP, q * 31);
      reg_write(ADDR_CTX_CMD, 1);
      reg_expect_model(ADDR_CTX_DEST_QP);
      reg_expect_model(ADDR_CTX_PKEY);
      reg_expect_model(ADDR_CTX_MSN);
    end

    // quiet period over
    while (rre_ref_model::quiet() || cycle - rre_ref_model::release_cycle < QUIET_CYCLES + 20)
      @(posedge clk);
    reg_expect(ADDR_STATUS, 2);

    // the intake is closed while CTRL.enable is 0
    host.round_trip = 200;
    for (int q = 0; q < 4; q++)
      program_context(q, 24'($urandom()));
    enable_qps(0, 4);
    send_read(2, random_addr(0), 3000);
    wait_cycles(300);
    if (desc_sent != 0)
      fail("a request was accepted while CTRL.enable is 0");
    reg_write(ADDR_CTRL, 1);
    send_read(9, random_addr(0), 5000);
    send_read(0, random_addr(1), 20000);
    send_read(1, random_addr(0), 0);
    wait_idle();
    check_counters();
    check_idle_registers();
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write(ADDR_COUNTERS + 16'(4 * i), {$urandom()});
      reg_expect(ADDR_COUNTERS + 16'(4 * i), 0);
    end

    // outstanding tags during traffic, against the limit
    reg_write(ADDR_TAG_LIMIT, 40);
    for (int i = 0; i < 4; i++)
      send_read(i, random_addr(0), 30000);
    wait_cycles(600);
    for (int i = 0; i < 6; i++) begin
      reg_read(ADDR_OUTSTANDING, data);
      if (data > 40 || data == 0)
        fail($sformatf("OUTSTANDING: expected 1 to 40 during traffic with TAG_LIMIT 40, read %0d", data));
      reg_read(ADDR_STATUS, data);
      if (data[1])
        fail("STATUS.idle set during traffic");
    end
    wait_idle();
    reg_expect(ADDR_OUTSTANDING, 0);

    // limits below one packet with unaligned 4 KB packets
    host.round_trip = 60;
    host.jitter = 200;
    host.pick_window = 16;
    for (int limit = 0; limit <= 9; limit++) begin
      reg_write(ADDR_TAG_LIMIT, limit);
      reg_expect(ADDR_TAG_LIMIT, 9);
      send_read(limit % 4, random_addr(1) + 64'h1010, 8192);
      send_read((limit + 1) % 4, random_addr(1) + 16, 4096);
      send_read((limit + 2) % 4, random_addr(0), 0);
      send_read((limit + 3) % 4, random_addr(1) + 4000, 4096);
      wait_idle(20000);
    end
    reg_write(ADDR_TAG_LIMIT, 128);

    // disabled queue pair while others run
    reg_write(ADDR_QP_ENABLE, 32'h0000_000D);
    send_read(1, random_addr(0), 4096);
    send_read(0, random_addr(0), 4096);
    send_read(1, random_addr(0), 0);
    wait_idle();
    check_counters();
    check_idle_registers();
  endtask

  // TEST: RESETS IN TRAFFIC
  task automatic test_reset_traffic();
    int qps = 8;
    bit [31:0] data;
    host.round_trip = 1100;
    host.pick_window = 16;
    host.ready_percent = 85;
    rsp_ready_percent = 85;
    start_block(0, qps);
    generate_mode = 0;
    generate_qps = qps;
    generate_on = 1;

    for (int phase = 0; phase < 3; phase++) begin
      while (first_beat_cycle < 0)
        @(posedge clk);
      wait_cycles(1500 + $urandom_range(1500));
      if (phase == 1) begin
        // the register side alone while a register write is crossing: traffic goes on
        bit ok;
        bit [31:0] value = {16'h0000, 16'($urandom())};
        reg_write(ADDR_CTX_PKEY, 0);
        fork
          reg_access(1, ADDR_CTX_PKEY, value, data, ok, 1);
          begin
            while (!reg_req)
              @(reg_req);
            #(reg_period_ns * (1.0 + 3.0 * $urandom_range(1000) / 1000.0));
            pulse_reset(0, 1);
          end
        join
        reg_expect(ADDR_CTRL, 1);
        reg_read(ADDR_CTX_PKEY, data);
        if (data != value && (ok || data != 0))
          fail($sformatf("CTX_PKEY after reg_rst_n during its write (%s): expected %h%s, read %h",
                         ok ? "acknowledged" : "dropped", value, ok ? "" : " or 0", data));
        wait_cycles(2000);
        continue;
      end

      generate_on = 0;
      $display("rst_n %s at cycle %0d with %0d tags waiting for lines", phase == 0 ? "alone" : "with reg_rst_n",
               cycle, rre_ref_model::unlanded_reads());
      host.late_old = phase == 2;
      pulse_reset(1, phase == 2);
      first_beat_cycle = -1;
      flush_descriptors();
      send_read(phase == 2 ? 1 : 0, random_addr(0), 3000);
      reg_expect(ADDR_STATUS, 1, 32'h1);
      start_block(0, qps);
      generate_on = 1;

      // every old line is discarded, and new lines come a round trip after the quiet period
      while (cycle - rre_ref_model::release_cycle < QUIET_CYCLES + 20)
        @(posedge clk);
      for (int i = 0; i < host.pending.size(); i++)
        if (host.pending[i].generation < host.generation)
          fail("bench: old host reads still pending at the end of the quiet period");
      reg_expect_model(ADDR_COUNTERS + 4 * CNT_CPL_DISCARDED);
      reg_expect_model(ADDR_COUNTERS + 4 * CNT_CPL_LANDED);
      $display("lines discarded after rst_n: %0d", rre_ref_model::counters[CNT_CPL_DISCARDED]);
    end
    wait_cycles(3000);
    generate_on = 0;
    wait_idle();
    check_counters();
    check_idle_registers();
  endtask

  // TEST: RESETS DURING REGISTER ACCESSES
  task automatic test_reset_handshake();
    int steps = 48;
    int dropped = 0;
    int acknowledged = 0;
    bit [31:0] data;
    bit [31:0] earlier;
    bit [31:0] value;
    bit ok;

    // reset values after rst_n alone from the random start state
    reg_access(0, ADDR_ID, 0, data, ok, 0, 1);
    if (!ok || data != BLOCK_ID)
      fail($sformatf("ID in the first reg_clk cycle after rst_n alone: expected %h, read %h (acknowledged %b)",
                     BLOCK_ID, data, ok));
    reg_expect(ADDR_CTRL, 0);
    reg_expect(ADDR_TAG_LIMIT, 128);
    reg_expect(ADDR_STATUS, 1, 32'h1);
    reg_expect(ADDR_CTX_DEST_QP, 0);

    // each reset alone, then both, from a state left by random traffic
    host.round_trip = 100;
    host.jitter = 100;
    host.pick_window = 8;
    generate_mode = 1;
    generate_qps = 4;
    for (int kind = 0; kind < 3; kind++) begin
      start_block(0, 4);
      while (rre_ref_model::quiet())
        @(posedge clk);
      generate_on = 1;
      wait_cycles(800 + $urandom_range(400));
      generate_on = 0;
      pulse_reset(kind != 0, kind != 1);
      if (kind != 0)
        flush_descriptors();
      reg_access(0, ADDR_CTRL, 0, data, ok, 0, 1);
      if (!ok || data != (kind == 0 ? 1 : 0))
        fail($sformatf("CTRL in the first reg_clk cycle after %s: expected %0d, read %h (acknowledged %b)",
                       kind == 0 ? "reg_rst_n alone" : kind == 1 ? "rst_n alone" : "both resets",
                       kind == 0, data, ok));
      if (kind == 0)
        wait_idle();
    end

    // each reset alone and both together, asserted in each clk cycle of a register write or read
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < steps; step++) begin
        bit clk_domain = kind != 0;
        bit reg_domain = kind != 1;
        bit write = step % 2 == 0;
        real offset = step * period_ns + period_ns * $urandom_range(1000) / 1000.0;
        bit interrupted_ok;
        earlier = {8'h00, 24'($urandom())};
        value = {8'h00, 24'($urandom())};
        reg_write(ADDR_CTX_DEST_QP, earlier);
        fork
          reg_access(write, ADDR_CTX_DEST_QP, value, data, interrupted_ok, 1);
          begin
            while (!reg_req)
              @(reg_req);
            #(offset);
            started = 1;
            if (clk_domain)
              rst_n = 0;
            if (reg_domain)
              reg_rst_n = 0;
            #(RESET_MIN_NS);
            rst_n = 1;
            reg_rst_n = 1;
          end
        join
        if (interrupted_ok)
          acknowledged++;
        else
          dropped++;
        if (!write && interrupted_ok && data != earlier)
          fail($sformatf("CTX_DEST_QP read cut by a reset (kind %0d, step %0d): acknowledged with %h, expected %h",
                         kind, step, data, earlier));
        if (!write)
          value = earlier;

        // an access in the first reg_clk cycle after the reset ends
        if (step % 4 < 2) begin
          bit [31:0] first;
          reg_access(0, ADDR_CTX_DEST_QP, 0, first, ok, 0, 1);
          if (!ok)
            fail("read in the first reg_clk cycle after a reset was not acknowledged");
          if (clk_domain && first != 0)
            fail($sformatf("CTX_DEST_QP after rst_n (kind %0d, step %0d): expected reset value 0, read %h",
                           kind, step, first));
          if (!clk_domain && interrupted_ok && first != value)
            fail($sformatf("CTX_DEST_QP after reg_rst_n: acknowledged %s, expected %h, read %h",
                           write ? "write" : "read", value, first));
          if (!clk_domain && !interrupted_ok && first != value && first != earlier)
            fail($sformatf("CTX_DEST_QP after reg_rst_n during a %s: expected %h or %h, read %h",
                           write ? "write" : "read", earlier, value, first));
          wait_cycles(100);
          reg_expect(ADDR_CTX_DEST_QP, first);
        end else begin
          bit [31:0] fresh = {8'h00, 24'($urandom())};
          reg_access(1, ADDR_CTX_DEST_QP, fresh, data, ok, 0, 1);
          if (!ok)
            fail("write in the first reg_clk cycle after a reset was not acknowledged");
          wait_cycles(100);
          reg_expect(ADDR_CTX_DEST_QP, fresh);
        end
        reg_write(ADDR_CTX_DEST_QP, 0);
        rre_ref_model::ctx_dest = 0;
      end

    $display("accesses cut by a reset: %0d dropped, %0d acknowledged before it", dropped, acknowledged);

    // zero-length requests accepted around the end of the quiet period
    start_block(0, 4);
    while (cycle - rre_ref_model::release_cycle < QUIET_CYCLES - 3)
      @(posedge clk);
    for (int i = 0; i < 4; i++)
      send_read(i, random_addr(0), 0);
    wait_idle();
    generate_on = 1;
    wait_cycles(2000);
    generate_on = 0;
    wait_idle();
    check_counters();
    check_idle_registers();
  endtask

  // TEST: SHORT PACKETS AND CONTEXT COMMANDS
  task automatic check_context(input int qp, input bit with_msn);
    reg_write(ADDR_CTX_QP, qp);
    reg_write(ADDR_CTX_CMD, 1);
    reg_expect(ADDR_CTX_DEST_QP, rre_ref_model::context_dest[qp]);
    reg_expect(ADDR_CTX_PKEY, rre_ref_model::context_pkey[qp]);
    if (with_msn)
      reg_expect(ADDR_CTX_MSN, rre_ref_model::context_msn[qp]);
  endtask

  task automatic test_short_packets();
    int active = 6;
    int commands = 0;
    bit done = 0;
    host.round_trip = 6;
    host.jitter = 20;
    host.pick_window = 8;
    host.ready_waits = 1;
    rsp_ready_percent = 60;
    stall_limit = 4000;
    start_block(0, active);
    for (int q = active; q < 2 * active; q++)
      program_context(q, 24'($urandom()));
    while (rre_ref_model::quiet())
      @(posedge clk);

    // short packets of several queue pairs back to back while context commands run
    generate_mode = 3;
    generate_qps = active;
    generate_depth = 4;
    generate_on = 1;
    wait_cycles(200);
    for (int i = 0; i < 60; i++) begin
      int spare = active + $urandom_range(active - 1);
      int qp = $urandom_range(2 * active - 1);
      if (i % 3 == 0) begin
        reg_write(ADDR_CTX_QP, spare);
        reg_write(ADDR_CTX_DEST_QP, $urandom());
        reg_write(ADDR_CTX_PKEY, $urandom());
        reg_write(ADDR_CTX_MSN, $urandom());
        reg_write(ADDR_CTX_CMD, 2);
        check_context(spare, 1);
      end
      check_context(qp, qp >= active);
      commands++;
    end
    generate_on = 0;
    wait_idle();
    check_counters();

    // the queue pairs written under traffic carry their new MSN
    enable_qps(active, active);
    generate_first_qp = 0;
    generate_qps = 2 * active;
    generate_on = 1;
    wait_cycles(3000);
    generate_on = 0;
    wait_idle();

    // zero-length and long READs while hrd_ready stays low for long stretches
    host.ready_waits = 0;
    for (int i = 0; i < 6; i++) begin
      host.ready_percent = 0;
      send_read(i % 4, random_addr(0), 20000);
      send_read((i + 1) % 4, random_addr(0), 0);
      send_read((i + 2) % 4, random_addr(1), 0);
      send_read((i + 3) % 4, random_addr(0), 9000);
      send_read(i % 4, random_addr(0), 0);
      wait_cycles(300 + $urandom_range(300));
      host.ready_percent = 10;
      wait_cycles(300);
      host.ready_waits = i % 2;
      host.ready_percent = 100;
    end
    wait_idle();
    check_counters();
    check_idle_registers();
    $display("context commands under traffic: %0d", commands);
  endtask

  // TEST: TAGS, STRAY LINES AND ERROR BITS OF MANY QUEUE PAIRS
  // Picks a tag at least 16 tags ahead of the next one to cut and 32 or more outside the window behind it.
  // The window is the larger of the limit and the tags held by unsent packets, because reads issued
  // before a lower limit stay outstanding until their packets leave. With no room, no stray is sent.
  function automatic bit stray_tag(input int limit, output bit [6:0] tag);
    int window = rre_ref_model::tags_held();
    if (window < limit)
      window = limit;
    if (window > TAGS - 48)
      return 0;
    tag = 7'(rre_ref_model::next_tag + 16 + $urandom_range(TAGS - window - 48));
    return 1;
  endfunction

  task automatic send_all_strays();
    for (int t = 0; t < TAGS; t++)
      host.send_stray(7'(t), t % 5 == 0);
    while (!host.idle())
      @(posedge clk);
    wait_cycles(20);
  endtask

  // The tag state takes a tag at the edge after hrd_ presents its read, so a reset asserted in that cycle
  // meets the issue. The block must come out with no tag outstanding, so every line sent after the quiet
  // period is discarded. A request and a completion line are also offered in the first clk cycle after
  // the reset ends, and a register access follows in the first reg_clk cycle.
  task automatic reset_at_issue(input int target, input bit reg_domain);
    bit [31:0] data;
    enable_qps(0, 1);
    reg_write(ADDR_CTRL, 1);
    while (rre_ref_model::quiet())
      @(posedge clk);
    send_read(0, random_addr(1), 512 * (target + 1));
    do begin
      @(posedge clk);
      #(0.1 * period_ns);
    end while (!(hrd_valid && hrd_tag == 7'(target)));
    #(period_ns * 0.7 * $urandom_range(1000) / 1000.0);
    started = 1;
    rst_n = 0;
    if (reg_domain)
      reg_rst_n = 0;
    #(RESET_MIN_NS);
    rst_n = 1;
    reg_rst_n = 1;
    flush_descriptors();
    send_read(99, random_addr(0), 64);
    host.send_stray(7'($urandom()), 0);
    reg_expect(ADDR_CTRL, 0);
    while (cycle - rre_ref_model::release_cycle < QUIET_CYCLES + 20)
      @(posedge clk);
    send_all_strays();
    reg_expect_model(ADDR_COUNTERS + 4 * CNT_CPL_DISCARDED);
    reg_expect_model(ADDR_COUNTERS + 4 * CNT_CPL_LANDED);
    reg_expect(ADDR_COUNTERS + 4 * CNT_DESC, 0);
    reg_expect(ADDR_OUTSTANDING, 0);
  endtask

  task automatic test_tags();
    int error_qps[22] = '{0, 1, 15, 16, 17, 31, 32, 63, 64, 100, 127, 128, 135, 136, 137, 159, 160,
                          200, 223, 224, 254, 255};
    int limits[4] = '{16, 9, 24, 12};
    bit [31:0] ready;

    host.round_trip = 1100;
    host.pick_window = 16;
    start_block(0, 8);
    foreach (error_qps[i])
      if (error_qps[i] >= 8)
        program_context(error_qps[i], 24'($urandom()));
    foreach (error_qps[i])
      enable_qps(error_qps[i], 1);

    // rst_n with about a hundred tags outstanding, then lines for every tag after the quiet period
    generate_mode = 0;
    generate_qps = 8;
    generate_on = 1;
    while (rre_ref_model::unlanded_reads() < 100)
      @(posedge clk);
    generate_on = 0;
    $display("rst_n with %0d tags waiting for lines", rre_ref_model::unlanded_reads());
    pulse_reset(1, 0);
    flush_descriptors();
    while (cycle - rre_ref_model::release_cycle < QUIET_CYCLES + 20)
      @(posedge clk);
    send_all_strays();
    reg_expect_model(ADDR_COUNTERS + 4 * CNT_CPL_DISCARDED);
    reg_expect_model(ADDR_COUNTERS + 4 * CNT_CPL_LANDED);
    reg_expect(ADDR_OUTSTANDING, 0);

    // rst_n, alone or with reg_rst_n, in the cycle in which every eighth tag is issued
    for (int target = 0; target < TAGS; target += 8)
      reset_at_issue(target, target % 16 == 8);

    send_all_strays();
    start_block(0, 8);
    foreach (error_qps[i])
      enable_qps(error_qps[i], 1);

    // every tag number several times, with stray lines around the window
    host.round_trip = 30;
    host.jitter = 200;
    host.excess_permille = 150;
    generate_mode = 4;
    generate_on = 1;
    foreach (limits[n]) begin
      longint reads_before = rre_ref_model::counters[CNT_HOST_READS];
      reg_write(ADDR_TAG_LIMIT, limits[n]);
      while (rre_ref_model::counters[CNT_HOST_READS] - reads_before < 160) begin
        bit [6:0] tag;
        wait_cycles(3 + $urandom_range(20));
        if (stray_tag(limits[n], tag))
          host.send_stray(tag, $urandom_range(1));
      end
    end
    generate_on = 0;
    wait_idle();
    send_all_strays();
    host.excess_permille = 0;
    reg_write(ADDR_TAG_LIMIT, 128);
    check_counters();
    check_idle_registers();

    // every tag number waits for its only line while the tags before it are freed
    host.round_trip = 30;
    host.jitter = 0;
    host.pick_window = 1;
    host.spacing = 40;
    for (int i = 0; i < TAGS + 8; i++)
      send_read(i % 8, random_addr(1) + 64 * $urandom_range(63), 1 + $urandom_range(63));
    wait_idle();
    host.spacing = 0;
    check_counters();

    // error bits spread over all queue pairs, then clears of some while others stay in error
    host.round_trip = 100;
    host.jitter = 50;
    foreach (error_qps[i]) begin
      longint unsigned addr = poison_addr(1);
      host.poison_lines[addr] = 1;
      send_read(error_qps[i], addr, 64);
    end
    foreach (error_qps[i])
      wait_event(error_qps[i], 1);
    wait_idle();
    for (int n = 0; n < 8; n++)
      reg_expect_model(ADDR_QP_ERROR + 16'(4 * n));
    for (int round = 0; round < 3; round++) begin
      foreach (error_qps[i])
        if (i % 3 == round) begin
          clear_qp(error_qps[i]);
          for (int n = 0; n < 8; n++)
            reg_expect_model(ADDR_QP_ERROR + 16'(4 * n));
        end
      foreach (error_qps[i])
        send_read(error_qps[i], random_addr(0), 100 + $urandom_range(300));
      wait_idle();
      check_counters();
    end
    for (int n = 0; n < 8; n++)
      reg_expect(ADDR_QP_ERROR + 16'(4 * n), 0);
    check_idle_registers();
  endtask

  // TEST: CONTEXT WRITES UNDER SHORT PACKETS
  // Queue pair 4 alone streams short Only packets, so the release keeps reading its context and writing
  // the MSN back. CTX_CMD writes start at a swept delay after a packet's first beat, and the
  // packets around each write and a read of the context check that the write lands.
  task automatic context_command(input bit [23:0] dest, input bit [15:0] pkey, input bit [23:0] msn,
                                 input real delay_ns, output bit ok);
    bit [31:0] data;
    longint started_before;
    reg_write(ADDR_CTX_QP, 4);
    reg_write(ADDR_CTX_DEST_QP, dest);
    reg_write(ADDR_CTX_PKEY, pkey);
    reg_write(ADDR_CTX_MSN, msn);
    started_before = packets_started;
    while (packets_started == started_before)
      @(posedge clk);
    #(delay_ns);
    rre_ref_model::open_context_switch();
    reg_access(1, ADDR_CTX_CMD, 2, data, ok, 0, 1);
  endtask

  task automatic test_context_write();
    int rounds = 48;
    int old_packets = 0;
    int early_packets = 0;
    bit [23:0] dest = 24'hE2C451;
    bit [15:0] pkey = 16'hACCA;
    bit ok;
    host.round_trip = 0;
    host.jitter = 2;
    host.pick_window = 4;
    stall_limit = 4000;

    reg_write(ADDR_CTX_QP, 4);
    reg_write(ADDR_CTX_DEST_QP, dest);
    reg_write(ADDR_CTX_PKEY, pkey);
    reg_write(ADDR_CTX_MSN, 24'($urandom()));
    reg_write(ADDR_CTX_CMD, 2);
    enable_qps(4, 1);
    reg_write(ADDR_CTRL, 1);
    while (rre_ref_model::quiet())
      @(posedge clk);

    generate_mode = 5;
    generate_first_qp = 4;
    generate_qps = 1;
    generate_depth = 2;
    for (int round = 0; round < rounds; round++) begin
      bit [23:0] msn;
      real delay_ns = ((round * 7) % 40) * 0.73;
      generate_length = round < 32 ? -1 : round < 40 ? 0 : 200;
      generate_on = 1;
      wait_cycles(100);
      if (round == 0) begin
        dest = 24'h85FCDD;
        pkey = 16'h4E50;
        msn = 24'h0817FD;
      end else begin
        dest = dest ^ (24'h000001 | 24'($urandom()));
        pkey = pkey ^ (16'h0001 | 16'($urandom()));
        msn = rre_ref_model::sent_msn[4] ^ (24'h800000 | 24'($urandom()));
      end
      context_command(dest, pkey, msn, delay_ns, ok);
      if (!ok)
        break;

      // the new context under traffic
      reg_write(ADDR_CTX_CMD, 1);
      reg_expect(ADDR_CTX_DEST_QP, dest);
      reg_expect(ADDR_CTX_PKEY, pkey);
      begin
        longint begin_cycle = cycle;
        while (rre_ref_model::switch_after_ack < 4 && cycle - begin_cycle < 4000)
          @(posedge clk);
        if (rre_ref_model::switch_after_ack < 4)
          fail($sformatf("bench: only %0d packets of QP 4 started after the CTX_CMD write of round %0d",
                         rre_ref_model::switch_after_ack, round));
      end
      generate_on = 0;
      wait_idle();
      old_packets += rre_ref_model::switch_old_packets;
      early_packets += rre_ref_model::switch_new_packets - rre_ref_model::switch_after_ack;
      rre_ref_model::close_context_switch();

      // the new context and its MSN at rest
      reg_write(ADDR_CTX_CMD, 1);
      reg_expect_model(ADDR_CTX_DEST_QP);
      reg_expect_model(ADDR_CTX_PKEY);
      reg_expect_model(ADDR_CTX_MSN);
    end
    check_counters();
    check_idle_registers();
    $display("context writes %0d, packets started after the request with the old context %0d, with the new before reg_ack %0d",
             rounds, old_packets, early_packets);
  endtask

  // TEST: CONTEXT COMMANDS DURING AN OUTPUT STALL
  // Queue pair 2 streams aligned 4 KB READs with a short READ of queue pair 3 after each. rsp_tready falls
  // a few beats before the end of a 4 KB packet, once the release has taken the next packet and before
  // it decides on it, and stays low for 2,000 cycles. A CTX_CMD in that stall must not wait for it.
  localparam int STALL_CYCLES = 2000;
  // The release takes the next packet while the last beats of a 4 KB packet are still in its pipeline.
  // A stall after beat 58 or 59 of the 65 meets that packet between its context read and its decision,
  // so every case runs at both.
  localparam int STALL_BEATS = 58;
  // An access takes about six reg_clk cycles, and the release's own context read and write-back add a
  // few clk cycles. The stall lasts 364 reg_clk cycles, so a command held by it overruns this bound.
  localparam int COMMAND_BOUND = 30;
  localparam int STREAM_QP = 2;
  localparam int SHORT_QP = 3;
  localparam int IDLE_QP = 40;

  bit stream_on = 0;

  task automatic start_stream();
    stream_on = 1;
    fork
      while (stream_on) begin
        @(posedge clk);
        if (desc_queue.size() < 2) begin
          send_read(STREAM_QP, random_addr(1), 4096);
          send_read(SHORT_QP, random_addr(0), $urandom_range(48));
        end
      end
    join_none
    wait_cycles(500);
  endtask

  // Returns the queue pair of the packet that follows the stalled one.
  task automatic stall_packet_end(input int beats, output int waiting_qp);
    stall_armed_beats = beats;
    stall_armed_cycles = STALL_CYCLES;
    stall_armed = 1;
    while (stall_armed)
      @(posedge clk);

    waiting_qp = -1;
    foreach (rre_ref_model::expected_beats[i])
      if (rre_ref_model::expected_beats[i].beat == 0 &&
          rre_ref_model::packets.exists(rre_ref_model::expected_beats[i].packet)) begin
        waiting_qp = rre_ref_model::packets[rre_ref_model::expected_beats[i].packet].qp;
        break;
      end
    if (waiting_qp != SHORT_QP)
      fail($sformatf("bench: the packet after the stalled 4 KB packet is not a landed packet of QP %0d (QP %0d)",
                     SHORT_QP, waiting_qp));
  endtask

  task automatic end_stall();
    while (rsp_stall_left > 0)
      @(posedge clk);
    wait_cycles(400);
  endtask

  task automatic stalled_command(input bit [31:0] command, input string case_text, input int beats);
    longint begin_cycle = rre_ref_model::cycle;
    real waited;
    string stall_text;
    bit [31:0] data;
    bit ok;
    if (rsp_stall_left < 6 * COMMAND_BOUND)
      fail($sformatf("bench: CTX_CMD for %s requested with %0d cycles of the stall left", case_text, rsp_stall_left));
    reg_access(1, ADDR_CTX_CMD, command, data, ok, 0, 0, 4 * STALL_CYCLES);
    waited = (rre_ref_model::reg_ack_cycle - begin_cycle) * period_ns / reg_period_ns;
    stall_text = rsp_stall_left > 0 ? "in the stall" : "after the stall ended";
    if (ok && waited > COMMAND_BOUND)
      fail($sformatf("CTX_CMD %0d for %s, rsp_tready low for %0d cycles after beat %0d of a 4 KB packet: reg_ack after %0.0f reg_clk cycles (%s), expected within %0d",
                     command, case_text, STALL_CYCLES, beats, waited, stall_text, COMMAND_BOUND));
  endtask

  task automatic test_context_stall();
    int waiting_qp;
    bit [23:0] msn;
    bit [23:0] dest = 24'h3A17C2;
    bit [15:0] pkey = 16'hB00F;
    bit [31:0] data;
    host.round_trip = 0;
    host.jitter = 2;
    host.pick_window = 4;

    program_context(STREAM_QP, 24'($urandom()));
    program_context(SHORT_QP, 24'($urandom()));
    enable_qps(STREAM_QP, 2);
    reg_write(ADDR_CTRL, 1);
    while (rre_ref_model::quiet())
      @(posedge clk);

    for (int beats = STALL_BEATS; beats < STALL_BEATS + 2; beats++) begin
      start_stream();

      // a read of the waiting packet's queue pair
      stall_packet_end(beats, waiting_qp);
      reg_write(ADDR_CTX_QP, waiting_qp);
      msn = rre_ref_model::sent_msn[waiting_qp];
      stalled_command(1, "the queue pair of the waiting packet", beats);
      reg_expect(ADDR_CTX_DEST_QP, rre_ref_model::context_dest[waiting_qp]);
      reg_expect(ADDR_CTX_PKEY, rre_ref_model::context_pkey[waiting_qp]);

      // The waiting packet writes its MSN back once it is decided, which may come before the read.
      reg_read(ADDR_CTX_MSN, data);
      if (data != msn && data != 24'(msn + 1))
        fail($sformatf("CTX_MSN of QP %0d read in the stall: expected %h or %h, read %h", waiting_qp, msn,
                       24'(msn + 1), data));
      rre_ref_model::ctx_msn = data[23:0];
      end_stall();

      // a write of a queue pair with no packet in flight
      stall_packet_end(beats, waiting_qp);
      reg_write(ADDR_CTX_QP, IDLE_QP + beats - STALL_BEATS);
      reg_write(ADDR_CTX_DEST_QP, $urandom());
      reg_write(ADDR_CTX_PKEY, $urandom());
      reg_write(ADDR_CTX_MSN, 24'hFFFFFE);
      stalled_command(2, "a queue pair with no packet in flight", beats);
      end_stall();
      check_context(IDLE_QP + beats - STALL_BEATS, 1);

      // a write of the waiting packet's queue pair
      stall_packet_end(beats, waiting_qp);
      dest = dest ^ (24'h000001 | 24'($urandom()));
      pkey = pkey ^ (16'h0001 | 16'($urandom()));
      msn = rre_ref_model::sent_msn[waiting_qp] ^ (24'h800000 | 24'($urandom()));
      reg_write(ADDR_CTX_QP, waiting_qp);
      reg_write(ADDR_CTX_DEST_QP, dest);
      reg_write(ADDR_CTX_PKEY, pkey);
      reg_write(ADDR_CTX_MSN, msn);
      rre_ref_model::open_context_switch();
      stalled_command(2, "the queue pair of the waiting packet", beats);
      begin
        longint begin_cycle = cycle;
        while (rre_ref_model::switch_after_ack < 4 && cycle - begin_cycle < 2 * STALL_CYCLES)
          @(posedge clk);
        if (rre_ref_model::switch_after_ack < 4)
          fail($sformatf("bench: only %0d packets of QP %0d started after the CTX_CMD write in the stall",
                         rre_ref_model::switch_after_ack, waiting_qp));
      end
      stream_on = 0;
      wait_idle();
      $display("stall after beat %0d: packets of QP %0d after the CTX_CMD write with the new context %0d, with the old %0d",
               beats, waiting_qp, rre_ref_model::switch_new_packets, rre_ref_model::switch_old_packets);
      rre_ref_model::close_context_switch();

      // the written context and its MSN at rest
      reg_write(ADDR_CTX_CMD, 1);
      reg_expect_model(ADDR_CTX_DEST_QP);
      reg_expect_model(ADDR_CTX_PKEY);
      reg_expect_model(ADDR_CTX_MSN);
    end
    check_counters();
    check_idle_registers();
  endtask

  // TEST: SECOND RESET DURING A HELD REGISTER ACCESS
  // A reset ends, the master raises a TAG_LIMIT write in the partial reg_clk cycle after it or just
  // after the first edge, and a second reset is asserted at a swept delay. The master is not reset by
  // it. When the port sees a new reset, the master holds reg_req through nine reg_clk cycles after it,
  // then lowers it and starts afresh. When the port sees one reset, it holds reg_req until reg_ack.
  localparam int HELD_ACK_EDGES = 10;          // two edges of reset release, six for the access, one more per crossing
  localparam longint RACE_PS = 1;

  bit record_rises = 0;
  longint reg_clk_rises[$];                    // ps

  // Copy $realtime before scaling it, because Verilator takes it as whole ns when it is multiplied in place.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge reg_clk)
    if (record_rises)
      reg_clk_rises.push_back(now_ps());

  function automatic bit near(input longint a, input longint b);
    return a - b <= RACE_PS && b - a <= RACE_PS;
  endfunction

  task automatic test_reset_twice();
    real delays[18] = '{0.3, 1.0, 1.6, 2.5, 3.5, 5.0, 6.5, 8.0, 10.0, 12.5, 15.0, 18.0, 22.0, 27.0, 33.0, 40.0,
                        50.0, 65.0};
    string first_kinds[3] = '{"reg_rst_n", "rst_n", "both resets"};
    string second_kinds[3] = '{"rst_n", "reg_rst_n", "both resets"};
    string starts[2] = '{"in the partial cycle", "after the first edge"};
    int acknowledged = 0;
    int dropped = 0;
    int one_reset_rounds = 0;
    int new_reset_rounds = 0;
    int race_rounds = 0;
    int acknowledged_after = 0;
    int latest_ack_edge = 0;
    bit [31:0] data;
    bit ok;

    record_rises = 1;
    for (int first = 0; first < 3; first++)
      for (int start = 0; start < 2; start++)
        for (int second = 0; second < 3; second++)
          foreach (delays[step]) begin
            bit first_clk = first != 0;
            bit first_reg = first != 1;
            bit second_clk = second != 1;
            bit second_reg = second != 0;
            bit subset = (!second_clk || first_clk) && (!second_reg || first_reg);
            int earlier = 34 + $urandom_range(40);
            int fresh = 75 + $urandom_range(40);
            int expected;
            int edges_after_second = 0;
            int hold_edges = 9;
            int reg_edges = 0;
            int second_edge = -1;
            int ack_edge = 0;
            bit held_ack = 0;
            bit late_ack = 0;
            bit classified = 0;
            bit gap_rise = 0;
            bit boundary_rise = 0;
            bit one_reset = 0;
            bit race = 0;
            bit strict;
            longint first_end;
            longint second_start;
            string outcome;
            real delay_ns = delays[step] + 0.3 * $urandom_range(1000) / 1000.0;
            string round = $sformatf("%s, request %s, then %s %0.1f ns after it", first_kinds[first], starts[start],
                                     second_kinds[second], delay_ns);

            reg_write(ADDR_TAG_LIMIT, earlier);
            reg_clk_rises.delete();
            pulse_reset(first_clk, first_reg);
            first_end = now_ps();
            if (start == 1) begin
              @(posedge reg_clk);
              #(REG_DRIVE_NS);
              reg_edges = 1;
            end
            reg_req = 1;
            reg_we = 1;
            reg_addr = ADDR_TAG_LIMIT;
            reg_wdata = 32'h21;

            fork
              begin
                #(delay_ns);
                second_edge = reg_edges;
                second_start = now_ps();
                if (second_clk)
                  rst_n = 0;
                if (second_reg)
                  reg_rst_n = 0;
                #(RESET_MIN_NS);
                rst_n = 1;
                reg_rst_n = 1;
              end
              begin
                while (edges_after_second < hold_edges) begin
                  @(posedge reg_clk);
                  reg_edges++;
                  if (reg_ack && second_edge < 0) begin
                    held_ack = 1;
                    break;
                  end
                  if (second_edge >= 0 && rst_n && reg_rst_n)
                    edges_after_second++;

                  // The round is classified at the first edge after both resets end, when every rise within
                  // 1 ps of the second reset's start has been recorded.
                  if (edges_after_second == 1 && !classified) begin
                    foreach (reg_clk_rises[i]) begin
                      if (near(reg_clk_rises[i], first_end) || near(reg_clk_rises[i], second_start))
                        boundary_rise = 1;
                      else if (reg_clk_rises[i] > first_end && reg_clk_rises[i] < second_start)
                        gap_rise = 1;
                    end
                    one_reset = subset && !gap_rise && !boundary_rise;
                    race = subset && !gap_rise && boundary_rise;
                    if (one_reset || race)
                      hold_edges = HELD_ACK_EDGES;
                    classified = 1;
                  end

                  if (reg_ack && !one_reset && !race)
                    fail($sformatf("TAG_LIMIT write cut by a second reset (%s): acknowledged %0d reg_clk edges after it",
                                   round, reg_edges - second_edge));
                  if (reg_ack) begin
                    late_ack = 1;
                    ack_edge = edges_after_second;
                    break;
                  end
                end
                #(REG_DRIVE_NS);
                reg_req = 0;
              end
            join
            if (one_reset && !late_ack)
              fail($sformatf("TAG_LIMIT write raised between two resets that the port sees as one (%s): no reg_ack within %0d reg_clk edges after both ended",
                             round, HELD_ACK_EDGES));
            repeat (8) begin
              @(posedge reg_clk);
              if (reg_ack)
                fail($sformatf("TAG_LIMIT write cut by a second reset (%s): reg_ack after reg_req fell", round));
            end

            if (one_reset)
              one_reset_rounds++;
            else if (race)
              race_rounds++;
            else if (classified)
              new_reset_rounds++;
            if (late_ack && ack_edge > latest_ack_edge)
              latest_ack_edge = ack_edge;

            // The handshake is still in reset at the second reg_clk edge after the first reset ends, so
            // a second reset asserted before that edge meets a write that cannot have been taken.
            strict = second_edge < 2;
            if (held_ack) begin
              acknowledged++;
              expected = rre_ref_model::tag_limit;
            end else if (late_ack) begin
              acknowledged_after++;
              expected = 32'h21;
            end else begin
              dropped++;
              expected = second_clk || first != 0 ? 128 : earlier;
            end
            outcome = held_ack ? "acknowledged before it" : late_ack ? "acknowledged after both ended" : "dropped";
            if (race)
              $display("reg_clk rise within %0d ps of a reset boundary (%s, first reset ends at %0d ps, second starts at %0d ps): %s",
                       RACE_PS, round, first_end, second_start, outcome);
            reg_access(0, ADDR_TAG_LIMIT, 0, data, ok);
            if (!ok)
              fail($sformatf("TAG_LIMIT read after a cut write (%s) was not acknowledged", round));
            else if (data != expected && !(second == 1 && !held_ack && !late_ack && !strict && data == 32'h21))
              fail($sformatf("TAG_LIMIT after a write cut by a second reset (%s, %s): expected %0d, read %0d",
                             round, outcome, expected, data));
            reg_write(ADDR_TAG_LIMIT, fresh);
            reg_expect(ADDR_TAG_LIMIT, fresh);
            reg_expect(ADDR_ID, BLOCK_ID);
          end
    record_rises = 0;

    $display("held TAG_LIMIT writes: %0d acknowledged before the second reset, %0d dropped, %0d acknowledged after both ended (latest at reg_clk edge %0d), second reset a new one in %0d rounds, one reset with the first in %0d, a race within %0d ps in %0d",
             acknowledged, dropped, acknowledged_after, latest_ack_edge, new_reset_rounds, one_reset_rounds, RACE_PS,
             race_rounds);
    if (acknowledged == 0 || dropped == 0)
      fail("bench: the second reset did not fall both before and after the write's acknowledge");
    if (one_reset_rounds == 0 || new_reset_rounds == 0)
      fail($sformatf("bench: the sweep gave %0d rounds of one reset and %0d of a new reset, expected both",
                     one_reset_rounds, new_reset_rounds));
    reg_write(ADDR_TAG_LIMIT, 128);
    check_idle_registers();
  endtask

  // TEST: REGISTER RESET INSIDE A CORE RESET
  // rst_n is asserted, reg_rst_n pulses inside it, and the master, which is reset with reg_rst_n, raises a
  // TAG_LIMIT write in the first reg_clk cycle after reg_rst_n ends and holds it. rst_n ends 0.2 to 2 us
  // later. The write must then be performed and acknowledged.
  localparam int OVERLAP_ACK_BOUND = 40;       // reg_clk cycles after rst_n ends

  task automatic test_reset_overlap();
    real gaps[4] = '{200.0, 500.0, 1000.0, 2000.0};
    real starts[5] = '{-1.0, 0.05, 0.3, 0.55, 0.8};   // part of the first whole reg_clk cycle, -1 for the partial one
    int acknowledged = 0;
    int missed = 0;

    foreach (gaps[g])
      foreach (starts[s]) begin
        real reg_release_ns;
        int edges_after = 0;
        bit acked = 0;
        string start_text = starts[s] < 0 ? "in the partial reg_clk cycle" :
                            $sformatf("%0.2f into the first whole reg_clk cycle", starts[s]);
        string round = $sformatf("rst_n released %0.1f us after reg_rst_n, request %s", gaps[g] / 1000.0,
                                 start_text);

        // rst_n, then reg_rst_n alone inside it
        @(posedge clk);
        #(period_ns * (0.1 + 0.8 * $urandom_range(1000) / 1000.0));
        started = 1;
        rst_n = 0;
        #2.0;
        reg_rst_n = 0;
        #(RESET_MIN_NS);
        reg_rst_n = 1;
        reg_release_ns = $realtime;

        // request in the first reg_clk cycle after reg_rst_n
        if (starts[s] < 0) begin
          #0.1;
        end else begin
          @(posedge reg_clk);
          #(starts[s] * reg_period_ns);
        end
        reg_req = 1;
        reg_we = 1;
        reg_addr = ADDR_TAG_LIMIT;
        reg_wdata = 32'h46;
        rre_ref_model::on_tag_limit_request(32'h46);

        fork
          begin
            #(reg_release_ns + gaps[g] - $realtime);
            rst_n = 1;
          end
          while (!acked && edges_after < OVERLAP_ACK_BOUND) begin
            @(posedge reg_clk);
            if (reg_ack && rst_n && reg_rst_n)
              acked = 1;
            else if (rst_n)
              edges_after++;
          end
        join
        #(REG_DRIVE_NS);
        reg_req = 0;
        @(posedge reg_clk);
        repeat (2) @(posedge clk);

        if (acked) begin
          acknowledged++;
          reg_expect(ADDR_TAG_LIMIT, 32'h46);
        end else begin
          missed++;
          fail($sformatf("TAG_LIMIT write held from the first reg_clk cycle after reg_rst_n (%s): no reg_ack within %0d reg_clk cycles after rst_n ended",
                         round, OVERLAP_ACK_BOUND));
        end
      end

    $display("TAG_LIMIT writes raised between reg_rst_n and rst_n: %0d acknowledged, %0d never", acknowledged, missed);
    reg_write(ADDR_TAG_LIMIT, 128);
    check_idle_registers();
  endtask

  // MAIN
  initial begin
    string test;
    int seed = 1;
    rre_ref_model::initialise();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    // both resets at their minimum length from the state at power-up, or rst_n alone, which also
    // resets the register handshake
    #(3.0 + $urandom_range(1000) / 1000.0);
    pulse_reset(1, test != "reset_handshake");
    case (test)
      "workload": test_workload(1100, "throughput_gbps");
      "workload_1p3us": test_workload(1429, "throughput_1p3us_gbps", 1430);
      "random": test_random(seed);
      "backpressure": test_backpressure();
      "poison": begin
        test_poison();
        next_phase("poison_long");
        test_poison_long();
      end
      "ecc": test_ecc();
      "registers": test_registers();
      "reset_traffic": test_reset_traffic();
      "reset_handshake": begin
        test_reset_handshake();
        next_phase("reset_twice");
        test_reset_twice();
        next_phase("reset_overlap");
        test_reset_overlap();
      end
      "short_packets": begin
        test_short_packets();
        next_phase("context_write");
        test_context_write();
        next_phase("context_stall");
        test_context_stall();
      end
      "tags": test_tags();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
