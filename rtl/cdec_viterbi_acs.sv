// Branch metrics, metric banks and add-compare-select units of the Viterbi decoder.
module cdec_viterbi_acs #(
  parameter int NUM_ACS = 4,
  localparam int STEP_CYCLES = 64 / NUM_ACS,
  localparam int CYCLE_BITS = $clog2(STEP_CYCLES)
) (
  input  logic                  metric_clk,   // runs in the cycles of a step
  input  logic                  branch_clk,   // runs in the cycles of a step and when one is taken
  input  logic                  take,
  input  logic [11:0]           step_values,
  input  logic [CYCLE_BITS-1:0] next_cycle,
  input  logic [7:0]            bank_sel,     // 0: bank A is read and bank B written; copy i/8 for place i
  input  logic [NUM_ACS-1:0]    read_a,       // copy u for unit u
  input  logic [NUM_ACS-1:0]    read_b,
  input  logic                  init_step,
  input  logic                  init_zero,
  output logic [31:0]           decisions
);

  localparam int BUTTERFLIES = NUM_ACS / 2;
  localparam logic [7:0] INIT_METRIC = 8'd48;

  // BRANCH METRICS OF THE TAKEN STEP
  logic [1:0] agree_cost [4];    // cost when the code bit is 0
  logic [1:0] differ_cost [4];   // cost when the code bit is 1
  logic [3:0] branch_now [8];
  logic [3:0] branch_reg [8];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] value;
      value = step_values[3*i +: 3];
      if (value[2]) begin
        agree_cost[i] = (value == 3'b100) ? 2'd3 : 2'(-value);
        differ_cost[i] = 2'd0;
      end else begin
        agree_cost[i] = 2'd0;
        differ_cost[i] = value[1:0];
      end
    end
  end

  // Class c is {x0, x1, x2}, and x3 repeats x0.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0] cost0;
      logic [2:0] cost3;
      logic [2:0] cost1;
      logic [2:0] cost2;
      cost0 = c[2] ? {1'b0, differ_cost[0]} : {1'b0, agree_cost[0]};
      cost3 = c[2] ? {1'b0, differ_cost[3]} : {1'b0, agree_cost[3]};
      cost1 = c[1] ? {1'b0, differ_cost[1]} : {1'b0, agree_cost[1]};
      cost2 = c[0] ? {1'b0, differ_cost[2]} : {1'b0, agree_cost[2]};
      branch_now[c] = 4'(cost0 + cost3) + 4'(cost1 + cost2);
    end
  end

  always_ff @(posedge branch_clk) begin
    if (take) begin
      branch_reg <= branch_now;
    end
  end

  // PER-BUTTERFLY METRICS FOR THE NEXT CYCLE
  // Butterfly j reads states 2j and 2j+1, and its class is the code of 2j with input 0.
  logic [3:0] butterfly_same [BUTTERFLIES];    // branch metric of 2j -> j
  logic [3:0] butterfly_swapped [BUTTERFLIES];   // branch metric of 2j+1 -> j
  logic [7:0] offset_low [BUTTERFLIES];        // 1 - (same - swapped)
  logic [7:0] offset_high [BUTTERFLIES];       // 1 + (same - swapped)

  always_ff @(posedge branch_clk) begin
    for (int k = 0; k < BUTTERFLIES; k++) begin
      logic [4:0] j;
      logic [2:0] class_code;
      logic [3:0] same;
      logic [3:0] swapped;
      j = 5'(next_cycle * BUTTERFLIES + k);
      class_code = {j[3] ^ j[2] ^ j[0], j[4] ^ j[3] ^ j[2], j[4] ^ j[1]};
      same = take ? branch_now[class_code] : branch_reg[class_code];
      swapped = take ? branch_now[~class_code] : branch_reg[~class_code];
      butterfly_same[k] <= same;
      butterfly_swapped[k] <= swapped;
      offset_low[k] <= 8'd1 - 8'(same) + 8'(swapped);
      offset_high[k] <= 8'd1 + 8'(same) - 8'(swapped);
    end
  end

  // METRIC BANKS
  logic [7:0] bank_a [64];
  logic [7:0] bank_b [64];
  logic [7:0] old_metric [NUM_ACS];

  always_comb begin
    for (int u = 0; u < NUM_ACS; u++) begin
      logic [7:0] init_value;
      init_value = (u == 0 && init_zero) ? 8'd0 : INIT_METRIC;
      old_metric[u] = ({8{read_a[u]}} & bank_a[u]) | ({8{read_b[u]}} & bank_b[u]) | ({8{init_step}} & init_value);
    end
  end

  // ADD-COMPARE-SELECT
  // The decision compares m1 - m0 with the branch difference in one three-input sum, so the
  // carry chain of the compare runs beside the two adds instead of after them.
  logic [7:0] new_low [BUTTERFLIES];
  logic [7:0] new_high [BUTTERFLIES];
  logic       decide_low [BUTTERFLIES];
  logic       decide_high [BUTTERFLIES];

  always_comb begin
    for (int k = 0; k < BUTTERFLIES; k++) begin
      logic [7:0] even;
      logic [7:0] odd;
      logic [7:0] sum_low;
      logic [6:0] carry_low;
      logic [7:0] sum_high;
      logic [6:0] carry_high;
      logic signed [7:0] total_low;
      logic signed [7:0] total_high;
      even = old_metric[2*k];
      odd = old_metric[2*k+1];
      sum_low = odd ^ ~even ^ offset_low[k];
      carry_low = (odd[6:0] & ~even[6:0]) | (odd[6:0] & offset_low[k][6:0]) | (~even[6:0] & offset_low[k][6:0]);
      sum_high = odd ^ ~even ^ offset_high[k];
      carry_high = (odd[6:0] & ~even[6:0]) | (odd[6:0] & offset_high[k][6:0]) | (~even[6:0] & offset_high[k][6:0]);
      total_low = sum_low + {carry_low, 1'b0};
      total_high = sum_high + {carry_high, 1'b0};
      decide_low[k] = (total_low < 0);
      decide_high[k] = (total_high < 0);
      new_low[k] = decide_low[k] ? odd + 8'(butterfly_swapped[k]) : even + 8'(butterfly_same[k]);
      new_high[k] = decide_high[k] ? odd + 8'(butterfly_same[k]) : even + 8'(butterfly_swapped[k]);
    end
  end

  // BANK SHIFTS
  // The read bank moves NUM_ACS places a cycle towards place 0. The written bank is two chains
  // of 32 that take the new metrics of states j and j+32 at their tails, so after a step it
  // holds states 0 to 63 in order.
  function automatic logic [7:0] next_place(input logic reading, input logic [7:0] bank [64],
                                            input int i, input logic [7:0] low [BUTTERFLIES],
                                            input logic [7:0] high [BUTTERFLIES]);
    logic [7:0] written;
    if (i < 32 - BUTTERFLIES) begin
      written = bank[i + BUTTERFLIES];
    end else if (i < 32) begin
      written = low[i - (32 - BUTTERFLIES)];
    end else if (i < 64 - BUTTERFLIES) begin
      written = bank[i + BUTTERFLIES];
    end else begin
      written = high[i - (64 - BUTTERFLIES)];
    end
    if (i < 64 - NUM_ACS) begin
      return reading ? bank[i + NUM_ACS] : written;
    end
    return written;
  endfunction

  always_ff @(posedge metric_clk) begin
    for (int i = 0; i < 64; i++) begin
      bank_a[i] <= next_place(~bank_sel[i / 8], bank_a, i, new_low, new_high);
      bank_b[i] <= next_place(bank_sel[i / 8], bank_b, i, new_low, new_high);
    end
  end

  // DECISIONS
  // Decision of state n goes to bit {n[5], n[3:0]} of word n[4]. Butterflies 0 to 15 fill word 0
  // in the first half of the step and 16 to 31 fill word 1 in the second.
  logic [15:0] decisions_low;
  logic [15:0] decisions_high;

  always_ff @(posedge metric_clk) begin
    for (int i = 0; i < 16 - BUTTERFLIES; i++) begin
      decisions_low[i] <= decisions_low[i + BUTTERFLIES];
      decisions_high[i] <= decisions_high[i + BUTTERFLIES];
    end
    for (int k = 0; k < BUTTERFLIES; k++) begin
      decisions_low[16 - BUTTERFLIES + k] <= decide_low[k];
      decisions_high[16 - BUTTERFLIES + k] <= decide_high[k];
    end
  end

  assign decisions = {decisions_high, decisions_low};

endmodule
