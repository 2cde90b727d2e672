// Previous-symbol carriers and channel-state estimates of both lanes in five SRAM macros.
module cdec_carrier_store (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic [10:0] rd_carrier,
  output logic [7:0]  prev_a_i,
  output logic [7:0]  prev_a_q,
  output logic [7:0]  prev_a_csi,
  output logic [7:0]  prev_b_i,
  output logic [7:0]  prev_b_q,
  output logic [7:0]  prev_b_csi,
  input  logic        wr_valid,
  input  logic [10:0] wr_carrier,
  input  logic        wr_lane_a,
  input  logic        wr_lane_b,
  input  logic [7:0]  wr_a_i,
  input  logic [7:0]  wr_a_q,
  input  logic [7:0]  wr_a_csi,
  input  logic [7:0]  wr_b_i,
  input  logic [7:0]  wr_b_q,
  input  logic [7:0]  wr_b_csi
);

  // VALID FLAGS
  logic read_valid_2;
  logic read_valid_3;
  logic write_valid_10;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid_2   <= 1'b0;
      read_valid_3   <= 1'b0;
      write_valid_10 <= 1'b0;
    end else begin
      read_valid_2   <= rd_valid;
      read_valid_3   <= read_valid_2;
      write_valid_10 <= wr_valid & (wr_lane_a | wr_lane_b);
    end
  end

  // WRITE REQUEST REGISTER
  logic        write_clk;
  logic [10:0] write_carrier;
  logic        write_lane_a;
  logic        write_lane_b;
  logic [31:0] write_iq;
  logic [15:0] write_csi;

  cdec_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_carrier <= wr_carrier;
    write_lane_a  <= wr_lane_a;
    write_lane_b  <= wr_lane_b;
    write_iq      <= {wr_a_i, wr_a_q, wr_b_i, wr_b_q};
    write_csi     <= {wr_a_csi, wr_b_csi};
  end

  // READ SELECT
  logic [2:0] select_2;
  logic [2:0] select_3;

  always_ff @(posedge clk_core) begin
    select_2 <= {rd_carrier[10:9], rd_carrier[0]};
    select_3 <= select_2;
  end

  // IQ BANKS
  logic [31:0] iq_word [3];
  logic [3:0]  iq_mask;

  assign iq_mask = {write_lane_a, write_lane_a, write_lane_b, write_lane_b};

  for (genvar bank = 0; bank < 3; bank++) begin : g_iq_bank
    logic        read_here;
    logic        read_here_2;
    logic        write_here;
    logic        bank_read_clk;
    logic        bank_write_clk;
    logic [31:0] unused_dout0;  // port 0 only writes

    assign read_here   = rd_valid & (rd_carrier[10:9] == 2'(bank));
    assign read_here_2 = read_valid_2 & (select_2[2:1] == 2'(bank));
    assign write_here  = write_valid_10 & (write_carrier[10:9] == 2'(bank));

    // Each port is clocked only in its own access cycles, and the read port
    // once more for the macro-edge register.
    cdec_clock_gate u_read_gate (
      .clk         (clk_core),
      .enable      (read_here | read_here_2),
      .test_enable (scan_en),
      .gated_clk   (bank_read_clk)
    );

    cdec_clock_gate u_write_gate (
      .clk         (clk_core),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (bank_write_clk)
    );

    cdec_sram u_sram (
      .clk0   (bank_write_clk),
      .en0    (write_here),
      .we0    (1'b1),
      .addr0  (write_carrier[8:0]),
      .wmask0 (iq_mask),
      .din0   (write_iq),
      .dout0  (unused_dout0),
      .clk1   (bank_read_clk),
      .en1    (read_here),
      .addr1  (rd_carrier[8:0]),
      .dout1  (iq_word[bank])
    );
  end

  // CSI BANKS
  // One word holds an even and an odd carrier. Only the even carrier reads it,
  // and the odd one takes the word that the macro-edge register still holds.
  logic [31:0] csi_word [2];
  logic [3:0]  csi_mask;
  logic [1:0]  lane_mask;

  assign lane_mask = {write_lane_a, write_lane_b};
  assign csi_mask  = write_carrier[0] ? {lane_mask, 2'b00} : {2'b00, lane_mask};

  for (genvar bank = 0; bank < 2; bank++) begin : g_csi_bank
    logic        read_here;
    logic        read_here_2;
    logic        write_here;
    logic        bank_read_clk;
    logic        bank_write_clk;
    logic [31:0] unused_dout0;  // port 0 only writes

    assign read_here   = rd_valid & ~rd_carrier[0] & (rd_carrier[10] == 1'(bank));
    assign read_here_2 = read_valid_2 & ~select_2[0] & (select_2[2] == 1'(bank));
    assign write_here  = write_valid_10 & (write_carrier[10] == 1'(bank));

    cdec_clock_gate u_read_gate (
      .clk         (clk_core),
      .enable      (read_here | read_here_2),
      .test_enable (scan_en),
      .gated_clk   (bank_read_clk)
    );

    cdec_clock_gate u_write_gate (
      .clk         (clk_core),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (bank_write_clk)
    );

    cdec_sram u_sram (
      .clk0   (bank_write_clk),
      .en0    (write_here),
      .we0    (1'b1),
      .addr0  (write_carrier[9:1]),
      .wmask0 (csi_mask),
      .din0   ({write_csi, write_csi}),
      .dout0  (unused_dout0),
      .clk1   (bank_read_clk),
      .en1    (read_here),
      .addr1  (rd_carrier[9:1]),
      .dout1  (csi_word[bank])
    );
  end

  // STAGE 4 REGISTERS
  logic        read_clk;
  logic [31:0] iq_selected;
  logic [31:0] csi_selected;
  logic [15:0] csi_half;

  cdec_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_valid_3),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_comb begin
    case (select_3[2:1])
      2'd0:    iq_selected = iq_word[0];
      2'd1:    iq_selected = iq_word[1];
      default: iq_selected = iq_word[2];
    endcase
  end

  assign csi_selected = select_3[2] ? csi_word[1] : csi_word[0];
  assign csi_half     = select_3[0] ? csi_selected[31:16] : csi_selected[15:0];

  always_ff @(posedge read_clk) begin
    prev_a_i   <= iq_selected[31:24];
    prev_a_q   <= iq_selected[23:16];
    prev_b_i   <= iq_selected[15:8];
    prev_b_q   <= iq_selected[7:0];
    prev_a_csi <= csi_half[15:8];
    prev_b_csi <= csi_half[7:0];
  end

endmodule
