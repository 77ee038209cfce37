module rre_host_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hrd_valid,
  output logic         hrd_ready,
  input  logic [6:0]   hrd_tag,
  input  logic [63:0]  hrd_addr,
  input  logic [3:0]   hrd_beats,
  output logic         cpl_tvalid,
  input  logic         cpl_tready,
  output logic [511:0] cpl_tdata,
  output logic [7:0]   cpl_tuser,
  output logic         cpl_tlast
);

  typedef struct {
    bit [6:0] tag;
    longint unsigned addr;
    int beats;
    int sent;
    longint due;
    longint issued;
    int generation;
    bit [7:0] poison;
  } host_read_t;

  typedef struct {
    bit [511:0] data;
    bit [7:0] user;
    bit last;
  } line_t;

  // SETTINGS
  int round_trip = 1100;                 // cycles from the read to its first line, one less than at the ports
  int jitter = 0;                        // extra random cycles per read
  int spacing = 0;                       // least cycles between the first lines of reads, in issue order
  int ready_percent = 100;               // hrd_ready
  int pick_window = 1;                   // due reads that the next line is drawn from
  bit bursty = 0;
  int excess_permille = 0;               // extra line after a read's last line
  int poison_permille = 0;
  bit hold = 0;                          // no new line while set, except those allowed
  int allow = 0;
  int read_budget = -1;                  // host reads still taken, -1 for no bound
  bit late_old = 0;                      // after rst_n, old reads answer as late as allowed
  bit ready_waits = 0;                   // hrd_ready rises only after hrd_valid is seen

  int poison_lines[longint unsigned];    // line address, number of reads to poison

  // STATE
  host_read_t pending[$];
  line_t forced[$];
  int generation = 0;
  longint cycle = 0;
  longint lines_sent = 0;
  int excess_sent = 0;
  int dropped_reads = 0;                 // reads of no line or more than 8, answered with nothing
  int burst_left = 0;
  longint last_due = 0;
  bit burst_on = 1;

  initial begin
    hrd_ready = 0;
    cpl_tvalid = 0;
    cpl_tdata = '0;
    cpl_tuser = '0;
    cpl_tlast = 0;
  end

  // Host memory holds a different pattern after every rst_n, so that a line of
  // an earlier read cannot pass for a line of a later one.
  function automatic bit [63:0] mix(longint unsigned x, int salt);
    bit [63:0] z = x + 64'h9E37_79B9_7F4A_7C15 * (longint'(salt) + 1);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [511:0] line_data(longint unsigned addr, int salt);
    bit [511:0] data;
    for (int w = 0; w < 8; w++)
      data[64*w +: 64] = mix(addr + 8 * w, salt);
    return data;
  endfunction

  function automatic void send_stray(bit [6:0] tag, bit poison);
    line_t line;
    line.data = {16{$urandom()}};
    line.user = {poison, tag};
    line.last = 1;
    forced.push_back(line);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && forced.size() == 0 && !cpl_tvalid;
  endfunction

  function automatic int due_reads();
    int count = 0;
    foreach (pending[i])
      if (pending[i].due <= cycle)
        count++;
    return count;
  endfunction

  // The line that goes next with a pick window of one, for choosing an ECC target.
  function automatic bit peek(output bit [6:0] tag, output int index);
    if (pending.size() == 0)
      return 0;
    tag = pending[0].tag;
    index = pending[0].sent;
    return 1;
  endfunction

  // RESET
  always @(negedge rst_n) begin
    generation++;
    if (late_old)
      foreach (pending[i])
        pending[i].due = pending[i].issued + rre_ref_model::QUIET_CYCLES - 150;
  end

  // HOST READS
  always @(posedge clk) begin
    cycle++;
    // A read of no line or of more than 8 comes only from the fill before the first rst_n pulse: the
    // reference model compares every later read's line count with the one it predicts. The host answers
    // such a read with no line. Queued, a read of no line would never see its last line sent, and the
    // host would send lines of it without end (seen in gate-level runs from the seed-1 fill).
    if (hrd_valid && hrd_ready && rst_n && (hrd_beats == 0 || hrd_beats > 8)) begin
      dropped_reads++;
    end else if (hrd_valid && hrd_ready && rst_n) begin
      host_read_t read;
      int position;
      read.tag = hrd_tag;
      read.addr = hrd_addr;
      read.beats = int'(hrd_beats);
      read.sent = 0;
      read.issued = cycle;
      read.due = cycle + round_trip + (jitter > 0 ? $urandom_range(jitter) : 0);
      if (spacing > 0 && read.due < last_due + spacing)
        read.due = last_due + spacing;
      last_due = read.due;
      read.generation = generation;
      read.poison = '0;
      for (int i = 0; i < read.beats && i < 8; i++) begin
        automatic longint unsigned line = hrd_addr + 64 * i;
        if (poison_lines.exists(line) && poison_lines[line] > 0) begin
          read.poison[i] = 1;
          poison_lines[line]--;
        end
        if (poison_permille > 0 && $urandom_range(999) < poison_permille)
          read.poison[i] = 1;
      end
      position = pending.size();
      while (position > 0 && pending[position - 1].due > read.due)
        position--;
      pending.insert(position, read);
      if (read_budget > 0)
        read_budget--;
    end
    hrd_ready <= $urandom_range(99) < ready_percent && read_budget != 0 &&
                 (!ready_waits || (hrd_valid && !hrd_ready));
  end

  // COMPLETIONS
  always @(posedge clk) begin
    if (bursty) begin
      if (burst_left == 0) begin
        burst_on = !burst_on;
        burst_left = burst_on ? 1 + $urandom_range(31) : 1 + $urandom_range(15);
      end
      burst_left--;
    end else begin
      burst_on = 1;
    end

    if (cpl_tvalid && cpl_tready)
      lines_sent++;

    if (!cpl_tvalid || cpl_tready) begin
      automatic int choice = -1;
      automatic int candidates = 0;
      automatic int oldest = -1;
      cpl_tvalid <= 0;

      // reads issued before the last rst_n go first
      foreach (pending[i])
        if (pending[i].generation < generation) begin
          if (cycle > pending[i].issued + rre_ref_model::QUIET_CYCLES)
            rre_ref_model::fail($sformatf("bench: host returns a line of a read from before rst_n %0d cycles after the read",
                                          cycle - pending[i].issued));
          if (oldest < 0 && pending[i].due <= cycle)
            oldest = i;
        end

      if (forced.size() != 0) begin
        automatic line_t line = forced.pop_front();
        cpl_tvalid <= 1;
        cpl_tdata <= line.data;
        cpl_tuser <= line.user;
        cpl_tlast <= line.last;
      end else if (burst_on && (!hold || allow > 0)) begin
        if (oldest >= 0) begin
          choice = oldest;
        end else begin
          foreach (pending[i])
            if (pending[i].due <= cycle && candidates < pick_window)
              candidates++;
          if (candidates > 0) begin
            automatic int pick = $urandom_range(candidates - 1);
            foreach (pending[i])
              if (pending[i].due <= cycle) begin
                if (pick == 0) begin
                  choice = i;
                  break;
                end
                pick--;
              end
          end
        end
        if (choice >= 0) begin
          automatic host_read_t read = pending[choice];
          if (hold)
            allow--;
          cpl_tvalid <= 1;
          cpl_tdata <= line_data(read.addr + 64 * read.sent, read.generation);
          cpl_tuser <= {read.poison[read.sent], read.tag};
          cpl_tlast <= read.sent == read.beats - 1;
          read.sent++;
          if (read.sent == read.beats) begin
            pending.delete(choice);
            if (excess_permille > 0 && read.generation == generation &&
                $urandom_range(999) < excess_permille &&
                rre_ref_model::packet_waits_on_other_read(read.tag)) begin
              send_stray(read.tag, 0);
              excess_sent++;
            end
          end else begin
            pending[choice] = read;
          end
        end
      end
    end
  end

endmodule
