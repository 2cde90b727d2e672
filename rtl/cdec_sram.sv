// One 512x32 macro with registered read data on both ports.
module cdec_sram (
  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [3:0]  wmask0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read0_q;
  logic        read1_q;

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (clk1),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // MACRO-EDGE READ REGISTERS
  // The macro drives its outputs after the falling edge and lets them go
  // undefined after the next rising edge, so they are sampled at that edge
  // only for a read issued one cycle before.
  always_ff @(posedge clk0) begin
    read0_q <= en0 & ~we0;
  end

  always_ff @(posedge clk0) begin
    if (read0_q) begin
      dout0 <= macro_dout0;
    end
  end

  always_ff @(posedge clk1) begin
    read1_q <= en1;
  end

  always_ff @(posedge clk1) begin
    if (read1_q) begin
      dout1 <= macro_dout1;
    end
  end

endmodule
