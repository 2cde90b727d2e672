// Symbol pass of the time deinterleaver: CU scan, value items, branch pointers and frame history.
module cdec_deinterleaver_pass (
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  input  logic                 sym_start,
  input  logic [6:0]           sym_number,
  input  logic                 sym_end,
  input  logic                 sym_lost,
  input  logic                 cif_boundary,
  input  logic                 sync_lost,

  input  logic                 fic_enable,
  input  logic [3:0]           entry_enable,
  input  logic [3:0][9:0]      entry_start_cu,
  input  logic [3:0][5:0]      entry_size_cu,
  input  logic [3:0][10:0]     entry_base,
  input  logic [3:0]           entry_changed,

  output logic                 offer_valid,
  output logic                 offer_read,      // staging word fetch
  output logic                 offer_rmw,       // delay-line read-modify-write
  output logic                 offer_abort,
  output logic [10:0]          offer_addr,
  output logic [3:0]           offer_field,
  output logic [2:0]           offer_slot,
  output logic                 offer_high,
  output logic                 offer_first,
  output logic                 offer_last,
  output logic                 offer_send,
  output logic [2:0]           offer_block,     // entry 0 to 3, or FIC_BLOCK
  input  logic                 offer_grant,

  output logic [3:0]           entry_err,
  output logic                 ev_overrun
);

  localparam logic [2:0]  FIC_BLOCK = 3'd4;
  localparam logic [10:0] STAGING_BASE = 11'd1728;

  localparam logic [1:0] SCAN_FIND = 2'd0;
  localparam logic [1:0] SCAN_OFFSET = 2'd1;
  localparam logic [1:0] SCAN_WORD = 2'd2;
  localparam logic [1:0] SCAN_WAIT = 2'd3;

  // BRANCH CONSTANTS
  // Transmit delay d(p) of "Sistema Eureka 147", section 1.7, Table 20.
  function automatic int transmit_delay(input int branch);
    case (branch)
      0:       return 0;
      1:       return 8;
      2:       return 4;
      3:       return 12;
      4:       return 2;
      5:       return 10;
      6:       return 6;
      7:       return 14;
      8:       return 1;
      9:       return 9;
      10:      return 5;
      11:      return 13;
      12:      return 3;
      13:      return 11;
      14:      return 7;
      default: return 15;
    endcase
  endfunction

  function automatic int branch_delay(input int branch);
    return 15 - transmit_delay(branch);
  endfunction

  function automatic int branch_first_slot(input int branch);
    int sum;
    sum = 0;
    for (int lower = 0; lower < branch; lower++) begin
      sum += branch_delay(lower);
    end
    return sum;
  endfunction

  function automatic logic [5:0] branch_word_reset(input int branch);
    return 6'((4 * branch_first_slot(branch)) / 10);
  endfunction

  function automatic logic [3:0] branch_field_reset(input int branch);
    return 4'((4 * branch_first_slot(branch)) % 10);
  endfunction

  // The reset values of all branches are evaluated once, at elaboration, so
  // that no reader of the RTL builds a divider for them.
  function automatic logic [16*6-1:0] branch_word_table();
    logic [16*6-1:0] table_bits;
    for (int branch = 0; branch < 16; branch++) begin
      table_bits[branch*6 +: 6] = branch_word_reset(branch);
    end
    return table_bits;
  endfunction

  function automatic logic [16*4-1:0] branch_field_table();
    logic [16*4-1:0] table_bits;
    for (int branch = 0; branch < 16; branch++) begin
      table_bits[branch*4 +: 4] = branch_field_reset(branch);
    end
    return table_bits;
  endfunction

  localparam logic [16*6-1:0] BRANCH_WORD_RESET = branch_word_table();
  localparam logic [16*4-1:0] BRANCH_FIELD_RESET = branch_field_table();

  // SYMBOL TABLES
  // First CU of an MSC symbol, plus a count of CUs (0 or 48) to give the
  // limit straight from the table instead of through an adder.
  function automatic logic [9:0] symbol_cu_base(input logic [6:0] number, input int extra);
    logic [9:0] base;
    base = '0;
    for (int symbol = 5; symbol <= 76; symbol++) begin
      if (number == 7'(symbol)) begin
        base = 10'(48 * ((symbol - 5) % 18) + extra);
      end
    end
    return base;
  endfunction

  function automatic logic [5:0] fic_codeword_position(input logic [6:0] number);
    case (number)
      7'd3:    return 6'd12;
      7'd4:    return 6'd24;
      default: return 6'd0;
    endcase
  endfunction

  // Staging word and slot of symbol bit 64 m for CU position m (0 to 23 in a half).
  function automatic logic [8:0] staging_start_word(input logic [4:0] position);
    logic [8:0] word;
    word = '0;
    for (int m = 0; m < 24; m++) begin
      if (position == 5'(m)) begin
        word = 9'((64 * m) / 5);
      end
    end
    return word;
  endfunction

  function automatic logic [2:0] staging_start_slot(input logic [4:0] position);
    logic [2:0] slot;
    slot = '0;
    for (int m = 0; m < 24; m++) begin
      if (position == 5'(m)) begin
        slot = 3'((64 * m) % 5);
      end
    end
    return slot;
  endfunction

  // SYMBOL STATE
  logic                 symbol_fic;
  logic                 symbol_msc;
  logic [9:0]           symbol_cu_first;
  logic [9:0]           symbol_cu_limit;
  logic [5:0]           symbol_fic_position;
  logic [3:0][9:0]      entry_end;
  logic [3:0]           entry_in_symbol;
  logic                 symbol_work;

  // PASS STATE
  logic                 pass_pending;
  logic                 pass_fic;
  logic                 scan_active;
  logic [1:0]           scan_phase;
  logic [5:0]           scan_position;
  logic [9:0]           scan_cu;
  logic [5:0]           fic_position;
  logic [3:0]           scan_hit;
  logic [1:0]           scan_entry;
  logic [5:0]           scan_offset;
  logic [3:0]           entry_done;

  // JOB BUFFER
  logic                 job_fic;
  logic [1:0]           job_entry;
  logic [10:0]          job_cu_word;
  logic                 job_first;
  logic                 job_last;
  logic                 job_ends_entry;
  logic [10:0]          job_staging_addr;
  logic [2:0]           job_slot;
  logic                 job_high;
  logic                 job_take;

  // GENERATOR
  logic                 gen_active;
  logic [5:0]           gen_bit;
  logic                 gen_need_read;
  logic [10:0]          gen_staging_addr;
  logic [2:0]           gen_slot;
  logic                 gen_high;
  logic                 gen_fic;
  logic [1:0]           gen_entry;
  logic [10:0]          gen_cu_word;
  logic                 gen_first;
  logic                 gen_last;
  logic                 gen_ends_entry;
  logic                 gen_send;
  logic                 gen_emit;
  logic [3:0]           gen_branch;
  logic [4:0]           gen_field_sum;

  // ITEM STAGES
  logic                 first_valid;
  logic                 first_read;
  logic                 first_rmw;
  logic [10:0]          first_addr;
  logic [5:0]           first_word_offset;
  logic                 first_carry;
  logic [3:0]           first_field;
  logic [2:0]           first_slot;
  logic                 first_high;
  logic                 first_first;
  logic                 first_last;
  logic                 first_ends_entry;
  logic                 first_send;
  logic [2:0]           first_block;

  logic                 second_valid;
  logic                 second_read;
  logic                 second_rmw;
  logic [10:0]          second_addr;
  logic [3:0]           second_field;
  logic [2:0]           second_slot;
  logic                 second_high;
  logic                 second_first;
  logic                 second_last;
  logic                 second_ends_entry;
  logic                 second_send;
  logic [2:0]           second_block;
  logic                 stage_move;

  // BLOCK STATE
  logic                 block_open;
  logic [2:0]           open_block;
  logic                 abort_pending;
  logic                 open_after_grant;
  logic                 item_granted;

  // OWED BLOCKS
  logic [3:0]           entry_opened;     // first value granted in this pass
  logic [1:0]           fic_opened;
  logic [3:0]           entry_starts;
  logic [3:0]           pass_entry_in_symbol; // as the cut symbol ended
  logic [3:0]           pass_entry_starts;
  logic [1:0]           pass_fic_starts;
  logic [1:0]           fic_starts;
  logic [3:0][3:0]      owed_entry;
  logic [4:0]           owed_fic;
  logic [3:0]           owed_entry_add;
  logic [1:0]           owed_fic_add;
  logic [3:0][4:0]      owed_entry_next;
  logic [5:0]           owed_fic_next;
  logic                 owed_valid;
  logic                 owed_is_fic;
  logic [1:0]           owed_pick;
  logic                 owed_taken;
  logic                 pass_hold;

  // BRANCH POINTERS
  logic [14:0][3:0]     branch_slot;
  logic [14:0][5:0]     branch_word;
  logic [14:0][3:0]     branch_field;
  logic [15:0][5:0]     word_of_branch;   // branch 15 has no delay and no storage
  logic [15:0][3:0]     field_of_branch;

  // HISTORY
  logic [3:0][15:0]     history;

  // EVENTS
  logic                 pass_busy;
  logic                 cut;
  logic                 close_block;
  logic [3:0]           mark;

  // SYMBOL DECODE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      symbol_fic          <= 1'b0;
      symbol_msc          <= 1'b0;
      symbol_cu_first     <= '0;
      symbol_cu_limit     <= '0;
      symbol_fic_position <= '0;
    end else if (sym_start) begin
      symbol_fic          <= (sym_number >= 7'd2) && (sym_number <= 7'd4);
      symbol_msc          <= (sym_number >= 7'd5) && (sym_number <= 7'd76);
      symbol_cu_first     <= symbol_cu_base(sym_number, 0);
      symbol_cu_limit     <= symbol_cu_base(sym_number, 48);
      symbol_fic_position <= fic_codeword_position(sym_number);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_end <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        entry_end[e] <= entry_start_cu[e] + 10'(entry_size_cu[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_in_symbol[e] = entry_enable[e] && symbol_msc && (entry_size_cu[e] != '0) && (entry_start_cu[e] < symbol_cu_limit) && (entry_end[e] > symbol_cu_first);
    end
  end

  assign symbol_work = symbol_fic ? fic_enable : (entry_in_symbol != '0);

  // PASS CONTROL
  assign pass_busy = pass_pending | scan_active | gen_active | first_valid | second_valid;
  assign cut = pass_busy & (sym_start | sync_lost);
  assign pass_hold = abort_pending | owed_valid;
  assign item_granted = offer_grant & ~pass_hold;
  assign stage_move = ~second_valid | item_granted;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ev_overrun <= 1'b0;
    end else begin
      ev_overrun <= pass_busy & sym_start;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pass_pending <= 1'b0;
      pass_fic     <= 1'b0;
    end else if (cut) begin
      pass_pending <= 1'b0;
    end else if (sym_end && !sym_lost && symbol_work) begin
      pass_pending <= 1'b1;
      pass_fic     <= symbol_fic;
    end else if (!pass_hold) begin
      pass_pending <= 1'b0;
    end
  end

  // CU SCAN
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scan_active   <= 1'b0;
      scan_phase    <= SCAN_FIND;
      scan_position <= '0;
      scan_cu       <= '0;
      fic_position  <= '0;
      scan_hit      <= '0;
    end else if (cut) begin
      scan_active <= 1'b0;
      scan_phase  <= SCAN_FIND;
    end else if (pass_pending && !pass_hold) begin
      scan_active   <= 1'b1;
      scan_phase    <= SCAN_FIND;
      scan_position <= '0;
      scan_cu       <= symbol_cu_first;
      fic_position  <= symbol_fic_position;
    end else if (scan_active) begin
      case (scan_phase)
        SCAN_FIND: begin
          for (int e = 0; e < 4; e++) begin
            scan_hit[e] <= entry_in_symbol[e] && (scan_cu >= entry_start_cu[e]) && (scan_cu < entry_end[e]);
          end
          scan_phase <= SCAN_OFFSET;
        end
        SCAN_OFFSET: begin
          if (pass_fic || scan_hit != '0) begin
            scan_phase <= SCAN_WORD;
          end else if (scan_position == 6'd47) begin
            scan_active <= 1'b0;
            scan_phase  <= SCAN_FIND;
          end else begin
            scan_phase    <= SCAN_FIND;
            scan_position <= scan_position + 6'd1;
            scan_cu       <= scan_cu + 10'd1;
          end
        end
        SCAN_WORD: begin
          scan_phase <= SCAN_WAIT;
        end
        default: begin
          if (job_take) begin
            if (scan_position == 6'd47) begin
              scan_active <= 1'b0;
            end
            scan_phase    <= SCAN_FIND;
            scan_position <= scan_position + 6'd1;
            scan_cu       <= scan_cu + 10'd1;
            fic_position  <= (fic_position == 6'd35) ? 6'd0 : fic_position + 6'd1;
          end
        end
      endcase
    end
  end

  always_comb begin
    scan_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (scan_hit[e]) begin
        scan_entry = 2'(e);
      end
    end
  end

  // Offset of the CU in its entry, registered in SCAN_OFFSET for the word sum.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scan_offset <= '0;
    end else if (scan_phase == SCAN_OFFSET) begin
      scan_offset <= 6'(scan_cu - entry_start_cu[scan_entry]);
    end
  end

  // JOB BUFFER
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      job_fic          <= 1'b0;
      job_entry        <= '0;
      job_cu_word      <= '0;
      job_first        <= 1'b0;
      job_last         <= 1'b0;
      job_ends_entry   <= 1'b0;
      job_staging_addr <= '0;
      job_slot         <= '0;
      job_high         <= 1'b0;
    end else if (scan_active && scan_phase == SCAN_WORD) begin
      job_fic          <= pass_fic;
      job_entry        <= scan_entry;
      job_cu_word      <= entry_base[scan_entry] + {scan_offset, 5'd0} + {1'b0, scan_offset, 4'd0};
      job_staging_addr <= STAGING_BASE + 11'(staging_start_word(scan_position >= 6'd24 ? 5'(scan_position - 6'd24) : scan_position[4:0]));
      job_slot         <= staging_start_slot(scan_position >= 6'd24 ? 5'(scan_position - 6'd24) : scan_position[4:0]);
      job_high         <= scan_position >= 6'd24;
      if (pass_fic) begin
        job_first      <= fic_position == 6'd0;
        job_last       <= fic_position == 6'd35;
        job_ends_entry <= 1'b0;
      end else begin
        job_first      <= scan_offset == 6'd0;
        job_last       <= scan_offset + 6'd1 == entry_size_cu[scan_entry];
        job_ends_entry <= (scan_offset + 6'd1 == entry_size_cu[scan_entry]) || (scan_position == 6'd47);
      end
    end
  end

  assign job_take = scan_active && (scan_phase == SCAN_WAIT) && !gen_active && !cut;

  // VALUE GENERATOR
  assign gen_emit = gen_active & stage_move;
  assign gen_branch = gen_bit[3:0];
  assign gen_field_sum = {1'b0, field_of_branch[gen_branch]} + {3'd0, gen_bit[5:4]};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gen_active       <= 1'b0;
      gen_bit          <= '0;
      gen_need_read    <= 1'b0;
      gen_staging_addr <= '0;
      gen_slot         <= '0;
      gen_high         <= 1'b0;
      gen_fic          <= 1'b0;
      gen_entry        <= '0;
      gen_cu_word      <= '0;
      gen_first        <= 1'b0;
      gen_last         <= 1'b0;
      gen_ends_entry   <= 1'b0;
      gen_send         <= 1'b0;
    end else if (cut) begin
      gen_active <= 1'b0;
    end else if (job_take) begin
      gen_active       <= 1'b1;
      gen_bit          <= '0;
      gen_need_read    <= 1'b1;
      gen_staging_addr <= job_staging_addr;
      gen_slot         <= job_slot;
      gen_high         <= job_high;
      gen_fic          <= job_fic;
      gen_entry        <= job_entry;
      gen_cu_word      <= job_cu_word;
      gen_first        <= job_first;
      gen_last         <= job_last;
      gen_ends_entry   <= job_ends_entry;
      gen_send         <= job_first || (block_open && open_block == (job_fic ? FIC_BLOCK : {1'b0, job_entry}));
    end else if (gen_emit) begin
      if (gen_need_read) begin
        gen_need_read <= 1'b0;
      end else begin
        gen_bit <= gen_bit + 6'd1;
        if (gen_bit == 6'd63) begin
          gen_active <= 1'b0;
        end
        if (gen_slot == 3'd4) begin
          gen_slot         <= '0;
          gen_staging_addr <= gen_staging_addr + 11'd1;
          gen_need_read    <= 1'b1;
        end else begin
          gen_slot <= gen_slot + 3'd1;
        end
      end
    end
  end

  // ITEM STAGE 1
  // Branch lookup and field carry; the word sum follows in stage 2.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_valid       <= 1'b0;
      first_read        <= 1'b0;
      first_rmw         <= 1'b0;
      first_addr        <= '0;
      first_word_offset <= '0;
      first_carry       <= 1'b0;
      first_field       <= '0;
      first_slot        <= '0;
      first_high        <= 1'b0;
      first_first       <= 1'b0;
      first_last        <= 1'b0;
      first_ends_entry  <= 1'b0;
      first_send        <= 1'b0;
      first_block       <= '0;
    end else if (cut) begin
      first_valid <= 1'b0;
    end else if (stage_move) begin
      first_valid <= gen_emit;
      first_block <= gen_fic ? FIC_BLOCK : {1'b0, gen_entry};
      first_send  <= gen_send;
      first_slot  <= gen_slot;
      first_high  <= gen_high;
      if (gen_need_read) begin
        first_read        <= 1'b1;
        first_rmw         <= 1'b0;
        first_addr        <= gen_staging_addr;
        first_word_offset <= '0;
        first_carry       <= 1'b0;
        first_field       <= '0;
        first_first       <= 1'b0;
        first_last        <= 1'b0;
        first_ends_entry  <= 1'b0;
      end else begin
        first_read        <= 1'b0;
        first_rmw         <= !gen_fic && (gen_branch != 4'd15);
        first_addr        <= gen_cu_word;
        first_word_offset <= word_of_branch[gen_branch];
        first_carry       <= gen_field_sum >= 5'd10;
        first_field       <= (gen_field_sum >= 5'd10) ? 4'(gen_field_sum - 5'd10) : gen_field_sum[3:0];
        first_first       <= gen_first && (gen_bit == 6'd0);
        first_last        <= gen_last && (gen_bit == 6'd63);
        first_ends_entry  <= gen_ends_entry && (gen_bit == 6'd63);
      end
    end
  end

  // ITEM STAGE 2
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      second_valid      <= 1'b0;
      second_read       <= 1'b0;
      second_rmw        <= 1'b0;
      second_addr       <= '0;
      second_field      <= '0;
      second_slot       <= '0;
      second_high       <= 1'b0;
      second_first      <= 1'b0;
      second_last       <= 1'b0;
      second_ends_entry <= 1'b0;
      second_send       <= 1'b0;
      second_block      <= '0;
    end else if (cut) begin
      second_valid <= 1'b0;
    end else if (stage_move) begin
      second_valid      <= first_valid;
      second_read       <= first_read;
      second_rmw        <= first_rmw;
      second_addr       <= first_addr + 11'(first_word_offset) + 11'(first_carry);
      second_field      <= first_field;
      second_slot       <= first_slot;
      second_high       <= first_high;
      second_first      <= first_first;
      second_last       <= first_last;
      second_ends_entry <= first_ends_entry;
      second_send       <= first_send;
      second_block      <= first_block;
    end
  end

  // OFFER
  // The abort of the open block goes first, then one abort item with a
  // descriptor for each owed block, then the values of the next pass.
  assign offer_valid = pass_hold | second_valid;
  assign offer_abort = pass_hold;
  assign offer_read  = ~pass_hold & second_read;
  assign offer_rmw   = ~pass_hold & second_rmw;
  assign offer_addr  = second_addr;
  assign offer_field = second_field;
  assign offer_slot  = second_slot;
  assign offer_high  = second_high;
  assign offer_first = abort_pending ? 1'b0 : (owed_valid | second_first);
  assign offer_last  = ~pass_hold & second_last;
  assign offer_send  = pass_hold | second_send;
  assign offer_block = (abort_pending | ~owed_valid) ? second_block : (owed_is_fic ? FIC_BLOCK : {1'b0, owed_pick});

  // OPEN BLOCK AND ABORT
  // At most one block is open: a block spans at most two symbols, and only at
  // the end of a pass.
  assign close_block = cut | (sym_end & sym_lost);

  always_comb begin
    open_after_grant = block_open;
    if (item_granted && second_send && !second_read && second_first) begin
      open_after_grant = 1'b1;
    end
    if (item_granted && second_send && !second_read && second_last) begin
      open_after_grant = 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      block_open    <= 1'b0;
      open_block    <= '0;
      abort_pending <= 1'b0;
    end else begin
      if (item_granted && second_send && !second_read && second_first) begin
        open_block <= second_block;
      end
      if ((close_block || sync_lost) && open_after_grant) begin
        block_open    <= 1'b0;
        abort_pending <= 1'b1;
      end else begin
        block_open <= open_after_grant;
        if (offer_grant && abort_pending) begin
          abort_pending <= 1'b0;
        end
      end
    end
  end

  // OWED BLOCKS
  // A block whose first value falls in a cut or lost symbol is still owed to
  // the stream. It leaves as an abort item with a descriptor, so the output
  // stream counts it as omitted.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_starts[e] = entry_in_symbol[e] && (entry_start_cu[e] >= symbol_cu_first) && (entry_start_cu[e] < symbol_cu_limit);
    end
  end

  assign fic_starts = (symbol_fic && fic_enable) ? ((symbol_fic_position == 6'd0) ? 2'd2 : 2'd1) : 2'd0;

  // A cut comes with the next symbol's start, which can be the CIF boundary
  // at which a commit has just replaced the table. The blocks owed and the
  // history marks of a cut therefore come from the table as it stood when
  // the cut symbol ended.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pass_entry_in_symbol <= '0;
      pass_entry_starts    <= '0;
      pass_fic_starts      <= '0;
    end else if (sym_end) begin
      pass_entry_in_symbol <= entry_in_symbol;
      pass_entry_starts    <= entry_starts;
      pass_fic_starts      <= fic_starts;
    end
  end

  always_comb begin
    owed_entry_add = '0;
    owed_fic_add   = '0;
    if (sym_end && sym_lost) begin
      owed_entry_add = entry_starts;
      owed_fic_add   = fic_starts;
    end else if (cut) begin
      owed_entry_add = pass_entry_starts & ~entry_opened;
      owed_fic_add   = pass_fic_starts - fic_opened;
    end
  end

  assign owed_is_fic = owed_fic != '0;
  assign owed_valid  = owed_is_fic | (owed_entry != '0);

  always_comb begin
    owed_pick = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (owed_entry[e] != '0) begin
        owed_pick = 2'(e);
      end
    end
  end

  assign owed_taken = offer_grant & ~abort_pending & owed_valid;

  // A stall of 15 CIFs can span the FIC symbols of four frames, so the FIC
  // count holds 16 codewords and more. Each count keeps the add of a cycle
  // that also takes a block, and saturates from any value.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      owed_entry_next[e] = 5'(owed_entry[e]) + 5'(owed_entry_add[e]) - 5'(owed_taken && !owed_is_fic && owed_pick == 2'(e));
    end
    owed_fic_next = 6'(owed_fic) + 6'(owed_fic_add) - 6'(owed_taken && owed_is_fic);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      owed_entry <= '0;
      owed_fic   <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        owed_entry[e] <= (owed_entry_next[e] > 5'd15) ? 4'd15 : owed_entry_next[e][3:0];
      end
      owed_fic <= (owed_fic_next > 6'd31) ? 5'd31 : owed_fic_next[4:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_opened <= '0;
      fic_opened   <= '0;
    end else if (sym_end) begin
      entry_opened <= '0;
      fic_opened   <= '0;
    end else if (item_granted && second_send && !second_read && second_first) begin
      if (second_block == FIC_BLOCK) begin
        fic_opened <= fic_opened + 2'd1;
      end else begin
        entry_opened[second_block[1:0]] <= 1'b1;
      end
    end
  end

  // ENTRY PROGRESS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_done <= '0;
    end else if (sym_end) begin
      entry_done <= '0;
    end else if (item_granted && second_ends_entry) begin
      entry_done[second_block[1:0]] <= 1'b1;
    end
  end

  // BRANCH POINTERS
  assign word_of_branch  = {BRANCH_WORD_RESET[15*6 +: 6], branch_word};
  assign field_of_branch = {BRANCH_FIELD_RESET[15*4 +: 4], branch_field};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int p = 0; p < 15; p++) begin
        branch_slot[p]  <= '0;
        branch_word[p]  <= BRANCH_WORD_RESET[p*6 +: 6];
        branch_field[p] <= BRANCH_FIELD_RESET[p*4 +: 4];
      end
    end else if (cif_boundary) begin
      for (int p = 0; p < 15; p++) begin
        if (branch_slot[p] == 4'(branch_delay(p) - 1)) begin
          branch_slot[p]  <= '0;
          branch_word[p]  <= BRANCH_WORD_RESET[p*6 +: 6];
          branch_field[p] <= BRANCH_FIELD_RESET[p*4 +: 4];
        end else if (branch_field[p] >= 4'd6) begin
          branch_slot[p]  <= branch_slot[p] + 4'd1;
          branch_word[p]  <= branch_word[p] + 6'd1;
          branch_field[p] <= branch_field[p] - 4'd6;
        end else begin
          branch_slot[p]  <= branch_slot[p] + 4'd1;
          branch_field[p] <= branch_field[p] + 4'd4;
        end
      end
    end
  end

  // INCOMPLETE HISTORY
  assign mark = (cut ? pass_entry_in_symbol & ~entry_done : 4'd0) | ((sym_end && sym_lost) ? entry_in_symbol : 4'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      history <= '1;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (sync_lost) begin
          history[e] <= '1;
        end else if (cif_boundary) begin
          history[e] <= {history[e][14:0] | {14'd0, mark[e]}, 1'b0} | (entry_changed[e] ? 16'hFFFE : 16'h0000);
        end else begin
          history[e] <= history[e] | {15'd0, mark[e]} | (entry_changed[e] ? 16'hFFFE : 16'h0000);
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_err[e] = history[e] != '0;
    end
  end

endmodule
