// Differential demapper with smoothed channel-state weighting for one lane.
module cdec_demapper (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               in_csi_reset,
  input  logic signed [7:0]  prev_i,
  input  logic signed [7:0]  prev_q,
  input  logic        [7:0]  prev_csi,
  output logic signed [20:0] out_re,
  output logic signed [20:0] out_im,
  output logic signed [7:0]  out_i8,
  output logic signed [7:0]  out_q8,
  output logic        [7:0]  out_csi
);

  // STAGE VALID FLAGS
  logic [8:1] valid;  // valid[s]: a carrier is in stage s

  assign valid[1] = in_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid[8:2] <= '0;
    end else begin
      valid[8:2] <= valid[7:1];
    end
  end

  // STAGE CLOCKS
  logic [9:2] stage_clk;

  for (genvar stage = 2; stage <= 9; stage++) begin : g_stage_gate
    cdec_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // STAGE 2
  logic signed [11:0] i_2;
  logic signed [11:0] q_2;
  logic               reset_2;

  always_ff @(posedge stage_clk[2]) begin
    i_2     <= in_i;
    q_2     <= in_q;
    reset_2 <= in_csi_reset;
  end

  // STAGE 3: ROUND FOR THE STORE
  function automatic logic signed [7:0] round8(input logic signed [11:0] value);
    logic signed [12:0] biased;
    biased = 13'(value) + 13'sd8;
    if (biased >= 13'sd2048) begin
      return 8'sd127;
    end
    return 8'(biased >>> 4);
  endfunction

  logic signed [11:0] i_3;
  logic signed [11:0] q_3;
  logic               reset_3;
  logic signed [7:0]  i8_3;
  logic signed [7:0]  q8_3;

  always_ff @(posedge stage_clk[3]) begin
    i_3     <= i_2;
    q_3     <= q_2;
    reset_3 <= reset_2;
    i8_3    <= round8(i_2);
    q8_3    <= round8(q_2);
  end

  // STAGE 4
  logic signed [11:0] i_4;
  logic signed [11:0] q_4;
  logic               reset_4;
  logic signed [7:0]  i8_4;
  logic signed [7:0]  q8_4;

  always_ff @(posedge stage_clk[4]) begin
    i_4     <= i_3;
    q_4     <= q_3;
    reset_4 <= reset_3;
    i8_4    <= i8_3;
    q8_4    <= q8_3;
  end

  // STAGE 5: PARTIAL PRODUCTS
  // Each product is split on 4-bit slices of its narrower operand, the top
  // slice signed and the others unsigned.
  function automatic logic signed [15:0] slice_product(
    input logic signed [11:0] value,
    input logic        [3:0]  slice,
    input logic               top
  );
    logic signed [4:0] slice_value;
    slice_value = top ? 5'(signed'(slice)) : 5'({1'b0, slice});
    return 16'(value) * 16'(slice_value);
  endfunction

  logic signed [15:0] i_ip_lo_5;
  logic signed [15:0] i_ip_hi_5;
  logic signed [15:0] q_qp_lo_5;
  logic signed [15:0] q_qp_hi_5;
  logic signed [15:0] q_ip_lo_5;
  logic signed [15:0] q_ip_hi_5;
  logic signed [15:0] i_qp_lo_5;
  logic signed [15:0] i_qp_hi_5;
  logic signed [15:0] i_sq_5 [3];
  logic signed [15:0] q_sq_5 [3];
  logic               reset_5;
  logic        [7:0]  csi_5;
  logic signed [7:0]  i8_5;
  logic signed [7:0]  q8_5;

  always_ff @(posedge stage_clk[5]) begin
    i_ip_lo_5 <= slice_product(i_4, prev_i[3:0], 1'b0);
    i_ip_hi_5 <= slice_product(i_4, prev_i[7:4], 1'b1);
    q_qp_lo_5 <= slice_product(q_4, prev_q[3:0], 1'b0);
    q_qp_hi_5 <= slice_product(q_4, prev_q[7:4], 1'b1);
    q_ip_lo_5 <= slice_product(q_4, prev_i[3:0], 1'b0);
    q_ip_hi_5 <= slice_product(q_4, prev_i[7:4], 1'b1);
    i_qp_lo_5 <= slice_product(i_4, prev_q[3:0], 1'b0);
    i_qp_hi_5 <= slice_product(i_4, prev_q[7:4], 1'b1);
    i_sq_5[0] <= slice_product(i_4, i_4[3:0], 1'b0);
    i_sq_5[1] <= slice_product(i_4, i_4[7:4], 1'b0);
    i_sq_5[2] <= slice_product(i_4, i_4[11:8], 1'b1);
    q_sq_5[0] <= slice_product(q_4, q_4[3:0], 1'b0);
    q_sq_5[1] <= slice_product(q_4, q_4[7:4], 1'b0);
    q_sq_5[2] <= slice_product(q_4, q_4[11:8], 1'b1);
    reset_5   <= reset_4;
    csi_5     <= prev_csi;
    i8_5      <= i8_4;
    q8_5      <= q8_4;
  end

  // STAGE 6: PRODUCTS AND POWERS
  function automatic logic signed [19:0] join_product(
    input logic signed [15:0] low,
    input logic signed [15:0] high
  );
    return 20'(low) + (20'(high) <<< 4);
  endfunction

  logic signed [19:0] i_ip_6;
  logic signed [19:0] q_qp_6;
  logic signed [19:0] q_ip_6;
  logic signed [19:0] i_qp_6;
  logic signed [23:0] i_sq_6;
  logic signed [23:0] q_sq_6;
  logic               reset_6;
  logic        [7:0]  csi_6;
  logic signed [7:0]  i8_6;
  logic signed [7:0]  q8_6;

  always_ff @(posedge stage_clk[6]) begin
    i_ip_6  <= join_product(i_ip_lo_5, i_ip_hi_5);
    q_qp_6  <= join_product(q_qp_lo_5, q_qp_hi_5);
    q_ip_6  <= join_product(q_ip_lo_5, q_ip_hi_5);
    i_qp_6  <= join_product(i_qp_lo_5, i_qp_hi_5);
    i_sq_6  <= 24'(i_sq_5[0]) + (24'(i_sq_5[1]) <<< 4) + (24'(i_sq_5[2]) <<< 8);
    q_sq_6  <= 24'(q_sq_5[0]) + (24'(q_sq_5[1]) <<< 4) + (24'(q_sq_5[2]) <<< 8);
    reset_6 <= reset_5;
    csi_6   <= csi_5;
    i8_6    <= i8_5;
    q8_6    <= q8_5;
  end

  // STAGE 7: DIFFERENTIAL PRODUCT AND POWER
  logic signed [20:0] re_7;
  logic signed [20:0] im_7;
  logic        [9:0]  power_7;
  logic               reset_7;
  logic        [7:0]  csi_7;
  logic signed [7:0]  i8_7;
  logic signed [7:0]  q8_7;

  always_ff @(posedge stage_clk[7]) begin
    re_7    <= 21'(i_ip_6) + 21'(q_qp_6);
    im_7    <= 21'(q_ip_6) - 21'(i_qp_6);
    power_7 <= 10'((unsigned'(i_sq_6) + unsigned'(q_sq_6)) >> 14);
    reset_7 <= reset_6;
    csi_7   <= csi_6;
    i8_7    <= i8_6;
    q8_7    <= q8_6;
  end

  // STAGE 8: POWER CLAMP AND WEIGHTING PARTIAL PRODUCTS
  logic        [7:0]  power_clamped_7;
  logic signed [24:0] re_lo_8;
  logic signed [24:0] re_hi_8;
  logic signed [24:0] im_lo_8;
  logic signed [24:0] im_hi_8;
  logic        [7:0]  power_8;
  logic signed [9:0]  step_8;
  logic               reset_8;
  logic        [7:0]  csi_8;
  logic signed [7:0]  i8_8;
  logic signed [7:0]  q8_8;

  assign power_clamped_7 = (power_7 > 10'd255) ? 8'd255 : power_7[7:0];

  always_ff @(posedge stage_clk[8]) begin
    re_lo_8 <= 25'(re_7) * 25'($signed({1'b0, csi_7[3:0]}));
    re_hi_8 <= 25'(re_7) * 25'($signed({1'b0, csi_7[7:4]}));
    im_lo_8 <= 25'(im_7) * 25'($signed({1'b0, csi_7[3:0]}));
    im_hi_8 <= 25'(im_7) * 25'($signed({1'b0, csi_7[7:4]}));
    power_8 <= power_clamped_7;
    step_8  <= $signed({2'b00, power_clamped_7}) - $signed({2'b00, csi_7});
    reset_8 <= reset_7;
    csi_8   <= csi_7;
    i8_8    <= i8_7;
    q8_8    <= q8_7;
  end

  // STAGE 9: WEIGHTED PRODUCT AND NEW CSI
  always_ff @(posedge stage_clk[9]) begin
    out_re  <= 21'((29'(re_lo_8) + (29'(re_hi_8) <<< 4)) >>> 8);
    out_im  <= 21'((29'(im_lo_8) + (29'(im_hi_8) <<< 4)) >>> 8);
    out_csi <= reset_8 ? power_8 : 8'($signed({2'b00, csi_8}) + (step_8 >>> 2));
    out_i8  <= i8_8;
    out_q8  <= q8_8;
  end

endmodule
