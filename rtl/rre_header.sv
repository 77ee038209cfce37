// BTH and AETH bytes of a response or Acknowledge packet.
module rre_header (
  input  logic         nak,            // Acknowledge with a NAK syndrome
  input  logic [1:0]   kind,           // 0 only, 1 first, 2 middle, 3 last
  input  logic [1:0]   payload_remainder,  // payload bytes modulo 4
  input  logic [15:0]  pkey,
  input  logic [23:0]  dest_qp,
  input  logic [23:0]  psn,
  input  logic [23:0]  msn,            // as carried in the AETH
  output logic [127:0] header,         // byte i in bits 8i+7:8i
  output logic         aeth            // the header is 16 bytes, else 12
);

  localparam logic [1:0] KIND_ONLY   = 2'd0;
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  logic [15:0][7:0] bytes;
  logic [7:0]       opcode;
  logic [1:0]       pad_count;
  logic [7:0]       syndrome;

  // OPCODE AND PAD
  always_comb begin
    if (nak) begin
      opcode = 8'h11;
    end else begin
      case (kind)
        KIND_FIRST:  opcode = 8'h0D;
        KIND_MIDDLE: opcode = 8'h0E;
        KIND_LAST:   opcode = 8'h0F;
        default:     opcode = 8'h10;
      endcase
    end
  end

  assign pad_count = (!nak && (kind == KIND_LAST || kind == KIND_ONLY)) ? 2'(-payload_remainder) : 2'd0;
  assign syndrome  = nak ? 8'h63 : 8'h1F;
  assign aeth      = nak || kind != KIND_MIDDLE;

  // BTH
  assign bytes[0]  = opcode;
  assign bytes[1]  = {2'b00, pad_count, 4'b0000};
  assign bytes[2]  = pkey[15:8];
  assign bytes[3]  = pkey[7:0];
  assign bytes[4]  = 8'h00;
  assign bytes[5]  = dest_qp[23:16];
  assign bytes[6]  = dest_qp[15:8];
  assign bytes[7]  = dest_qp[7:0];
  assign bytes[8]  = 8'h00;
  assign bytes[9]  = psn[23:16];
  assign bytes[10] = psn[15:8];
  assign bytes[11] = psn[7:0];

  // AETH
  assign bytes[12] = syndrome;
  assign bytes[13] = msn[23:16];
  assign bytes[14] = msn[15:8];
  assign bytes[15] = msn[7:0];

  assign header = bytes;

endmodule
