// AXI4-Lite register file, commit of the settings into the core and event counters.
module cdec_regs (
  // CLOCKS AND RESETS
  // Each reset also feeds a synchronizer as data (see the synchronous clears).
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 clk_cfg,
  input  logic                 rst_cfg_n,
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 scan_en,

  // AXI4-LITE
  // The two low address bits are ignored because every register is a word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  output logic [1:0]           axi_bresp,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  input  logic [11:0]          axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,

  // CORE STATUS AND EVENTS
  input  logic                 cif_boundary,
  input  logic                 frame_sync,
  input  logic                 lane_a_usable,
  input  logic                 lane_b_usable,
  input  logic                 ev_overrun,
  input  logic                 ev_crc_fail,
  input  logic                 ev_lane_a_drop,
  input  logic                 ev_lane_b_drop,
  input  logic                 ev_block_drop,
  input  logic                 ev_symbol_lost,
  input  logic                 ev_fib_sent,
  input  logic                 ev_frame_sent,
  input  logic [15:0]          symbol_cycles,

  // ACTIVE SETTINGS
  output logic                 lane_enable_a,
  output logic                 lane_enable_b,
  output logic                 fic_enable,
  output logic [4:0]           scale,
  output logic [3:0]           entry_enable,
  output logic [3:0][9:0]      entry_start_cu,
  output logic [3:0][5:0]      entry_size_cu,
  output logic [3:0][5:0]      entry_subch,
  output logic [3:0][3:0][7:0] entry_l,
  output logic [3:0][3:0][4:0] entry_pi,
  output logic [3:0][10:0]     entry_base,
  output logic [3:0]           entry_changed,

  // RESET CLEARS SEEN BY THE OTHER DOMAIN
  output logic                 cfg_run,
  output logic                 core_run,

  // DIAGNOSTIC READ
  output logic                 diag_req,
  output logic [10:0]          diag_addr,
  input  logic                 diag_ack,
  input  logic [29:0]          diag_data
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = 32'h4344_4543;

  localparam logic [9:0]  WORD_ID            = 10'h000;
  localparam logic [9:0]  WORD_CTRL          = 10'h001;
  localparam logic [9:0]  WORD_COMMIT        = 10'h002;
  localparam logic [9:0]  WORD_STATUS        = 10'h003;
  localparam logic [9:0]  WORD_DIAG_ADDR     = 10'h004;
  localparam logic [9:0]  WORD_DIAG_DATA     = 10'h005;
  localparam logic [9:0]  WORD_OVERRUN       = 10'h008;
  localparam logic [9:0]  WORD_CRC_FAIL      = 10'h009;
  localparam logic [9:0]  WORD_LANE_A_DROP   = 10'h00A;
  localparam logic [9:0]  WORD_LANE_B_DROP   = 10'h00B;
  localparam logic [9:0]  WORD_BLOCK_DROP    = 10'h00C;
  localparam logic [9:0]  WORD_SYMBOL_LOST   = 10'h00D;
  localparam logic [9:0]  WORD_FIB_SENT      = 10'h00E;
  localparam logic [9:0]  WORD_FRAME_SENT    = 10'h00F;
  localparam logic [9:0]  WORD_SYMBOL_CYCLES = 10'h010;
  localparam logic [5:0]  ENTRY_PAGE         = 6'h04;

  localparam int          NUM_COUNTERS       = 8;

  // STATUS
  logic [1:0]            status_usable;

  // CFG WRITE CHANNEL
  logic                  write_ready;
  logic                  write_fire;
  logic                  write_stall;
  logic                  commit_busy;
  logic                  commit_req;
  logic                  commit_ack;
  logic [9:0]            write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           write_data;     // unused bits are trimmed by synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]            write_strb;
  logic                  write_mapped;
  logic                  write_entry;
  logic                  start_settings_write;

  // CFG READ CHANNEL
  logic                  read_ready;
  logic                  read_fire;
  logic [9:0]            read_word;
  logic                  read_mapped;
  logic [31:0]           read_value;

  // CFG REGISTERS
  logic                  clk_cfg_regs;
  logic                  cfg_lane_a;
  logic                  cfg_lane_b;
  logic                  cfg_fic;
  logic [4:0]            cfg_scale;
  logic [3:0]            cfg_enable;
  logic [3:0][9:0]       cfg_start_cu;
  logic [3:0][5:0]       cfg_size_cu;
  logic [3:0][5:0]       cfg_subch;
  logic [3:0][3:0][7:0]  cfg_l;
  logic [3:0][3:0][4:0]  cfg_pi;
  logic [3:0][10:0]      cfg_base;
  logic [3:0]            cfg_rejected;

  // ENTRY CHECKS
  logic [3:0][10:0]      end_cu;
  logic [3:0][12:0]      end_word;
  logic [3:0]            entry_fits;
  logic [3:0]            entry_rejected;

  // DIAGNOSTIC STATE
  logic                  diag_wait;
  logic                  diag_idle;
  logic                  diag_valid;
  logic [29:0]           diag_value;

  // CORE PART
  logic                  copy;
  logic                  count;
  logic                  activate;
  logic                  clk_core_pending;
  logic                  clk_core_active;
  logic                  clk_core_counters;
  logic                  pending_valid;
  logic                  pending_lane_a;
  logic                  pending_lane_b;
  logic                  pending_fic;
  logic [4:0]            pending_scale;
  logic [3:0]            pending_enable;
  logic [3:0]            pending_rejected;
  logic [3:0][9:0]       pending_start_cu;
  logic [3:0][5:0]       pending_size_cu;
  logic [3:0][5:0]       pending_subch;
  logic [3:0][3:0][7:0]  pending_l;
  logic [3:0][3:0][4:0]  pending_pi;
  logic [3:0][10:0]      pending_base;
  logic [3:0]            active_rejected;
  logic [3:0]            entry_differs;
  logic [NUM_COUNTERS-1:0]            events;
  logic [NUM_COUNTERS-1:0][15:0]      counters;

  // SYNCHRONOUS CLEARS
  // Flops that the other domain samples take their reset through one more
  // synchronizer and clear synchronously, so that an asynchronous reset
  // assertion never lands inside the other domain's setup window.
  cdec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_cfg_run (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (rst_cfg_n),
    .q     (cfg_run)
  );

  cdec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_run (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_run)
  );

  // WRITE ADDRESS DECODE
  // Settings writes are held off while a commit is in flight, so that the core
  // copies a stable table.
  assign commit_busy          = commit_req | commit_ack;
  assign start_settings_write = (axi_awaddr[11:2] == WORD_CTRL) | (axi_awaddr[11:2] == WORD_COMMIT) | (axi_awaddr[11:6] == ENTRY_PAGE);
  assign write_stall          = commit_busy & start_settings_write;
  assign write_fire           = write_ready & axi_awvalid & axi_wvalid;
  assign write_entry          = write_word[9:4] == ENTRY_PAGE;
  assign write_mapped         = (write_word <= WORD_DIAG_DATA) | ((write_word >= WORD_OVERRUN) & (write_word <= WORD_SYMBOL_CYCLES)) | write_entry;

  // WRITE HANDSHAKE
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      write_ready <= 1'b0;
      write_word  <= '0;
      write_data  <= '0;
      write_strb  <= '0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= RESP_OKAY;
    end else begin
      if (write_fire) begin
        write_ready <= 1'b0;
        axi_bvalid  <= 1'b1;
        axi_bresp   <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (cfg_run && !write_ready && !axi_bvalid && axi_awvalid && axi_wvalid && !write_stall) begin
        write_ready <= 1'b1;
        write_word  <= axi_awaddr[11:2];
        write_data  <= axi_wdata;
        write_strb  <= axi_wstrb;
      end else if (axi_bvalid && axi_bready) begin
        axi_bvalid  <= 1'b0;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;

  // SETTINGS REGISTERS
  // Clocked only in the cycle of an accepted write or while cleared.
  cdec_clock_gate u_gate_cfg_regs (
    .clk         (clk_cfg),
    .enable      (write_fire | ~cfg_run),
    .test_enable (scan_en),
    .gated_clk   (clk_cfg_regs)
  );

  always_ff @(posedge clk_cfg_regs) begin
    if (!cfg_run) begin
      cfg_lane_a   <= 1'b0;
      cfg_lane_b   <= 1'b0;
      cfg_fic      <= 1'b0;
      cfg_scale    <= '0;
      cfg_enable   <= '0;
      cfg_start_cu <= '0;
      cfg_size_cu  <= '0;
      cfg_subch    <= '0;
      cfg_l        <= '0;
      cfg_pi       <= '0;
      cfg_base     <= '0;
      diag_addr    <= '0;
    end else begin
      if (write_word == WORD_CTRL) begin
        if (write_strb[0]) begin
          cfg_lane_a <= write_data[0];
          cfg_lane_b <= write_data[1];
          cfg_fic    <= write_data[2];
        end
        if (write_strb[1]) begin
          cfg_scale  <= write_data[12:8];
        end
      end

      if (write_word == WORD_DIAG_ADDR && diag_idle) begin
        if (write_strb[0]) begin
          diag_addr[7:0]  <= write_data[7:0];
        end
        if (write_strb[1]) begin
          diag_addr[10:8] <= write_data[10:8];
        end
      end

      for (int e = 0; e < 4; e++) begin
        if (write_entry && write_word[3:2] == e[1:0]) begin
          case (write_word[1:0])
            2'd0: begin
              if (write_strb[0]) begin
                cfg_start_cu[e][7:0] <= write_data[7:0];
              end
              if (write_strb[1]) begin
                cfg_start_cu[e][9:8] <= write_data[9:8];
              end
              if (write_strb[2]) begin
                cfg_size_cu[e]       <= write_data[21:16];
              end
              if (write_strb[3]) begin
                cfg_subch[e]         <= write_data[29:24];
                cfg_enable[e]        <= write_data[31];
              end
            end
            2'd1: begin
              if (write_strb[0]) begin
                cfg_l[e][0]  <= write_data[7:0];
              end
              if (write_strb[1]) begin
                cfg_pi[e][0] <= write_data[12:8];
              end
              if (write_strb[2]) begin
                cfg_l[e][1]  <= write_data[23:16];
              end
              if (write_strb[3]) begin
                cfg_pi[e][1] <= write_data[28:24];
              end
            end
            2'd2: begin
              if (write_strb[0]) begin
                cfg_l[e][2]  <= write_data[7:0];
              end
              if (write_strb[1]) begin
                cfg_pi[e][2] <= write_data[12:8];
              end
              if (write_strb[2]) begin
                cfg_l[e][3]  <= write_data[23:16];
              end
              if (write_strb[3]) begin
                cfg_pi[e][3] <= write_data[28:24];
              end
            end
            default: begin
              if (write_strb[0]) begin
                cfg_base[e][7:0]  <= write_data[7:0];
              end
              if (write_strb[1]) begin
                cfg_base[e][10:8] <= write_data[10:8];
              end
            end
          endcase
        end
      end
    end
  end

  // COMMIT REQUEST
  always_ff @(posedge clk_cfg) begin
    if (!cfg_run) begin
      commit_req <= 1'b0;
    end else if (write_fire && write_word == WORD_COMMIT && write_strb[0] && write_data[0]) begin
      commit_req <= 1'b1;
    end else if (commit_ack) begin
      commit_req <= 1'b0;
    end
  end

  // ENTRY CHECKS
  // One clk_cfg cycle is enough because a commit write reaches the core at the
  // earliest three cycles after the last settings write.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      end_cu[e]     = {1'b0, cfg_start_cu[e]} + {5'd0, cfg_size_cu[e]};
      end_word[e]   = {2'd0, cfg_base[e]} + {2'd0, cfg_size_cu[e], 5'd0} + {3'd0, cfg_size_cu[e], 4'd0};
      entry_fits[e] = (cfg_size_cu[e] != 6'd0) & (end_cu[e] <= 11'd864) & (end_word[e] <= 13'd1728);
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_rejected[e] = cfg_enable[e] & ~entry_fits[e];
      for (int f = 0; f < e; f++) begin
        if (cfg_enable[f] && entry_fits[f]) begin
          if ({1'b0, cfg_start_cu[e]} < end_cu[f] && {1'b0, cfg_start_cu[f]} < end_cu[e]) begin
            entry_rejected[e] = cfg_enable[e];
          end
          if ({2'd0, cfg_base[e]} < end_word[f] && {2'd0, cfg_base[f]} < end_word[e]) begin
            entry_rejected[e] = cfg_enable[e];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_run) begin
      cfg_rejected <= '0;
    end else begin
      cfg_rejected <= entry_rejected;
    end
  end

  // DIAGNOSTIC REQUEST
  assign diag_idle = ~diag_wait & (diag_ack == diag_req);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_run) begin
      diag_req <= 1'b0;
    end else if (write_fire && write_word == WORD_DIAG_ADDR && diag_idle) begin
      diag_req <= ~diag_req;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      diag_wait  <= 1'b0;
      diag_valid <= 1'b0;
      diag_value <= '0;
    end else if (write_fire && write_word == WORD_DIAG_ADDR && diag_idle) begin
      diag_wait  <= 1'b1;
      diag_valid <= 1'b0;
    end else if (diag_wait && diag_ack == diag_req) begin
      diag_wait  <= 1'b0;
      diag_valid <= 1'b1;
      diag_value <= diag_data;
    end
  end

  // READ HANDSHAKE
  assign read_fire   = read_ready & axi_arvalid;
  assign read_mapped = (read_word <= WORD_DIAG_DATA) | ((read_word >= WORD_OVERRUN) & (read_word <= WORD_SYMBOL_CYCLES)) | (read_word[9:4] == ENTRY_PAGE);

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        read_value[0]    = cfg_lane_a;
        read_value[1]    = cfg_lane_b;
        read_value[2]    = cfg_fic;
        read_value[12:8] = cfg_scale;
      end
      WORD_COMMIT: begin
        read_value[0] = commit_req;
      end
      WORD_STATUS: begin
        read_value[0]   = frame_sync;
        read_value[2:1] = status_usable;
        read_value[7:4] = active_rejected;
        read_value[8]   = commit_req;
        read_value[10]  = diag_valid;
        read_value[11]  = ~diag_idle;
      end
      WORD_DIAG_ADDR: begin
        read_value[10:0] = diag_addr;
      end
      WORD_DIAG_DATA: begin
        read_value[29:0] = diag_value;
      end
      WORD_OVERRUN,
      WORD_CRC_FAIL,
      WORD_LANE_A_DROP,
      WORD_LANE_B_DROP,
      WORD_BLOCK_DROP,
      WORD_SYMBOL_LOST,
      WORD_FIB_SENT,
      WORD_FRAME_SENT: begin
        read_value[15:0] = counters[read_word[2:0]];
      end
      WORD_SYMBOL_CYCLES: begin
        read_value[15:0] = symbol_cycles;
      end
      default: begin
        if (read_word[9:4] == ENTRY_PAGE) begin
          case (read_word[1:0])
            2'd0: begin
              read_value[9:0]   = cfg_start_cu[read_word[3:2]];
              read_value[21:16] = cfg_size_cu[read_word[3:2]];
              read_value[29:24] = cfg_subch[read_word[3:2]];
              read_value[31]    = cfg_enable[read_word[3:2]];
            end
            2'd1: begin
              read_value[7:0]   = cfg_l[read_word[3:2]][0];
              read_value[12:8]  = cfg_pi[read_word[3:2]][0];
              read_value[23:16] = cfg_l[read_word[3:2]][1];
              read_value[28:24] = cfg_pi[read_word[3:2]][1];
            end
            2'd2: begin
              read_value[7:0]   = cfg_l[read_word[3:2]][2];
              read_value[12:8]  = cfg_pi[read_word[3:2]][2];
              read_value[23:16] = cfg_l[read_word[3:2]][3];
              read_value[28:24] = cfg_pi[read_word[3:2]][3];
            end
            default: begin
              read_value[10:0]  = cfg_base[read_word[3:2]];
            end
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      read_ready <= 1'b0;
      read_word  <= '0;
      axi_rvalid <= 1'b0;
      axi_rdata  <= '0;
      axi_rresp  <= RESP_OKAY;
    end else begin
      if (read_fire) begin
        read_ready <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rdata  <= read_value;
        axi_rresp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (cfg_run && !read_ready && !axi_rvalid && axi_arvalid) begin
        read_ready <= 1'b1;
        read_word  <= axi_araddr[11:2];
      end else if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign axi_arready = read_ready;

  // COMMIT ACKNOWLEDGE
  // Four-phase exchange with the cfg part: the core copies once per request
  // and drops the acknowledge only after the request has fallen.
  assign copy     = core_run & commit_req & ~commit_ack;
  assign activate = pending_valid & (cif_boundary | ~frame_sync);

  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_req;
    end
  end

  // PENDING SET
  cdec_clock_gate u_gate_pending (
    .clk         (clk_core),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (clk_core_pending)
  );

  always_ff @(posedge clk_core_pending or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_lane_a   <= 1'b0;
      pending_lane_b   <= 1'b0;
      pending_fic      <= 1'b0;
      pending_scale    <= '0;
      pending_enable   <= '0;
      pending_rejected <= '0;
      pending_start_cu <= '0;
      pending_size_cu  <= '0;
      pending_subch    <= '0;
      pending_l        <= '0;
      pending_pi       <= '0;
      pending_base     <= '0;
    end else begin
      pending_lane_a   <= cfg_lane_a;
      pending_lane_b   <= cfg_lane_b;
      pending_fic      <= cfg_fic;
      pending_scale    <= cfg_scale;
      pending_enable   <= cfg_enable & ~cfg_rejected;
      pending_rejected <= cfg_rejected;
      pending_start_cu <= cfg_start_cu;
      pending_size_cu  <= cfg_size_cu;
      pending_subch    <= cfg_subch;
      pending_l        <= cfg_l;
      pending_pi       <= cfg_pi;
      pending_base     <= cfg_base;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_valid <= 1'b0;
    end else if (copy) begin
      pending_valid <= 1'b1;
    end else if (activate) begin
      pending_valid <= 1'b0;
    end
  end

  // ACTIVE SET
  cdec_clock_gate u_gate_active (
    .clk         (clk_core),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (clk_core_active)
  );

  always_ff @(posedge clk_core_active or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_enable_a   <= 1'b0;
      lane_enable_b   <= 1'b0;
      fic_enable      <= 1'b0;
      scale           <= '0;
      entry_enable    <= '0;
      entry_start_cu  <= '0;
      entry_size_cu   <= '0;
      entry_subch     <= '0;
      entry_l         <= '0;
      entry_pi        <= '0;
      entry_base      <= '0;
    end else begin
      lane_enable_a   <= pending_lane_a;
      lane_enable_b   <= pending_lane_b;
      fic_enable      <= pending_fic;
      scale           <= pending_scale;
      entry_enable    <= pending_enable;
      entry_start_cu  <= pending_start_cu;
      entry_size_cu   <= pending_size_cu;
      entry_subch     <= pending_subch;
      entry_l         <= pending_l;
      entry_pi        <= pending_pi;
      entry_base      <= pending_base;
    end
  end

  // Read by the cfg part, so cleared synchronously.
  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      active_rejected <= '0;
    end else if (activate) begin
      active_rejected <= pending_rejected;
    end
  end

  // A lane's usable flag falls with its own core-side flops at a reset
  // assertion, so STATUS takes a copy that changes only at clock edges.
  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      status_usable <= '0;
    end else begin
      status_usable <= {lane_b_usable, lane_a_usable};
    end
  end

  // ENTRY CHANGE PULSES
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_differs[e] = (pending_enable[e] != entry_enable[e])
                       | (pending_start_cu[e] != entry_start_cu[e])
                       | (pending_size_cu[e] != entry_size_cu[e])
                       | (pending_subch[e] != entry_subch[e])
                       | (pending_l[e] != entry_l[e])
                       | (pending_pi[e] != entry_pi[e])
                       | (pending_base[e] != entry_base[e]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_changed <= '0;
    end else if (activate) begin
      entry_changed <= entry_differs;
    end else begin
      entry_changed <= '0;
    end
  end

  // EVENT COUNTERS
  // The order matches the register map from OVERRUN_COUNT up.
  assign events = {ev_frame_sent, ev_fib_sent, ev_symbol_lost, ev_block_drop, ev_lane_b_drop, ev_lane_a_drop, ev_crc_fail, ev_overrun};

  assign count = |events;

  cdec_clock_gate u_gate_counters (
    .clk         (clk_core),
    .enable      (count | ~core_run),
    .test_enable (scan_en),
    .gated_clk   (clk_core_counters)
  );

  always_ff @(posedge clk_core_counters) begin
    if (!core_run) begin
      counters <= '0;
    end else begin
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        counters[c] <= counters[c] + {15'd0, events[c]};
      end
    end
  end

endmodule
