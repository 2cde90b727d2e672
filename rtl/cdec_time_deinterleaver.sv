// Time deinterleaver: staging, symbol pass and 16-branch delay lines over four banks.
module cdec_time_deinterleaver (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,

  input  logic                 stg_valid,
  input  logic [8:0]           stg_word,
  input  logic [2:0]           stg_slot,
  input  logic [2:0]           stg_soft_lo,
  input  logic [2:0]           stg_soft_hi,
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
  input  logic [3:0][5:0]      entry_subch,
  input  logic [3:0][3:0][7:0] entry_l,
  input  logic [3:0][3:0][4:0] entry_pi,
  input  logic [3:0][10:0]     entry_base,
  input  logic [3:0]           entry_changed,

  input  logic                 cfg_run,      // cfg part out of reset, synchronous to clk_cfg
  input  logic                 diag_req,
  input  logic [10:0]          diag_addr,
  output logic                 diag_ack,
  output logic [29:0]          diag_data,

  output logic                 ev_overrun,

  output logic                 item_valid,
  input  logic                 item_ready,
  output logic [2:0]           item_soft,
  output logic                 item_first,
  output logic                 item_last,
  output logic                 item_abort,
  output logic                 item_fic,
  output logic [5:0]           item_subch,
  output logic                 item_err,
  output logic [3:0][7:0]      item_l,
  output logic [3:0][4:0]      item_pi
);

  localparam logic [10:0] STAGING_BASE = 11'd1728;
  localparam int          ITEM_DEPTH = 8;
  localparam logic [2:0]  FIC_BLOCK = 3'd4;

  typedef struct packed {
    logic        valid;
    logic        read;          // needs the word
    logic        write;         // writes the merged word back
    logic        staging_write; // field is a staging slot, data the carrier
    logic        cache_load;
    logic        diag;
    logic        out;           // pushes an item
    logic        direct;        // item carries the new value
    logic        abort_item;
    logic        first;
    logic        last;
    logic [10:0] addr;
    logic [3:0]  field;
    logic [3:0]  pick;          // staging value {slot, high}
    logic [5:0]  data;
    logic [3:0]  match;         // older writes to the same word, youngest first
  } item_t;

  // INPUT REGISTERS
  logic                 stg_valid_q;
  logic [10:0]          stg_addr_q;
  logic [2:0]           stg_slot_q;
  logic [5:0]           stg_data_q;
  logic                 sym_start_q;
  logic [6:0]           sym_number_q;
  logic                 sym_end_q;
  logic                 sym_lost_q;
  logic                 cif_boundary_q;
  logic                 sync_lost_q;
  logic [3:0]           entry_changed_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stg_valid_q     <= 1'b0;
      stg_addr_q      <= '0;
      stg_slot_q      <= '0;
      stg_data_q      <= '0;
      sym_start_q     <= 1'b0;
      sym_number_q    <= '0;
      sym_end_q       <= 1'b0;
      sym_lost_q      <= 1'b0;
      cif_boundary_q  <= 1'b0;
      sync_lost_q     <= 1'b0;
      entry_changed_q <= '0;
    end else begin
      stg_valid_q     <= stg_valid;
      stg_addr_q      <= STAGING_BASE + 11'(stg_word);
      stg_slot_q      <= stg_slot;
      stg_data_q      <= {stg_soft_hi, stg_soft_lo};
      sym_start_q     <= sym_start;
      sym_number_q    <= sym_number;
      sym_end_q       <= sym_end;
      sym_lost_q      <= sym_lost;
      cif_boundary_q  <= cif_boundary;
      sync_lost_q     <= sync_lost;
      entry_changed_q <= entry_changed;
    end
  end

  // SYMBOL PASS
  logic                 offer_valid;
  logic                 offer_read;
  logic                 offer_rmw;
  logic                 offer_abort;
  logic [10:0]          offer_addr;
  logic [3:0]           offer_field;
  logic [2:0]           offer_slot;
  logic                 offer_high;
  logic                 offer_first;
  logic                 offer_last;
  logic                 offer_send;
  logic [2:0]           offer_block;
  logic                 offer_grant;
  logic [3:0]           entry_err;

  cdec_deinterleaver_pass u_pass (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .sym_start      (sym_start_q),
    .sym_number     (sym_number_q),
    .sym_end        (sym_end_q),
    .sym_lost       (sym_lost_q),
    .cif_boundary   (cif_boundary_q),
    .sync_lost      (sync_lost_q),
    .fic_enable     (fic_enable),
    .entry_enable   (entry_enable),
    .entry_start_cu (entry_start_cu),
    .entry_size_cu  (entry_size_cu),
    .entry_base     (entry_base),
    .entry_changed  (entry_changed_q),
    .offer_valid    (offer_valid),
    .offer_read     (offer_read),
    .offer_rmw      (offer_rmw),
    .offer_abort    (offer_abort),
    .offer_addr     (offer_addr),
    .offer_field    (offer_field),
    .offer_slot     (offer_slot),
    .offer_high     (offer_high),
    .offer_first    (offer_first),
    .offer_last     (offer_last),
    .offer_send     (offer_send),
    .offer_block    (offer_block),
    .offer_grant    (offer_grant),
    .entry_err      (entry_err),
    .ev_overrun     (ev_overrun)
  );

  // ISSUE
  // A staging write is never held back, the diagnostic read goes next, and
  // the pass takes what is left while the output buffer has a place for it.
  logic                 diag_busy;
  logic                 diag_pending;
  logic                 offer_out;
  logic                 offer_opens;
  logic [3:0]           items_reserved;
  logic [1:0]           desc_count;
  logic                 issue_valid;
  item_t                issue;
  item_t                stage_issue;
  item_t                stage_request;
  item_t                stage_macro;
  item_t                stage_edge;
  // The merge stage uses the selects decoded from field and pick a stage earlier.
  /* verilator lint_off UNUSEDSIGNAL */
  item_t                stage_merge;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]           write_enable;
  logic [8:0]           write_row;
  logic [29:0]          write_data;
  logic                 pipe_clk;
  logic                 pipe_enable;

  assign diag_pending = (diag_req != diag_ack) & ~diag_busy;
  assign offer_out    = offer_abort | (~offer_read & offer_send);
  assign offer_opens  = ~offer_read & offer_send & offer_first;
  assign offer_grant  = offer_valid & ~stg_valid_q & ~diag_pending & (~offer_out | (items_reserved < 4'(ITEM_DEPTH))) & (~offer_opens | (desc_count < 2'd2));
  assign issue_valid  = stg_valid_q | diag_pending | offer_grant;

  always_comb begin
    issue = '0;
    issue.valid = issue_valid;
    if (stg_valid_q) begin
      issue.read          = 1'b1;
      issue.write         = 1'b1;
      issue.staging_write = 1'b1;
      issue.addr          = stg_addr_q;
      issue.field         = {1'b0, stg_slot_q};
      issue.data          = stg_data_q;
    end else if (diag_pending) begin
      issue.read = 1'b1;
      issue.diag = 1'b1;
      issue.addr = diag_addr;
    end else begin
      issue.read       = offer_read | offer_rmw;
      issue.write      = offer_rmw;
      issue.cache_load = offer_read;
      issue.out        = offer_out;
      issue.direct     = ~offer_read & ~offer_rmw;
      issue.abort_item = offer_abort;
      issue.first      = offer_first;
      issue.last       = offer_last;
      issue.addr       = offer_addr;
      issue.field      = offer_field;
      issue.pick       = {offer_slot, offer_high};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      diag_busy <= 1'b0;
    end else if (diag_pending && !stg_valid_q) begin
      diag_busy <= 1'b1;
    end else if (stage_merge.valid && stage_merge.diag) begin
      diag_busy <= 1'b0;
    end
  end

  // PIPELINE CLOCK

  assign pipe_enable = issue_valid | stage_issue.valid | stage_request.valid | stage_macro.valid | stage_edge.valid | stage_merge.valid | (write_enable != '0);

  cdec_clock_gate u_pipe_gate (
    .clk         (clk_core),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // BYPASS COMPARE
  // The four items ahead are the writes that are not yet in the bank when
  // this item's read is sampled; the oldest of them is written on that edge.
  function automatic logic same_word(input logic older_writes, input logic [10:0] older_addr, input logic [10:0] addr);
    return older_writes && (older_addr == addr);
  endfunction

  logic [3:0]           read_enable;
  logic [3:0]           read_issued;
  logic [8:0]           read_row;

  always_ff @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_issue   <= '0;
      stage_request <= '0;
      stage_macro   <= '0;
      stage_edge    <= '0;
      read_enable   <= '0;
      read_issued   <= '0;
      read_row      <= '0;
    end else begin
      stage_issue         <= issue;
      stage_request       <= stage_issue;
      stage_request.match <= {same_word(stage_merge.valid & stage_merge.write, stage_merge.addr, stage_issue.addr), same_word(stage_edge.valid & stage_edge.write, stage_edge.addr, stage_issue.addr), same_word(stage_macro.valid & stage_macro.write, stage_macro.addr, stage_issue.addr), same_word(stage_request.valid & stage_request.write, stage_request.addr, stage_issue.addr)};
      stage_macro         <= stage_request;
      stage_edge          <= stage_macro;
      read_issued         <= read_enable;
      read_row            <= stage_issue.addr[8:0];
      for (int b = 0; b < 4; b++) begin
        read_enable[b] <= stage_issue.valid && stage_issue.read && (stage_issue.addr[10:9] == 2'(b)) && !same_word(stage_merge.valid & stage_merge.write, stage_merge.addr, stage_issue.addr) && !same_word(stage_edge.valid & stage_edge.write, stage_edge.addr, stage_issue.addr) && !same_word(stage_macro.valid & stage_macro.write, stage_macro.addr, stage_issue.addr) && !same_word(stage_request.valid & stage_request.write, stage_request.addr, stage_issue.addr);
      end
    end
  end

  // BANKS
  logic [3:0][31:0]     bank_dout;
  logic [3:0][31:0]     bank_unused_dout;
  logic [3:0]           bank_clk;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    cdec_clock_gate u_bank_gate (
      .clk         (clk_core),
      .enable      (read_enable[b] | read_issued[b] | write_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    cdec_sram u_bank (
      .clk0   (bank_clk[b]),
      .en0    (write_enable[b]),
      .we0    (1'b1),
      .addr0  (write_row),
      .wmask0 (4'hF),
      .din0   ({2'b00, write_data}),
      .dout0  (bank_unused_dout[b]),
      .clk1   (bank_clk[b]),
      .en1    (read_enable[b]),
      .addr1  (read_row),
      .dout1  (bank_dout[b])
    );
  end

  // BANK SELECT
  logic [29:0]          read_word;
  logic [29:0]          merge_mask;
  logic [9:0]           field_select;
  logic [9:0]           pick_select;

  always_ff @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_merge  <= '0;
      read_word    <= '0;
      merge_mask   <= '0;
      field_select <= '0;
      pick_select  <= '0;
    end else begin
      stage_merge <= stage_edge;
      read_word   <= bank_dout[stage_edge.addr[10:9]][29:0];
      for (int g = 0; g < 10; g++) begin
        field_select[g] <= stage_edge.field == 4'(g);
        pick_select[g]  <= stage_edge.pick == 4'(g);
      end
      for (int g = 0; g < 5; g++) begin
        if (stage_edge.staging_write) begin
          merge_mask[6*g +: 6] <= (stage_edge.field == 4'(g)) ? 6'h3F : 6'h00;
        end else begin
          merge_mask[6*g +: 6] <= {(stage_edge.field == 4'(2*g+1)) ? 3'h7 : 3'h0, (stage_edge.field == 4'(2*g)) ? 3'h7 : 3'h0};
        end
      end
    end
  end

  // MERGE
  logic [29:0]          write_history_1;
  logic [29:0]          write_history_2;
  logic [29:0]          write_history_3;
  logic [29:0]          staging_cache;
  logic [29:0]          merge_base;
  logic [29:0]          merge_insert;
  logic [29:0]          merge_word;
  logic [2:0]           new_value;
  logic [2:0]           old_value;
  logic [2:0]           out_soft;

  always_comb begin
    if (stage_merge.match[0]) begin
      merge_base = write_data;
    end else if (stage_merge.match[1]) begin
      merge_base = write_history_1;
    end else if (stage_merge.match[2]) begin
      merge_base = write_history_2;
    end else if (stage_merge.match[3]) begin
      merge_base = write_history_3;
    end else begin
      merge_base = read_word;
    end
  end

  always_comb begin
    new_value = '0;
    old_value = '0;
    for (int g = 0; g < 10; g++) begin
      new_value = new_value | (pick_select[g] ? staging_cache[3*g +: 3] : 3'd0);
      old_value = old_value | (field_select[g] ? merge_base[3*g +: 3] : 3'd0);
    end
  end

  assign merge_insert = stage_merge.staging_write ? {5{stage_merge.data}} : {10{new_value}};
  assign merge_word   = (merge_base & ~merge_mask) | (merge_insert & merge_mask);
  assign out_soft     = stage_merge.abort_item ? 3'd0 : (stage_merge.direct ? new_value : old_value);

  always_ff @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_enable    <= '0;
      write_row       <= '0;
      write_data      <= '0;
      write_history_1 <= '0;
      write_history_2 <= '0;
      write_history_3 <= '0;
      staging_cache   <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_enable[b] <= stage_merge.valid && stage_merge.write && (stage_merge.addr[10:9] == 2'(b));
      end
      write_row       <= stage_merge.addr[8:0];
      write_data      <= merge_word;
      write_history_1 <= write_data;
      write_history_2 <= write_history_1;
      write_history_3 <= write_history_2;
      if (stage_merge.valid && stage_merge.cache_load) begin
        staging_cache <= merge_base;
      end
    end
  end

  // DIAGNOSTIC DATA
  // The acknowledge keeps its value through rst_core_n, so that a request
  // still open at a core reset is served after the release. It clears with
  // the request, from the cfg part's reset.
  always_ff @(posedge clk_core) begin
    if (!cfg_run) begin
      diag_ack <= 1'b0;
    end else if (stage_merge.valid && stage_merge.diag) begin
      diag_ack <= diag_req;
    end
  end

  always_ff @(posedge clk_core) begin
    if (stage_merge.valid && stage_merge.diag) begin
      diag_data <= merge_base;
    end
  end

  // ITEM BUFFER
  logic [ITEM_DEPTH-1:0][5:0] item_buffer;
  logic [2:0]           item_write_ptr;
  logic [2:0]           item_read_ptr;
  logic [3:0]           item_count;
  logic                 item_push;
  logic                 item_pop;

  assign item_push = stage_merge.valid & stage_merge.out;
  assign item_pop  = item_valid & item_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      item_buffer    <= '0;
      item_write_ptr <= '0;
      item_read_ptr  <= '0;
      item_count     <= '0;
      items_reserved <= '0;
    end else begin
      if (item_push) begin
        item_buffer[item_write_ptr] <= {out_soft, stage_merge.first, stage_merge.last, stage_merge.abort_item};
        item_write_ptr              <= item_write_ptr + 3'd1;
      end
      if (item_pop) begin
        item_read_ptr <= item_read_ptr + 3'd1;
      end
      item_count     <= item_count + 4'(item_push) - 4'(item_pop);
      items_reserved <= items_reserved + 4'(offer_grant & offer_out) - 4'(item_pop);
    end
  end

  assign item_valid = item_count != '0;
  assign {item_soft, item_first, item_last, item_abort} = item_buffer[item_read_ptr];

  // DESCRIPTOR BUFFER
  // A descriptor is queued when its first item is granted and leaves with it.
  typedef struct packed {
    logic            fic;
    logic [5:0]      subch;
    logic            err;
    logic [3:0][7:0] l;
    logic [3:0][4:0] pi;
  } descriptor_t;

  descriptor_t          desc_buffer [2];
  descriptor_t          desc_new;
  logic                 desc_write_ptr;
  logic                 desc_read_ptr;
  logic                 desc_push;
  logic                 desc_pop;

  assign desc_push = offer_grant & offer_opens;
  assign desc_pop  = item_pop & item_first;

  always_comb begin
    if (offer_block == FIC_BLOCK) begin
      desc_new.fic   = 1'b1;
      desc_new.subch = '0;
      desc_new.err   = 1'b0;
      desc_new.l     = {8'd0, 8'd0, 8'd3, 8'd21};
      desc_new.pi    = {5'd0, 5'd0, 5'd15, 5'd16};
    end else begin
      desc_new.fic   = 1'b0;
      desc_new.subch = entry_subch[offer_block[1:0]];
      desc_new.err   = entry_err[offer_block[1:0]];
      desc_new.l     = entry_l[offer_block[1:0]];
      desc_new.pi    = entry_pi[offer_block[1:0]];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      desc_buffer[0] <= '0;
      desc_buffer[1] <= '0;
      desc_write_ptr <= 1'b0;
      desc_read_ptr  <= 1'b0;
      desc_count     <= '0;
    end else begin
      if (desc_push) begin
        desc_buffer[desc_write_ptr] <= desc_new;
        desc_write_ptr              <= ~desc_write_ptr;
      end
      if (desc_pop) begin
        desc_read_ptr <= ~desc_read_ptr;
      end
      desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
    end
  end

  assign item_fic   = desc_buffer[desc_read_ptr].fic;
  assign item_subch = desc_buffer[desc_read_ptr].subch;
  assign item_err   = desc_buffer[desc_read_ptr].err;
  assign item_l     = desc_buffer[desc_read_ptr].l;
  assign item_pi    = desc_buffer[desc_read_ptr].pi;

endmodule
