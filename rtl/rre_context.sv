// Queue pair context memory with the error bits and epochs of every queue pair.
module rre_context (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         access_valid,       // release, from flops
  input  logic         access_write,
  input  logic [7:0]   access_qp,
  input  logic [63:0]  access_write_data,
  output logic [63:0]  access_read_data,   // one cycle after a read

  input  logic [7:0]   lookup_qp,
  output logic         lookup_error,
  output logic [1:0]   lookup_epoch,

  input  logic         poison_error_valid,
  input  logic [7:0]   poison_error_qp,
  input  logic         ecc_error_valid,
  input  logic [7:0]   ecc_error_qp,

  input  logic         clear_valid,
  input  logic [7:0]   clear_qp,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [7:0]   cmd_qp,
  input  logic [63:0]  cmd_write_data,
  output logic         cmd_write_issue,
  output logic         cmd_done,
  output logic [63:0]  cmd_read_data,

  output logic [511:0] qp_epoch,
  output logic [255:0] qp_error
);

  logic        cmd_busy;
  logic        cmd_issue;
  logic        cmd_capture;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // MEMORY PORT
  // A register command takes any cycle that the release leaves free. A command write to the queue pair
  // that the release has read is also taken into the release's copy of the word.
  assign cmd_issue       = cmd_valid && !cmd_busy && !access_valid;
  assign cmd_write_issue = cmd_issue && cmd_write;

  assign ram_enable     = access_valid || cmd_issue;
  assign ram_write      = access_valid ? access_write : cmd_write;
  assign ram_address    = access_valid ? access_qp : cmd_qp;
  assign ram_write_data = access_valid ? access_write_data : cmd_write_data;

  rre_sram_256x64 u_context_ram (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (ram_read_data)
  );

  assign access_read_data = ram_read_data;

  // REGISTER COMMAND
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_busy    <= 1'b0;
      cmd_capture <= 1'b0;
      cmd_done    <= 1'b0;
    end else begin
      cmd_capture <= cmd_issue;
      cmd_done    <= cmd_capture;
      if (cmd_issue) begin
        cmd_busy <= 1'b1;
      end else if (cmd_done) begin
        cmd_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_capture) begin
      cmd_read_data <= ram_read_data;
    end
  end

  // ERROR BITS AND EPOCHS
  // A clear is applied before an error of the same cycle, so the bit ends set.
  for (genvar q = 0; q < 256; q++) begin : g_qp
    logic cleared;
    logic failed;

    assign cleared = clear_valid && clear_qp == 8'(q) && qp_error[q];
    assign failed  = (poison_error_valid && poison_error_qp == 8'(q)) || (ecc_error_valid && ecc_error_qp == 8'(q));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        qp_error[q]        <= 1'b0;
        qp_epoch[2*q +: 2]    <= 2'd0;
      end else begin
        if (failed) begin
          qp_error[q] <= 1'b1;
        end else if (cleared) begin
          qp_error[q] <= 1'b0;
        end
        if (cleared) begin
          qp_epoch[2*q +: 2] <= qp_epoch[2*q +: 2] + 2'd1;
        end
      end
    end
  end

  // HEAD LOOKUP
  assign lookup_error = qp_error[lookup_qp];
  assign lookup_epoch = qp_epoch[2*lookup_qp +: 2];

endmodule
