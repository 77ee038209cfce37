module rre_latency_probe (
  input logic             clk,
  input logic             rst_n,

  input logic             desc_valid,
  input logic             desc_ready,
  input logic [127:0]     desc_data,

  input logic [3:0]       read_enable,        // data macros, low half
  input logic [3:0]       read_write,
  input logic [3:0][7:0]  read_address,
  input logic [3:0]       high_enable,        // data macros, high half
  input logic [3:0]       check_enable,       // check-bit macros
  input logic [3:0][511:0] read_data,

  input logic             rsp_tvalid,
  input logic             rsp_tready,
  input logic [511:0]     rsp_tdata,
  input logic [63:0]      rsp_tkeep,
  input logic             rsp_tlast,
  input logic             rsp_stomp
);

  localparam int BOUND = 7;
  localparam int PACKET_BYTES = 4096;

  typedef struct {
    longint unsigned addr;
    int bytes;
    int header;
    int lines;
  } packet_t;

  typedef struct {
    longint unsigned stamp;          // rsp_tready edges before the first read
    longint unsigned edge_number;
    int group;
    bit [7:0] address;
    bit [511:0] data;
  } line_t;

  // STATE
  packet_t packets[$];
  line_t lines[$];
  longint unsigned edge_number = 0;
  longint unsigned ready_edges = 0;        // edges with rsp_tready high, before this edge
  longint unsigned ready_edges_before = 0; // the same, one edge earlier
  bit previous_read = 0;
  int previous_group;
  bit [7:0] previous_address;
  int data_due = -1;                      // line whose data the macros present now
  bit previous_valid = 0;
  bit previous_ready = 0;
  int beat = 0;
  int failures = 0;

  longint unsigned bytes_measured = 0;
  longint unsigned bytes_by_cycles[16];    // the last entry counts 15 cycles and more
  longint unsigned beats_measured = 0;
  int largest = -1;
  string largest_case = "";

  initial
    foreach (bytes_by_cycles[n])
      bytes_by_cycles[n] = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 5)
      $display("latency probe: FAIL %s", message);
    $error("latency probe: %s", message);
  endfunction

  // REQUESTS, CUT INTO PACKETS AS THE INTERFACE SPECIFIES
  function automatic void add_request(bit [127:0] data);
    longint unsigned addr = data[95:32];
    longint unsigned length = data[127:96];
    int count = length == 0 ? 1 : int'((length + PACKET_BYTES - 1) / PACKET_BYTES);
    for (int k = 0; k < count; k++) begin
      packet_t packet;
      longint unsigned stop = addr + longint'(k + 1) * PACKET_BYTES;
      if (stop > addr + length)
        stop = addr + length;
      packet.addr = addr + longint'(k) * PACKET_BYTES;
      packet.bytes = int'(stop - packet.addr);
      packet.header = (count > 1 && k > 0 && k < count - 1) ? 12 : 16;
      packet.lines = packet.bytes == 0 ? 0 : int'(((stop - 1) >> 6) - (packet.addr >> 6) + 1);
      packets.push_back(packet);
    end
  endfunction

  // ONE LOADED BEAT
  // Each payload byte is found in the line that the packet read for it, and its age is the count of
  // rsp_tready edges from the first read of that line up to, not including, the edge of the load.
  function automatic void measure_beat(longint unsigned load_ready_edges);
    packet_t packet;
    if (packets.size() == 0) begin
      fail("a response beat with no request accepted for it");
      return;
    end
    packet = packets[0];
    if (rsp_stomp)
      fail("a stomped packet, which the probe cannot pair with its reads");
    beats_measured++;
    for (int j = 0; j < 64; j++) begin
      int index = 64 * beat + j;
      longint unsigned host;
      int line;
      int age;
      if (!rsp_tkeep[j] || index < packet.header || index >= packet.header + packet.bytes)
        continue;
      host = packet.addr + longint'(index - packet.header);
      line = int'((host >> 6) - (packet.addr >> 6));
      if (line >= lines.size()) begin
        fail($sformatf("byte %0d of the packet at %h leaves before its line %0d was read", index, packet.addr, line));
        continue;
      end
      if (lines[line].data[8 * int'(host & 63) +: 8] !== rsp_tdata[8 * j +: 8]) begin
        fail($sformatf("byte %0d of the packet at %h is %h, line %0d read at edge %0d holds %h", index, packet.addr,
                       rsp_tdata[8 * j +: 8], line, lines[line].edge_number, lines[line].data[8 * int'(host & 63) +: 8]));
        continue;
      end
      age = int'(load_ready_edges - lines[line].stamp);
      bytes_measured++;
      bytes_by_cycles[age < 15 ? age : 15]++;
      if (age > largest) begin
        largest = age;
        largest_case = $sformatf("byte lane %0d of beat %0d of the packet at %h, read at edge %0d (row group %0d, row %0d), loaded at edge %0d",
                                 j, beat, packet.addr, lines[line].edge_number, lines[line].group,
                                 lines[line].address, edge_number - 1);
      end
    end
    if (rsp_tlast) begin
      if (lines.size() < packet.lines)
        fail($sformatf("the packet at %h ends with %0d of its %0d lines read", packet.addr, lines.size(), packet.lines));
      for (int n = 0; n < packet.lines && lines.size() != 0; n++)
        void'(lines.pop_front());
      data_due -= packet.lines;
      void'(packets.pop_front());
      beat = 0;
    end else begin
      beat++;
    end
  endfunction

  // EVERY CLK EDGE
  // Signals are read before the edge updates them.
  always @(posedge clk) begin
    int reads;
    int group;
    reads = 0;
    group = 0;
    edge_number++;

    if (!rst_n) begin
      packets.delete();
      lines.delete();
      previous_read = 0;
      data_due = -1;
      previous_valid = 0;
      previous_ready = 0;
      beat = 0;
    end else begin
      // read data of the line read at the edge before
      if (data_due >= 0 && data_due < lines.size())
        lines[data_due].data = read_data[lines[data_due].group];

      // staging reads at this edge; a stalled front reads the same row again
      for (int g = 0; g < 4; g++) begin
        if (read_enable[g] != high_enable[g] || read_enable[g] != check_enable[g])
          fail($sformatf("row group %0d: the enables of its three macros differ", g));
        if (read_enable[g] && !read_write[g]) begin
          reads++;
          group = g;
        end
      end
      if (reads > 1)
        fail($sformatf("%0d row groups read at one edge", reads));
      if (reads == 1) begin
        if (!(previous_read && previous_group == group && previous_address == read_address[group])) begin
          line_t line;
          line.stamp = ready_edges;
          line.edge_number = edge_number;
          line.group = group;
          line.address = read_address[group];
          line.data = 'x;
          lines.push_back(line);
        end
        data_due = lines.size() - 1;
        previous_group = group;
        previous_address = read_address[group];
      end else begin
        data_due = -1;
      end
      previous_read = reads == 1;

      // a beat on the port now was loaded at the edge before
      if (rsp_tvalid && (!previous_valid || previous_ready))
        measure_beat(ready_edges_before);
      previous_valid = rsp_tvalid;
      previous_ready = rsp_tready;

      if (desc_valid && desc_ready)
        add_request(desc_data);
    end

    ready_edges_before = ready_edges;
    if (rst_n && rsp_tready)
      ready_edges++;
  end

  final begin
    string spread = "";
    $display("FIGURE staging_to_port_cycles %0d", largest);
    $display("FIGURE staging_to_port_bytes %0d", bytes_measured);
    foreach (bytes_by_cycles[n])
      if (bytes_by_cycles[n] != 0)
        spread = {spread, $sformatf(" %0d:%0d", n, bytes_by_cycles[n])};
    $display("latency probe: %0d beats, bytes by cycles%s", beats_measured, spread);
    if (largest >= 0)
      $display("latency probe: largest at %s", largest_case);
    if (largest > BOUND)
      $display("latency probe: %0d payload bytes took more than %0d cycles", bytes_measured - count_within(BOUND), BOUND);
    $display("latency probe: %0d failures", failures);
  end

  function automatic longint unsigned count_within(int cycles);
    longint unsigned count = 0;
    for (int n = 0; n <= cycles && n < 16; n++)
      count += bytes_by_cycles[n];
    return count;
  endfunction

endmodule

bind rre rre_latency_probe u_latency_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .desc_valid  (desc_valid),
  .desc_ready  (desc_ready),
  .desc_data   (desc_data),
  .read_enable ({u_staging.g_group[3].u_data_lo.enable, u_staging.g_group[2].u_data_lo.enable,
                 u_staging.g_group[1].u_data_lo.enable, u_staging.g_group[0].u_data_lo.enable}),
  .read_write  ({u_staging.g_group[3].u_data_lo.write, u_staging.g_group[2].u_data_lo.write,
                 u_staging.g_group[1].u_data_lo.write, u_staging.g_group[0].u_data_lo.write}),
  .read_address({u_staging.g_group[3].u_data_lo.address, u_staging.g_group[2].u_data_lo.address,
                 u_staging.g_group[1].u_data_lo.address, u_staging.g_group[0].u_data_lo.address}),
  .high_enable ({u_staging.g_group[3].u_data_hi.enable, u_staging.g_group[2].u_data_hi.enable,
                 u_staging.g_group[1].u_data_hi.enable, u_staging.g_group[0].u_data_hi.enable}),
  .check_enable({u_staging.g_group[3].u_check.enable, u_staging.g_group[2].u_check.enable,
                 u_staging.g_group[1].u_check.enable, u_staging.g_group[0].u_check.enable}),
  .read_data   ({u_staging.g_group[3].u_data_hi.read_data, u_staging.g_group[3].u_data_lo.read_data,
                 u_staging.g_group[2].u_data_hi.read_data, u_staging.g_group[2].u_data_lo.read_data,
                 u_staging.g_group[1].u_data_hi.read_data, u_staging.g_group[1].u_data_lo.read_data,
                 u_staging.g_group[0].u_data_hi.read_data, u_staging.g_group[0].u_data_lo.read_data}),
  .rsp_tvalid  (rsp_tvalid),
  .rsp_tready  (rsp_tready),
  .rsp_tdata   (rsp_tdata),
  .rsp_tkeep   (rsp_tkeep),
  .rsp_tlast   (rsp_tlast),
  .rsp_stomp   (rsp_stomp)
);
