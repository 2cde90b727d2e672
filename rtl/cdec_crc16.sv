// Splits FIC codewords into FIBs and checks the CRC-16 of each FIB.
module cdec_crc16 (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic       in_bit,
  input  logic       in_first,
  input  logic       in_last,
  input  logic       in_abort,
  input  logic       in_fic,
  input  logic [5:0] in_subch,
  input  logic       in_err,

  output logic       out_valid,
  input  logic       out_ready,
  output logic       out_bit,
  output logic       out_first,
  output logic       out_last,
  output logic       out_abort,
  output logic       out_fic,
  output logic [5:0] out_subch,
  output logic       out_err,
  output logic       out_crc_fail
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;
  localparam logic [15:0] RESIDUE = 16'h1D0F;   // register after a FIB with a good CRC

  logic [9:0]  position;       // bit of the codeword
  logic        splitting;      // an abort is being sent as one item per FIB left
  logic [15:0] crc;

  // POSITION IN THE CODEWORD
  logic [9:0]  here;
  logic        fib_start;
  logic        fib_end;
  logic        last_fib;

  assign here = (in_first & ~splitting) ? 10'd0 : position;
  assign fib_start = (here[7:0] == 8'd0);
  assign fib_end = (here[7:0] == 8'd255);
  assign last_fib = (here[9:8] == 2'd2);

  // CHECK
  logic [15:0] crc_start;
  logic        feedback;
  logic [15:0] crc_next;
  logic        fail;

  assign crc_start = fib_start ? 16'hFFFF : crc;
  assign feedback = crc_start[15] ^ in_bit;
  assign crc_next = {crc_start[14:0], 1'b0} ^ (feedback ? POLYNOMIAL : 16'h0000);
  assign fail = (crc_next != RESIDUE);

  // STREAM
  logic fic_abort;
  logic handshake;

  assign fic_abort = in_fic & in_abort;
  assign handshake = in_valid & out_ready;

  assign out_valid = in_valid;
  assign in_ready = out_ready & ~(fic_abort & ~last_fib);
  assign out_bit = in_bit;
  assign out_abort = in_abort;
  assign out_fic = in_fic;
  assign out_subch = in_subch;

  always_comb begin
    if (in_fic) begin
      out_first = fib_start;
      out_last = fib_end & ~in_abort;
      out_crc_fail = fib_end & ~in_abort & fail;
      out_err = in_err | out_crc_fail;
    end else begin
      out_first = in_first;
      out_last = in_last;
      out_crc_fail = 1'b0;
      out_err = in_err;
    end
  end

  // An abort in FIB f is sent again at the start of each later FIB, so every FIB of the
  // codeword is closed or counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      splitting <= 1'b0;
      crc <= 16'hFFFF;
    end else if (handshake & in_fic) begin
      if (in_abort) begin
        position <= {here[9:8] + 2'd1, 8'd0};
        splitting <= ~last_fib;
      end else begin
        position <= here + 10'd1;
        crc <= crc_next;
      end
    end
  end

endmodule
