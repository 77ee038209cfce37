`timescale 1ns/1ps

module rre_four_state_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real REG_CLK_PERIOD_NS = 5.0;
  localparam real RESET_NS = 20.0;            // minimum of either reset
  localparam int ACK_TIMEOUT_CYCLES = 64;     // reg_clk cycles
  localparam int REPORT_LIMIT = 10;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;

  logic         desc_valid = 0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         hrd_valid;
  logic         hrd_ready = 1;
  logic [6:0]   hrd_tag;
  logic [63:0]  hrd_addr;
  logic [3:0]   hrd_beats;
  logic         cpl_tvalid = 0;
  logic         cpl_tready;
  logic [511:0] cpl_tdata = '0;
  logic [7:0]   cpl_tuser = '0;
  logic         cpl_tlast = 0;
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
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  int           errors = 0;
  bit           checking = 0;
  int           reads = 0;

  rre dut (.*);

  // CLOCKS
  // reg_clk starts off the clk grid so that the two stay unrelated.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_CLK_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // OUTPUT CHECKS
  // The run stops at the tenth fault, since one unknown flop usually shows on every cycle after.
  task automatic report(input string message);
    errors++;
    $display("%0.3f ns: %s", $realtime, message);
    if (errors >= REPORT_LIMIT) begin
      $display("FOUR-STATE FAIL: stopped at %0d faults", errors);
      $finish;
    end
  endtask

  task automatic unknown(input string name, input string value);
    report($sformatf("%s is %s", name, value));
  endtask

  task automatic check_outputs();
    logic [511:0] kept;

    if ($isunknown(desc_ready)) unknown("desc_ready", $sformatf("%b", desc_ready));
    if ($isunknown(hrd_valid))  unknown("hrd_valid", $sformatf("%b", hrd_valid));
    if ($isunknown(cpl_tready)) unknown("cpl_tready", $sformatf("%b", cpl_tready));
    if ($isunknown(rsp_tvalid)) unknown("rsp_tvalid", $sformatf("%b", rsp_tvalid));
    if ($isunknown(rsp_tlast))  unknown("rsp_tlast", $sformatf("%b", rsp_tlast));
    if ($isunknown(rsp_stomp))  unknown("rsp_stomp", $sformatf("%b", rsp_stomp));
    if ($isunknown(err_valid))  unknown("err_valid", $sformatf("%b", err_valid));
    if ($isunknown(reg_ack))    unknown("reg_ack", $sformatf("%b", reg_ack));

    if (hrd_valid === 1'b1 && $isunknown({hrd_tag, hrd_addr, hrd_beats}))
      unknown("host read fields", $sformatf("%h %h %h", hrd_tag, hrd_addr, hrd_beats));

    // Bytes that TKEEP leaves out carry no data, so only the kept ones are judged.
    for (int byte_index = 0; byte_index < 64; byte_index++)
      kept[8 * byte_index +: 8] = rsp_tkeep[byte_index] === 1'b1 ? rsp_tdata[8 * byte_index +: 8] : 8'h00;
    if (rsp_tvalid === 1'b1 && $isunknown({rsp_tkeep, kept}))
      unknown("response beat", $sformatf("keep %h data %h", rsp_tkeep, rsp_tdata));

    if (err_valid === 1'b1 && $isunknown({err_qp, err_cause}))
      unknown("error event fields", $sformatf("%h %h", err_qp, err_cause));

    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      unknown("reg_rdata", $sformatf("%h", reg_rdata));
  endtask

  always @(negedge clk) begin
    if (checking)
      check_outputs();
  end

  always @(negedge reg_clk) begin
    if (checking)
      check_outputs();
  end

  // REGISTER READS
  task automatic read_register(input logic [15:0] address);
    int waited;

    @(posedge reg_clk);
    reg_addr <= address;
    reg_we   <= 0;
    reg_req  <= 1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b1)
      report($sformatf("no reg_ack for address %h within %0d reg_clk cycles", address, ACK_TIMEOUT_CYCLES));
    reg_req <= 0;
    @(posedge reg_clk);
    reads++;
  endtask

  task automatic read_every_register();
    for (int address = 'h00; address <= 'h18; address += 4) read_register(16'(address));
    for (int address = 'h20; address <= 'h2C; address += 4) read_register(16'(address));
    for (int address = 'h40; address <= 'h68; address += 4) read_register(16'(address));
    for (int address = 'h80; address <= 'hBC; address += 4) read_register(16'(address));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // SEQUENCE
  // Both resets from power-up, then each reset alone, each followed by idle cycles and a read of every register.
  initial begin
    #(RESET_NS);
    rst_n = 1;
    reg_rst_n = 1;
    checking = 1;
    idle(200);
    read_every_register();

    #(REG_CLK_PERIOD_NS * 0.37);
    reg_rst_n = 0;
    #(RESET_NS);
    reg_rst_n = 1;
    idle(100);
    read_every_register();

    #(CLK_PERIOD_NS * 0.41);
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    idle(100);
    read_every_register();
    idle(100);

    if (errors == 0)
      $display("FOUR-STATE PASS: %0d register reads, no unknown output", reads);
    else
      $display("FOUR-STATE FAIL: %0d faults", errors);
    $finish;
  end

  initial begin
    #(100_000);
    $display("FOUR-STATE FAIL: time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
