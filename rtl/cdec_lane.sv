// DDR lane capture and the asynchronous FIFO that carries it into the core clock.
module cdec_lane (
  input  logic        clk_lane,
  input  logic        rst_lane_n,
  input  logic [11:0] lane_d,
  input  logic        lane_sym,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        lane_enable,
  output logic        rd_valid,
  output logic        rd_pref,
  output logic        rd_sym,
  output logic [11:0] rd_i,
  output logic [11:0] rd_q,
  input  logic        rd_pop,
  output logic [6:0]  rd_level,
  output logic        usable,
  output logic        ev_drop
);

  localparam int DEPTH = 64;
  localparam int BURST = 1536;

  // ENTRY
  typedef struct packed {
    logic        pref;
    logic        sym;
    logic [11:0] i;
    logic [11:0] q;
  } entry_t;

  // LANE DOMAIN RESET
  logic lane_rst_n;

  cdec_reset_sync u_lane_reset_sync (
    .clk       (clk_lane),
    .rst_in_n  (rst_lane_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n)
  );

  // CAPTURE
  logic        sym_rise;
  logic [11:0] i_rise;
  logic        pref_fall;
  logic [11:0] q_fall;

  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      sym_rise <= 1'b0;
    end else begin
      sym_rise <= lane_sym;
    end
  end

  always_ff @(posedge clk_lane) begin
    i_rise <= lane_d;
  end

  always_ff @(negedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      pref_fall <= 1'b0;
    end else begin
      pref_fall <= lane_sym;
    end
  end

  always_ff @(negedge clk_lane) begin
    q_fall <= lane_d;
  end

  // CORE SIGNALS SEEN BY THE LANE
  logic       core_req;
  logic       core_ack;
  logic [6:0] rptr_gray;
  logic       core_req_seen;
  logic       core_ack_seen;
  logic [6:0] rptr_gray_seen;

  cdec_sync #(.WIDTH(2)) u_core_handshake_sync (
    .clk   (clk_lane),
    .rst_n (lane_rst_n),
    .d     ({core_req, core_ack}),
    .q     ({core_req_seen, core_ack_seen})
  );

  cdec_sync #(.WIDTH(7)) u_rptr_sync (
    .clk   (clk_lane),
    .rst_n (lane_rst_n),
    .d     (rptr_gray),
    .q     (rptr_gray_seen)
  );

  // LANE RESTART HANDSHAKE
  logic       lane_req;
  logic       lane_ack;
  logic       lane_blocked;
  logic [1:0] lane_holdoff;
  logic       lane_hold;

  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_req <= 1'b1;
    end else if (core_ack_seen) begin
      lane_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_ack <= 1'b0;
    end else begin
      lane_ack <= core_req_seen;
    end
  end

  assign lane_blocked = lane_req | core_req_seen;

  // Two more edges let the read pointer synchronizer settle on the restarted pointer.
  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_holdoff <= 2'd2;
    end else if (lane_blocked) begin
      lane_holdoff <= 2'd2;
    end else if (lane_holdoff != 2'd0) begin
      lane_holdoff <= lane_holdoff - 2'd1;
    end
  end

  assign lane_hold = lane_blocked | (lane_holdoff != 2'd0);

  // BURST AND WRITE POINTER
  logic [10:0] burst_left;
  logic        take;
  logic        full;
  logic        write;
  logic [6:0]  wptr_bin;
  logic [6:0]  wptr_next;
  logic [6:0]  wptr_gray;

  assign take      = sym_rise | (burst_left != 11'd0);
  assign full      = (wptr_gray == {~rptr_gray_seen[6:5], rptr_gray_seen[4:0]});
  assign write     = take & ~full & ~lane_hold;
  assign wptr_next = wptr_bin + 7'd1;

  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      burst_left <= 11'd0;
    end else if (lane_hold | (take & full)) begin
      burst_left <= 11'd0;
    end else if (sym_rise) begin
      burst_left <= 11'(BURST - 1);
    end else if (burst_left != 11'd0) begin
      burst_left <= burst_left - 11'd1;
    end
  end

  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      wptr_bin  <= 7'd0;
      wptr_gray <= 7'd0;
    end else if (lane_blocked) begin
      wptr_bin  <= 7'd0;
      wptr_gray <= 7'd0;
    end else if (write) begin
      wptr_bin  <= wptr_next;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // FIFO ROWS
  entry_t             fifo_row [DEPTH];
  entry_t             entry_in;
  logic   [DEPTH-1:0] row_write;
  logic   [DEPTH-1:0] row_clk;

  assign entry_in = '{pref: pref_fall, sym: sym_rise, i: i_rise, q: q_fall};

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    assign row_write[row] = write & (wptr_bin[5:0] == 6'(row));

    cdec_clock_gate u_row_gate (
      .clk         (clk_lane),
      .enable      (row_write[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    entry_t value;

    always_ff @(posedge row_clk[row]) begin
      value <= entry_in;
    end

    assign fifo_row[row] = value;
  end

  // LANE SIGNALS SEEN BY THE CORE
  logic       lane_req_seen;
  logic       lane_ack_seen;
  logic [6:0] wptr_gray_seen;
  logic [6:0] wptr_gray_late;
  logic [6:0] wptr_bin_late;
  logic [6:0] wptr_core;

  cdec_sync #(.WIDTH(2)) u_lane_handshake_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({lane_req, lane_ack}),
    .q     ({lane_req_seen, lane_ack_seen})
  );

  cdec_sync #(.WIDTH(7)) u_wptr_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (wptr_gray),
    .q     (wptr_gray_seen)
  );

  // Three registers behind the synchronizer keep the write pointer at least one
  // cycle behind the lane's restart request, so that a pointer cleared by the
  // lane reset never reaches the comparison before the read side is blocked.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wptr_gray_late <= 7'd0;
      wptr_bin_late  <= 7'd0;
      wptr_core      <= 7'd0;
    end else begin
      wptr_gray_late <= wptr_gray_seen;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        wptr_bin_late[bit_index] <= ^(wptr_gray_late >> bit_index);
      end
      wptr_core <= wptr_bin_late;
    end
  end

  // CORE RESTART HANDSHAKE
  logic       core_blocked;
  logic [2:0] core_holdoff;
  logic       running;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_req <= 1'b1;
    end else if (lane_ack_seen) begin
      core_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= lane_req_seen;
    end
  end

  assign core_blocked = core_req | lane_req_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_holdoff <= 3'd7;
    end else if (core_blocked) begin
      core_holdoff <= 3'd7;
    end else if (core_holdoff != 3'd0) begin
      core_holdoff <= core_holdoff - 3'd1;
    end
  end

  assign running = ~core_blocked & (core_holdoff == 3'd0);

  // READ SIDE
  entry_t     head;
  logic       head_valid;
  logic       seek;
  logic [6:0] rptr_bin;
  logic [6:0] rptr_next;
  logic       avail;
  logic       present;
  logic       discard;
  logic       consume;
  logic       load;

  assign present   = running & ~seek & lane_enable;
  assign discard   = running & head_valid & (seek | ~lane_enable) & ~(head.sym & lane_enable);
  assign consume   = (rd_pop & rd_valid) | discard;
  assign avail     = (wptr_core != rptr_bin);
  assign load      = running & avail & (~head_valid | consume);
  assign rptr_next = rptr_bin + 7'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rptr_bin   <= 7'd0;
      rptr_gray  <= 7'd0;
      head_valid <= 1'b0;
    end else if (core_blocked) begin
      rptr_bin   <= 7'd0;
      rptr_gray  <= 7'd0;
      head_valid <= 1'b0;
    end else if (load) begin
      rptr_bin   <= rptr_next;
      rptr_gray  <= rptr_next ^ (rptr_next >> 1);
      head_valid <= 1'b1;
    end else if (consume) begin
      head_valid <= 1'b0;
    end
  end

  // The head is read from the lane-domain rows only after the pointer has
  // crossed, so these rows are stable when sampled.
  always_ff @(posedge clk_core) begin
    if (load) begin
      head <= fifo_row[rptr_bin[5:0]];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seek <= 1'b1;
    end else if (~running | ~lane_enable) begin
      seek <= 1'b1;
    end else if (head_valid & head.sym) begin
      seek <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_level <= 7'd0;
    end else if (present) begin
      rd_level <= (wptr_core - rptr_bin) + 7'(head_valid);
    end else begin
      rd_level <= 7'd0;
    end
  end

  // OUTPUTS
  assign rd_valid = present & head_valid;
  assign rd_pref  = head.pref;
  assign rd_sym   = head.sym;
  assign rd_i     = head.i;
  assign rd_q     = head.q;
  assign usable   = running & lane_enable;
  assign ev_drop  = discard & lane_enable;

endmodule
