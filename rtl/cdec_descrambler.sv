// Energy-dispersal descrambler with the PRBS x^9 + x^5 + 1, restarted at every block.
module cdec_descrambler (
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
  output logic       out_err
);

  // Bit k of the register is the sequence bit k + 1 places back.
  logic [8:0] history;
  logic [8:0] start;
  logic       sequence_bit;

  assign start = in_first ? 9'h1FF : history;
  assign sequence_bit = start[4] ^ start[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 9'h1FF;
    end else if (in_valid & out_ready & ~in_abort) begin
      history <= {start[7:0], sequence_bit};
    end
  end

  assign out_valid = in_valid;
  assign in_ready = out_ready;
  assign out_bit = in_bit ^ sequence_bit;
  assign out_first = in_first;
  assign out_last = in_last;
  assign out_abort = in_abort;
  assign out_fic = in_fic;
  assign out_subch = in_subch;
  assign out_err = in_err;

endmodule
