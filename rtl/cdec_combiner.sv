// Lane pairing, frame sync, maximum-ratio combining and staging writes.
module cdec_combiner (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               core_run,      // rst_core_n released through a synchronizer
  input  logic               scan_en,
  input  logic               a_valid,
  input  logic               a_pref,
  input  logic               a_sym,
  input  logic [11:0]        a_i,
  input  logic [11:0]        a_q,
  input  logic [6:0]         a_level,
  input  logic               a_usable,
  input  logic               a_drop,
  output logic               a_pop,
  input  logic               b_valid,
  input  logic               b_pref,
  input  logic               b_sym,
  input  logic [11:0]        b_i,
  input  logic [11:0]        b_q,
  input  logic [6:0]         b_level,
  input  logic               b_usable,
  input  logic               b_drop,
  output logic               b_pop,
  output logic               dm_a_valid,
  output logic [11:0]        dm_a_i,
  output logic [11:0]        dm_a_q,
  output logic               dm_a_csi_reset,
  output logic               dm_b_valid,
  output logic [11:0]        dm_b_i,
  output logic [11:0]        dm_b_q,
  output logic               dm_b_csi_reset,
  output logic               cs_rd_valid,
  output logic [10:0]        cs_rd_carrier,
  output logic               cs_wr_valid,
  output logic [10:0]        cs_wr_carrier,
  output logic               cs_wr_lane_a,
  output logic               cs_wr_lane_b,
  input  logic signed [20:0] dm_a_re,
  input  logic signed [20:0] dm_a_im,
  input  logic signed [20:0] dm_b_re,
  input  logic signed [20:0] dm_b_im,
  input  logic [4:0]         scale,
  output logic               stg_valid,
  output logic [8:0]         stg_word,
  output logic [2:0]         stg_slot,
  output logic [2:0]         stg_soft_lo,
  output logic [2:0]         stg_soft_hi,
  output logic               sym_start,
  output logic [6:0]         sym_number,
  output logic               cif_boundary,
  output logic               sym_end,
  output logic               sym_lost,
  output logic               sync_lost,
  output logic               frame_sync,
  output logic               ev_lane_a_drop,
  output logic               ev_lane_b_drop,
  output logic               ev_symbol_lost,
  output logic [15:0]        symbol_cycles
);

  localparam int CARRIERS      = 1536;
  localparam int LAST_SYMBOL   = 76;
  localparam int START_WINDOW  = 48;
  localparam int STALL_GAIN    = 16;
  localparam int STALL_LEVEL   = 56;
  localparam int SHORT_SYMBOL  = 16;
  localparam int SILENT_CYCLES = 32;      // 16 carrier times at the lane rate
  localparam int SYMBOL_LIMIT  = 153600;
  localparam int NULL_LIMIT    = 307200;  // after symbol 76, covers the null symbol
  localparam int STAGES        = 11;

  // INVERSE FREQUENCY-INTERLEAVING TABLE
  // Entry c holds {n div 5, n mod 5} for the symbol bit n carried by carrier c,
  // from the congruential permutation of the standard for transmission mode I.
  // The table has 2,048 entries so that every carrier index reads a defined
  // value, and entries from 1,536 on are 0.
  function automatic logic [2048*12-1:0] build_position_table();
    logic [2048*12-1:0] table_bits;
    int permuted;
    int bit_index;
    int frequency;
    int carrier;
    for (int entry = CARRIERS; entry < 2048; entry++) begin
      table_bits[entry*12 +: 12] = 12'd0;
    end
    permuted   = 0;
    bit_index  = 0;
    for (int step = 1; step < 2048; step++) begin
      permuted = (13 * permuted + 511) % 2048;
      if (permuted >= 256 && permuted <= 1792 && permuted != 1024) begin
        frequency = permuted - 1024;
        carrier   = (frequency < 0) ? frequency + 768 : frequency + 767;
        table_bits[carrier*12 +: 12] = {9'(bit_index / 5), 3'(bit_index % 5)};
        bit_index++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [2048*12-1:0] POSITION_TABLE = build_position_table();

  // PIPELINE SLOTS
  typedef struct packed {
    logic [10:0] carrier;
    logic        act_a;       // lane delivered this carrier
    logic        act_b;
    logic        use_a;       // lane is summed for this carrier
    logic        use_b;
    logic [6:0]  number;
  } carrier_slot_t;

  typedef struct packed {
    logic first;
    logic last;
    logic staged;
    logic gain;        // phase reference that gains frame sync
    logic lost;        // end token: symbol lost
    logic count_lost;  // end token: counts in SYMBOL_LOST_COUNT
  } symbol_slot_t;

  // FRONT STATE
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    END,
    GAP
  } front_state_t;

  front_state_t state;
  logic [10:0]  carrier;
  logic         act_a;
  logic         act_b;
  logic         use_a;
  logic         use_b;
  logic         late_a;
  logic         late_b;
  logic         complete_a;
  logic         complete_b;
  logic         csi_reset_a;
  logic         csi_reset_b;
  logic         staged;
  logic         counted;
  logic         sync;
  logic [6:0]   count;
  logic [3:0]   gap_left;
  logic [18:0]  timer;
  logic         timeout;
  logic [6:0]   base_a;
  logic [6:0]   base_b;
  logic         stall_a;
  logic         stall_b;
  logic [5:0]   silent_a;
  logic [5:0]   silent_b;

  // FRONT DECISIONS
  logic       run;
  logic       second_half;
  logic       marker_a;
  logic       marker_b;
  logic       discard_a;
  logic       discard_b;
  logic       start_a;
  logic       start_b;
  logic       start;
  logic       start_pref;
  logic       resync;
  logic       loss;
  logic       window_a;
  logic       window_b;
  logic       drop_a;
  logic       drop_b;
  logic       pop_run;
  logic       last_pop;
  logic       issue_carrier;
  logic       issue_end;
  logic       issue_sync;
  logic       full_symbol;
  logic       symbol_lost;
  carrier_slot_t carrier_in;
  symbol_slot_t  symbol_in;

  assign run = (state == RUN);

  assign marker_a = a_valid & a_sym & ~late_a;
  assign marker_b = b_valid & b_sym & ~late_b;

  // A late lane's marker that arrives once the symbol has reached its second
  // half already opens the next symbol, so it is kept. The carrier count holds
  // after a symbol that ended early, so the rule also covers the idle time.
  assign second_half = (carrier >= 11'(CARRIERS / 2));
  assign discard_a   = a_valid & ~(run & act_a) & ((late_a & ~second_half) | ~a_sym);
  assign discard_b   = b_valid & ~(run & act_b) & ((late_b & ~second_half) | ~b_sym);

  // Symbol start in idle
  always_comb begin
    start_a = 1'b0;
    start_b = 1'b0;
    if (state == IDLE) begin
      if (marker_a & marker_b) begin
        start_a = 1'b1;
        start_b = 1'b1;
      end else if (marker_a) begin
        start_a = ~b_usable | (a_level >= 7'(START_WINDOW));
      end else if (marker_b) begin
        start_b = ~a_usable | (b_level >= 7'(START_WINDOW));
      end
    end
  end

  assign start_pref = (start_a & a_pref) | (start_b & b_pref);
  assign resync     = sync & (start_pref ? (count != 7'(LAST_SYMBOL)) : (count == 7'(LAST_SYMBOL)));
  assign loss       = (state == IDLE) & sync & ((~a_usable & ~b_usable) | timeout | ((start_a | start_b) & resync));
  assign start      = (start_a | start_b) & ~loss;

  // Drops and pops while running
  // A waiting lane that holds the next symbol's marker and a full start window
  // ends the running symbol, so that its FIFO cannot overflow behind a lane
  // that is still delivering the old burst.
  assign window_a = run & ~act_a & marker_a & (a_level >= 7'(START_WINDOW));
  assign window_b = run & ~act_b & marker_b & (b_level >= 7'(START_WINDOW));

  assign drop_a = act_a & (~a_usable | (a_valid & a_sym) | (stall_a & ~a_valid) | (silent_a >= 6'(SILENT_CYCLES)) | window_b | timeout);
  assign drop_b = act_b & (~b_usable | (b_valid & b_sym) | (stall_b & ~b_valid) | (silent_b >= 6'(SILENT_CYCLES)) | window_a | timeout);

  assign pop_run  = run & ~drop_a & ~drop_b & (~act_a | a_valid) & (~act_b | b_valid);
  assign last_pop = pop_run & (carrier == 11'(CARRIERS - 1));

  assign a_pop = discard_a | (start & start_a) | (pop_run & act_a);
  assign b_pop = discard_b | (start & start_b) | (pop_run & act_b);

  assign issue_carrier = start | pop_run;
  assign issue_end     = (state == END);
  assign issue_sync    = loss;

  assign full_symbol = (carrier == 11'(CARRIERS));
  assign symbol_lost = ~full_symbol | ~((use_a & act_a) | (use_b & act_b));

  // Slot contents
  always_comb begin
    carrier_in.carrier   = start ? 11'd0 : carrier;
    carrier_in.act_a     = start ? start_a : act_a;
    carrier_in.act_b     = start ? start_b : act_b;
    carrier_in.use_a     = start ? (start_a & (start_pref | complete_a)) : (use_a & act_a);
    carrier_in.use_b     = start ? (start_b & (start_pref | complete_b)) : (use_b & act_b);
    carrier_in.number    = start ? (start_pref ? 7'd1 : count + 7'd1) : count;
    symbol_in.first      = start;
    symbol_in.last       = ~start & (carrier == 11'(CARRIERS - 1));
    symbol_in.staged     = start ? (sync & ~start_pref) : staged;
    symbol_in.gain       = start & start_pref & ~sync;
    symbol_in.lost       = symbol_lost;
    symbol_in.count_lost = symbol_lost | ~counted;
  end

  // Front state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state    <= IDLE;
      carrier  <= 11'd0;
      gap_left <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= RUN;
            carrier <= 11'd1;
          end
        end
        RUN: begin
          if (pop_run) begin
            carrier <= carrier + 11'd1;
          end
          if (last_pop) begin
            state <= END;
          end else if (~(act_a & ~drop_a) & ~(act_b & ~drop_b)) begin
            state <= END;
          end
        end
        END: begin
          state    <= GAP;
          gap_left <= (carrier < 11'(SHORT_SYMBOL)) ? 4'd13 : 4'd1;
        end
        default: begin
          if (gap_left == 4'd0) begin
            state <= IDLE;
          end else begin
            gap_left <= gap_left - 4'd1;
          end
        end
      endcase
    end
  end

  // Lanes of the current symbol
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      act_a       <= 1'b0;
      act_b       <= 1'b0;
      use_a       <= 1'b0;
      use_b       <= 1'b0;
      late_a      <= 1'b0;
      late_b      <= 1'b0;
      csi_reset_a <= 1'b1;
      csi_reset_b <= 1'b1;
      staged      <= 1'b0;
      counted     <= 1'b0;
    end else if (start) begin
      act_a       <= start_a;
      act_b       <= start_b;
      use_a       <= start_a & (start_pref | complete_a);
      use_b       <= start_b & (start_pref | complete_b);
      late_a      <= ~start_a;
      late_b      <= ~start_b;
      csi_reset_a <= start_pref | ~complete_a;
      csi_reset_b <= start_pref | ~complete_b;
      staged      <= sync & ~start_pref;
      counted     <= sync | start_pref;
    end else begin
      if (run & drop_a) begin
        act_a <= 1'b0;
      end
      if (run & drop_b) begin
        act_b <= 1'b0;
      end
      if ((a_valid & a_sym) | last_pop) begin
        late_a <= 1'b0;
      end
      if ((b_valid & b_sym) | last_pop) begin
        late_b <= 1'b0;
      end
    end
  end

  // Reference validity for the next symbol
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      complete_a <= 1'b0;
      complete_b <= 1'b0;
    end else if (issue_end) begin
      complete_a <= act_a & full_symbol;
      complete_b <= act_b & full_symbol;
    end
  end

  // Mid-burst stall: the other lane gained STALL_GAIN entries while this one had none
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      base_a  <= 7'd0;
      base_b  <= 7'd0;
      stall_a <= 1'b0;
      stall_b <= 1'b0;
    end else begin
      if (a_valid) begin
        base_a <= b_level;
      end
      if (b_valid) begin
        base_b <= a_level;
      end
      stall_a <= run & act_a & act_b & ~a_valid & ((b_level >= 7'(STALL_LEVEL)) | (b_level >= base_a + 7'(STALL_GAIN)));
      stall_b <= run & act_a & act_b & ~b_valid & ((a_level >= 7'(STALL_LEVEL)) | (a_level >= base_b + 7'(STALL_GAIN)));
    end
  end

  // Mid-burst silence: a lane that presents nothing for SILENT_CYCLES is
  // dropped even when no other lane runs to measure its stall against.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      silent_a <= 6'd0;
      silent_b <= 6'd0;
    end else begin
      if (run & act_a & ~a_valid) begin
        silent_a <= silent_a + 6'd1;
      end else begin
        silent_a <= 6'd0;
      end
      if (run & act_b & ~b_valid) begin
        silent_b <= silent_b + 6'd1;
      end else begin
        silent_b <= 6'd0;
      end
    end
  end

  // Frame sync and symbol count
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync  <= 1'b0;
      count <= 7'd0;
    end else if (loss) begin
      sync <= 1'b0;
    end else if (start) begin
      if (start_pref) begin
        sync  <= 1'b1;
        count <= 7'd1;
      end else if (sync) begin
        count <= count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      timer   <= 19'd0;
      timeout <= 1'b0;
    end else begin
      if (start) begin
        timer <= 19'd0;
      end else if (sync & ~timeout) begin
        timer <= timer + 19'd1;
      end
      if (count == 7'(LAST_SYMBOL)) begin
        timeout <= sync & (timer >= 19'(NULL_LIMIT));
      end else begin
        timeout <= sync & (timer >= 19'(SYMBOL_LIMIT));
      end
    end
  end

  // STAGE VALID FLAGS
  logic [STAGES:1] carrier_valid;
  logic [STAGES:1] end_valid;
  logic [STAGES:1] sync_valid;
  logic [STAGES-1:1] slot_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      carrier_valid <= '0;
      end_valid     <= '0;
      sync_valid    <= '0;
    end else begin
      carrier_valid <= {carrier_valid[STAGES-1:1], issue_carrier};
      end_valid     <= {end_valid[STAGES-1:1], issue_end};
      sync_valid    <= {sync_valid[STAGES-1:1], issue_sync};
    end
  end

  assign slot_valid = carrier_valid[STAGES-1:1] | end_valid[STAGES-1:1] | sync_valid[STAGES-1:1];

  // STAGE CLOCKS
  logic [STAGES+1:1] stage_clk;

  cdec_clock_gate u_stage_gate_1 (
    .clk         (clk_core),
    .enable      (issue_carrier | issue_end | issue_sync),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_stage_gate
    cdec_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (slot_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  cdec_clock_gate u_stage_gate_12 (
    .clk         (clk_core),
    .enable      (carrier_valid[STAGES]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[STAGES+1])
  );

  // SLOT PIPELINES
  localparam int CARRIER_STAGES = 9;

  for (genvar stage = 1; stage <= CARRIER_STAGES; stage++) begin : g_carrier_slot
    carrier_slot_t value;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[1]) begin
        value <= carrier_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_carrier_slot[stage-1].value;
      end
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_symbol_slot
    symbol_slot_t value;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[1]) begin
        value <= symbol_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_symbol_slot[stage-1].value;
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    dm_a_i         <= a_i;
    dm_a_q         <= a_q;
    dm_b_i         <= b_i;
    dm_b_q         <= b_q;
    dm_a_csi_reset <= start ? (start_pref | ~complete_a) : csi_reset_a;
    dm_b_csi_reset <= start ? (start_pref | ~complete_b) : csi_reset_b;
  end

  // STAGE 1 OUTPUTS
  assign dm_a_valid    = carrier_valid[1] & g_carrier_slot[1].value.act_a;
  assign dm_b_valid    = carrier_valid[1] & g_carrier_slot[1].value.act_b;
  assign cs_rd_valid   = carrier_valid[1];
  assign cs_rd_carrier = g_carrier_slot[1].value.carrier;

  // STAGE 9 OUTPUTS
  assign cs_wr_valid   = carrier_valid[9];
  assign cs_wr_carrier = g_carrier_slot[9].value.carrier;
  assign cs_wr_lane_a  = g_carrier_slot[9].value.act_a;
  assign cs_wr_lane_b  = g_carrier_slot[9].value.act_b;

  // STAGE 10: SUMS
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;

  always_ff @(posedge stage_clk[10]) begin
    sum_re <= (g_carrier_slot[9].value.use_a ? dm_a_re : 21'sd0) + (g_carrier_slot[9].value.use_b ? dm_b_re : 21'sd0);
    sum_im <= (g_carrier_slot[9].value.use_a ? dm_a_im : 21'sd0) + (g_carrier_slot[9].value.use_b ? dm_b_im : 21'sd0);
  end

  // STAGE 10: TABLE CANDIDATES
  // The table is read in two halves. Stage 10 looks up the entry at
  // carrier[6:0] in each group of 128 carriers, and stage 11 picks the group.
  // A lookup from the whole 11-bit index in one cycle was about 24 gates deep.
  localparam int GROUPS = CARRIERS / 128;

  logic [11:0]       candidate [GROUPS];
  logic [GROUPS-1:0] group_line;  // carrier[10:7], one-hot

  // Each group reads its own 128-entry part of the table by the 7-bit index
  // alone. A part-select of the whole 24,576-bit table by a 32-bit offset
  // reads as a shifter of that width to tools that keep it before
  // optimization.
  typedef logic [11:0] group_table_t [128];

  function automatic group_table_t group_table(input int group);
    group_table_t entries;
    for (int entry = 0; entry < 128; entry++) begin
      entries[entry] = POSITION_TABLE[(128*group + entry)*12 +: 12];
    end
    return entries;
  endfunction

  for (genvar group = 0; group < GROUPS; group++) begin : g_candidate
    localparam group_table_t GROUP_TABLE = group_table(group);

    always_ff @(posedge stage_clk[10]) begin
      candidate[group] <= GROUP_TABLE[g_carrier_slot[9].value.carrier[6:0]];
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    group_line <= GROUPS'(1) << g_carrier_slot[9].value.carrier[10:7];
  end

  // STAGE 11: MAGNITUDES AND TABLE
  logic [19:0] magnitude_re;
  logic [19:0] magnitude_im;
  logic        negative_re;
  logic        negative_im;
  logic [11:0] position;
  logic [11:0] lookup;

  always_comb begin
    lookup = 12'd0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_line[group]) begin
        lookup = lookup | candidate[group];
      end
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    magnitude_re <= 20'(sum_re[20] ? -sum_re : sum_re);
    magnitude_im <= 20'(sum_im[20] ? -sum_im : sum_im);
    negative_re  <= sum_re[20];
    negative_im  <= sum_im[20];
    position     <= lookup;
  end

  // STAGE 12: SOFT VALUES
  function automatic logic [2:0] soft_value(
    input logic [19:0] magnitude,
    input logic        negative,
    input logic [4:0]  shift
  );
    logic [19:0] scaled;
    logic [1:0]  level;
    scaled = magnitude >> shift;
    level  = (scaled[19:2] != '0) ? 2'd3 : scaled[1:0];
    return negative ? -{1'b0, level} : {1'b0, level};
  endfunction

  always_ff @(posedge stage_clk[12]) begin
    stg_word    <= position[11:3];
    stg_slot    <= position[2:0];
    stg_soft_lo <= soft_value(magnitude_re, negative_re, scale);
    stg_soft_hi <= soft_value(magnitude_im, negative_im, scale);
  end

  // SYMBOL EVENTS
  logic last_write;
  logic [15:0] cycles_run;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stg_valid      <= 1'b0;
      sym_start      <= 1'b0;
      sym_number     <= 7'd0;
      cif_boundary   <= 1'b0;
      sym_end        <= 1'b0;
      sym_lost       <= 1'b0;
      sync_lost      <= 1'b0;
      ev_symbol_lost <= 1'b0;
      last_write     <= 1'b0;
    end else begin
      stg_valid      <= carrier_valid[11] & g_symbol_slot[11].value.staged;
      sym_start      <= carrier_valid[9] & g_symbol_slot[9].value.first & g_symbol_slot[9].value.staged;
      cif_boundary   <= carrier_valid[9] & g_symbol_slot[9].value.first & g_symbol_slot[9].value.staged & ((g_carrier_slot[9].value.number == 7'd5) | (g_carrier_slot[9].value.number == 7'd23) | (g_carrier_slot[9].value.number == 7'd41) | (g_carrier_slot[9].value.number == 7'd59));
      sym_end        <= end_valid[11] & g_symbol_slot[11].value.staged;
      sym_lost       <= end_valid[11] & g_symbol_slot[11].value.staged & g_symbol_slot[11].value.lost;
      sync_lost      <= sync_valid[11];
      ev_symbol_lost <= end_valid[11] & g_symbol_slot[11].value.count_lost;
      last_write     <= carrier_valid[11] & g_symbol_slot[11].value.staged & g_symbol_slot[11].value.last;
      if (carrier_valid[9] & g_symbol_slot[9].value.first & g_symbol_slot[9].value.staged) begin
        sym_number <= g_carrier_slot[9].value.number;
      end
    end
  end

  // Read by the cfg part, so cleared synchronously.
  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      frame_sync <= 1'b0;
    end else if (sync_valid[11]) begin
      frame_sync <= 1'b0;
    end else if (carrier_valid[11] & g_symbol_slot[11].value.first & g_symbol_slot[11].value.gain) begin
      frame_sync <= 1'b1;
    end
  end

  // SYMBOL_CYCLES
  // Stage 4 to stage 12 is a fixed 8 cycles, so the count starts at 9 with the
  // first staging write instead of following the symbol's first pair.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cycles_run <= 16'd0;
    end else if (carrier_valid[11] & g_symbol_slot[11].value.first & g_symbol_slot[11].value.staged) begin
      cycles_run <= 16'd9;
    end else if (cycles_run != 16'hFFFF) begin
      cycles_run <= cycles_run + 16'd1;
    end
  end

  // Read by the cfg part, so cleared synchronously.
  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      symbol_cycles <= 16'd0;
    end else if (last_write) begin
      symbol_cycles <= cycles_run;
    end
  end

  // DROP EVENTS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ev_lane_a_drop <= 1'b0;
      ev_lane_b_drop <= 1'b0;
    end else begin
      ev_lane_a_drop <= a_drop | discard_a;
      ev_lane_b_drop <= b_drop | discard_b;
    end
  end

endmodule
