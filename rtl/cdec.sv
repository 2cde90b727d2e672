// DAB channel decoder for two antenna lanes.
module cdec #(
  parameter int NUM_ACS = 4
) (
  // LANE A
  input  logic        clk_fa,
  input  logic        rst_fa_n,
  input  logic [11:0] fa_d,
  input  logic        fa_sym,

  // LANE B
  input  logic        clk_fb,
  input  logic        rst_fb_n,
  input  logic [11:0] fb_d,
  input  logic        fb_sym,

  // CORE
  input  logic        clk_core,
  input  logic        rst_core_n,

  // OUTPUT STREAM
  output logic        os_valid,
  input  logic        os_ready,
  output logic [31:0] os_data,
  output logic [5:0]  os_subch,
  output logic        os_fic,
  output logic        os_last,
  output logic        os_err,

  // AXI4-LITE
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // TEST
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,        // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // CLOCK ROOTS AND RESETS
  logic                 clk_core_root;
  logic                 clk_cfg_root;
  logic                 clk_fa_root;
  logic                 clk_fb_root;
  logic                 core_rst_n;
  logic                 cfg_rst_n;

  // LANES
  logic                 lane_a_valid;
  logic                 lane_a_pref;
  logic                 lane_a_sym;
  logic [11:0]          lane_a_i;
  logic [11:0]          lane_a_q;
  logic                 lane_a_pop;
  logic [6:0]           lane_a_level;
  logic                 lane_a_usable;
  logic                 lane_a_drop;
  logic                 lane_b_valid;
  logic                 lane_b_pref;
  logic                 lane_b_sym;
  logic [11:0]          lane_b_i;
  logic [11:0]          lane_b_q;
  logic                 lane_b_pop;
  logic [6:0]           lane_b_level;
  logic                 lane_b_usable;
  logic                 lane_b_drop;

  // DEMAPPERS AND CARRIER STORE
  logic                 dm_a_valid;
  logic [11:0]          dm_a_i;
  logic [11:0]          dm_a_q;
  logic                 dm_a_csi_reset;
  logic [20:0]          dm_a_re;
  logic [20:0]          dm_a_im;
  logic [7:0]           dm_a_i8;
  logic [7:0]           dm_a_q8;
  logic [7:0]           dm_a_csi;
  logic                 dm_b_valid;
  logic [11:0]          dm_b_i;
  logic [11:0]          dm_b_q;
  logic                 dm_b_csi_reset;
  logic [20:0]          dm_b_re;
  logic [20:0]          dm_b_im;
  logic [7:0]           dm_b_i8;
  logic [7:0]           dm_b_q8;
  logic [7:0]           dm_b_csi;
  logic                 cs_rd_valid;
  logic [10:0]          cs_rd_carrier;
  logic [7:0]           prev_a_i;
  logic [7:0]           prev_a_q;
  logic [7:0]           prev_a_csi;
  logic [7:0]           prev_b_i;
  logic [7:0]           prev_b_q;
  logic [7:0]           prev_b_csi;
  logic                 cs_wr_valid;
  logic [10:0]          cs_wr_carrier;
  logic                 cs_wr_lane_a;
  logic                 cs_wr_lane_b;

  // STAGING AND SYMBOL EVENTS
  logic                 stg_valid;
  logic [8:0]           stg_word;
  logic [2:0]           stg_slot;
  logic [2:0]           stg_soft_lo;
  logic [2:0]           stg_soft_hi;
  logic                 sym_start;
  logic [6:0]           sym_number;
  logic                 cif_boundary;
  logic                 sym_end;
  logic                 sym_lost;
  logic                 sync_lost;
  logic                 frame_sync;
  logic [15:0]          symbol_cycles;

  // RESET CLEARS SEEN BY THE OTHER DOMAIN
  logic                 cfg_run;
  logic                 core_run;

  // SETTINGS
  logic                 lane_enable_a;
  logic                 lane_enable_b;
  logic                 fic_enable;
  logic [4:0]           scale;
  logic [3:0]           entry_enable;
  logic [3:0][9:0]      entry_start_cu;
  logic [3:0][5:0]      entry_size_cu;
  logic [3:0][5:0]      entry_subch;
  logic [3:0][3:0][7:0] entry_l;
  logic [3:0][3:0][4:0] entry_pi;
  logic [3:0][10:0]     entry_base;
  logic [3:0]           entry_changed;
  logic                 diag_req;
  logic [10:0]          diag_addr;
  logic                 diag_ack;
  logic [29:0]          diag_data;

  // DECODER STREAM
  logic                 item_valid;
  logic                 item_ready;
  logic [2:0]           item_soft;
  logic                 item_first;
  logic                 item_last;
  logic                 item_abort;
  logic                 item_fic;
  logic [5:0]           item_subch;
  logic                 item_err;
  logic [3:0][7:0]      item_l;
  logic [3:0][4:0]      item_pi;
  logic                 step_valid;
  logic                 step_ready;
  logic [11:0]          step_soft;
  logic                 step_first;
  logic                 step_last;
  logic                 step_abort;
  logic                 step_fic;
  logic [5:0]           step_subch;
  logic                 step_err;
  logic [9:0]           step_words;
  logic                 decoded_valid;
  logic                 decoded_ready;
  logic                 decoded_bit;
  logic                 decoded_first;
  logic                 decoded_last;
  logic                 decoded_abort;
  logic                 decoded_fic;
  logic [5:0]           decoded_subch;
  logic                 decoded_err;
  logic                 plain_valid;
  logic                 plain_ready;
  logic                 plain_bit;
  logic                 plain_first;
  logic                 plain_last;
  logic                 plain_abort;
  logic                 plain_fic;
  logic [5:0]           plain_subch;
  logic                 plain_err;
  logic                 checked_valid;
  logic                 checked_ready;
  logic                 checked_bit;
  logic                 checked_first;
  logic                 checked_last;
  logic                 checked_abort;
  logic                 checked_fic;
  logic [5:0]           checked_subch;
  logic                 checked_err;
  logic                 checked_crc_fail;

  // EVENTS
  logic                 ev_overrun;
  logic                 ev_crc_fail;
  logic                 ev_lane_a_drop;
  logic                 ev_lane_b_drop;
  logic                 ev_block_drop;
  logic                 ev_symbol_lost;
  logic                 ev_fib_sent;
  logic                 ev_frame_sent;

  // CLOCK MUXES
  // Test mode drives every tree from the scan clock.
  cdec_clock_mux u_mux_core (
    .clk_a   (clk_core),
    .clk_b   (clk_scan),
    .select  (test_mode),
    .clk_out (clk_core_root)
  );

  cdec_clock_mux u_mux_cfg (
    .clk_a   (clk_cfg),
    .clk_b   (clk_scan),
    .select  (test_mode),
    .clk_out (clk_cfg_root)
  );

  cdec_clock_mux u_mux_fa (
    .clk_a   (clk_fa),
    .clk_b   (clk_scan),
    .select  (test_mode),
    .clk_out (clk_fa_root)
  );

  cdec_clock_mux u_mux_fb (
    .clk_a   (clk_fb),
    .clk_b   (clk_scan),
    .select  (test_mode),
    .clk_out (clk_fb_root)
  );

  // RESET SYNCHRONIZERS
  // The lane resets are synchronized inside each lane, which needs them in
  // both of its domains.
  cdec_reset_sync u_reset_core (
    .clk       (clk_core_root),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cdec_reset_sync u_reset_cfg (
    .clk       (clk_cfg_root),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // LANES
  cdec_lane u_lane_a (
    .clk_lane    (clk_fa_root),
    .rst_lane_n  (rst_fa_n),
    .lane_d      (fa_d),
    .lane_sym    (fa_sym),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_core    (clk_core_root),
    .rst_core_n  (core_rst_n),
    .lane_enable (lane_enable_a),
    .rd_valid    (lane_a_valid),
    .rd_pref     (lane_a_pref),
    .rd_sym      (lane_a_sym),
    .rd_i        (lane_a_i),
    .rd_q        (lane_a_q),
    .rd_pop      (lane_a_pop),
    .rd_level    (lane_a_level),
    .usable      (lane_a_usable),
    .ev_drop     (lane_a_drop)
  );

  cdec_lane u_lane_b (
    .clk_lane    (clk_fb_root),
    .rst_lane_n  (rst_fb_n),
    .lane_d      (fb_d),
    .lane_sym    (fb_sym),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_core    (clk_core_root),
    .rst_core_n  (core_rst_n),
    .lane_enable (lane_enable_b),
    .rd_valid    (lane_b_valid),
    .rd_pref     (lane_b_pref),
    .rd_sym      (lane_b_sym),
    .rd_i        (lane_b_i),
    .rd_q        (lane_b_q),
    .rd_pop      (lane_b_pop),
    .rd_level    (lane_b_level),
    .usable      (lane_b_usable),
    .ev_drop     (lane_b_drop)
  );

  // COMBINER
  cdec_combiner u_combiner (
    .clk_core       (clk_core_root),
    .rst_core_n     (core_rst_n),
    .core_run       (core_run),
    .scan_en        (scan_en),
    .a_valid        (lane_a_valid),
    .a_pref         (lane_a_pref),
    .a_sym          (lane_a_sym),
    .a_i            (lane_a_i),
    .a_q            (lane_a_q),
    .a_level        (lane_a_level),
    .a_usable       (lane_a_usable),
    .a_drop         (lane_a_drop),
    .a_pop          (lane_a_pop),
    .b_valid        (lane_b_valid),
    .b_pref         (lane_b_pref),
    .b_sym          (lane_b_sym),
    .b_i            (lane_b_i),
    .b_q            (lane_b_q),
    .b_level        (lane_b_level),
    .b_usable       (lane_b_usable),
    .b_drop         (lane_b_drop),
    .b_pop          (lane_b_pop),
    .dm_a_valid     (dm_a_valid),
    .dm_a_i         (dm_a_i),
    .dm_a_q         (dm_a_q),
    .dm_a_csi_reset (dm_a_csi_reset),
    .dm_b_valid     (dm_b_valid),
    .dm_b_i         (dm_b_i),
    .dm_b_q         (dm_b_q),
    .dm_b_csi_reset (dm_b_csi_reset),
    .cs_rd_valid    (cs_rd_valid),
    .cs_rd_carrier  (cs_rd_carrier),
    .cs_wr_valid    (cs_wr_valid),
    .cs_wr_carrier  (cs_wr_carrier),
    .cs_wr_lane_a   (cs_wr_lane_a),
    .cs_wr_lane_b   (cs_wr_lane_b),
    .dm_a_re        (dm_a_re),
    .dm_a_im        (dm_a_im),
    .dm_b_re        (dm_b_re),
    .dm_b_im        (dm_b_im),
    .scale          (scale),
    .stg_valid      (stg_valid),
    .stg_word       (stg_word),
    .stg_slot       (stg_slot),
    .stg_soft_lo    (stg_soft_lo),
    .stg_soft_hi    (stg_soft_hi),
    .sym_start      (sym_start),
    .sym_number     (sym_number),
    .cif_boundary   (cif_boundary),
    .sym_end        (sym_end),
    .sym_lost       (sym_lost),
    .sync_lost      (sync_lost),
    .frame_sync     (frame_sync),
    .ev_lane_a_drop (ev_lane_a_drop),
    .ev_lane_b_drop (ev_lane_b_drop),
    .ev_symbol_lost (ev_symbol_lost),
    .symbol_cycles  (symbol_cycles)
  );

  // CARRIER STORE
  cdec_carrier_store u_carrier_store (
    .clk_core   (clk_core_root),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .rd_valid   (cs_rd_valid),
    .rd_carrier (cs_rd_carrier),
    .prev_a_i   (prev_a_i),
    .prev_a_q   (prev_a_q),
    .prev_a_csi (prev_a_csi),
    .prev_b_i   (prev_b_i),
    .prev_b_q   (prev_b_q),
    .prev_b_csi (prev_b_csi),
    .wr_valid   (cs_wr_valid),
    .wr_carrier (cs_wr_carrier),
    .wr_lane_a  (cs_wr_lane_a),
    .wr_lane_b  (cs_wr_lane_b),
    .wr_a_i     (dm_a_i8),
    .wr_a_q     (dm_a_q8),
    .wr_a_csi   (dm_a_csi),
    .wr_b_i     (dm_b_i8),
    .wr_b_q     (dm_b_q8),
    .wr_b_csi   (dm_b_csi)
  );

  // DEMAPPERS
  cdec_demapper u_demapper_a (
    .clk_core     (clk_core_root),
    .rst_core_n   (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (dm_a_valid),
    .in_i         (dm_a_i),
    .in_q         (dm_a_q),
    .in_csi_reset (dm_a_csi_reset),
    .prev_i       (prev_a_i),
    .prev_q       (prev_a_q),
    .prev_csi     (prev_a_csi),
    .out_re       (dm_a_re),
    .out_im       (dm_a_im),
    .out_i8       (dm_a_i8),
    .out_q8       (dm_a_q8),
    .out_csi      (dm_a_csi)
  );

  cdec_demapper u_demapper_b (
    .clk_core     (clk_core_root),
    .rst_core_n   (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (dm_b_valid),
    .in_i         (dm_b_i),
    .in_q         (dm_b_q),
    .in_csi_reset (dm_b_csi_reset),
    .prev_i       (prev_b_i),
    .prev_q       (prev_b_q),
    .prev_csi     (prev_b_csi),
    .out_re       (dm_b_re),
    .out_im       (dm_b_im),
    .out_i8       (dm_b_i8),
    .out_q8       (dm_b_q8),
    .out_csi      (dm_b_csi)
  );

  // TIME DEINTERLEAVER
  cdec_time_deinterleaver u_deinterleaver (
    .clk_core       (clk_core_root),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .stg_valid      (stg_valid),
    .stg_word       (stg_word),
    .stg_slot       (stg_slot),
    .stg_soft_lo    (stg_soft_lo),
    .stg_soft_hi    (stg_soft_hi),
    .sym_start      (sym_start),
    .sym_number     (sym_number),
    .sym_end        (sym_end),
    .sym_lost       (sym_lost),
    .cif_boundary   (cif_boundary),
    .sync_lost      (sync_lost),
    .fic_enable     (fic_enable),
    .entry_enable   (entry_enable),
    .entry_start_cu (entry_start_cu),
    .entry_size_cu  (entry_size_cu),
    .entry_subch    (entry_subch),
    .entry_l        (entry_l),
    .entry_pi       (entry_pi),
    .entry_base     (entry_base),
    .entry_changed  (entry_changed),
    .cfg_run        (cfg_run),
    .diag_req       (diag_req),
    .diag_addr      (diag_addr),
    .diag_ack       (diag_ack),
    .diag_data      (diag_data),
    .ev_overrun     (ev_overrun),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_soft      (item_soft),
    .item_first     (item_first),
    .item_last      (item_last),
    .item_abort     (item_abort),
    .item_fic       (item_fic),
    .item_subch     (item_subch),
    .item_err       (item_err),
    .item_l         (item_l),
    .item_pi        (item_pi)
  );

  // DEPUNCTURER
  cdec_depuncturer u_depuncturer (
    .clk       (clk_core_root),
    .rst_n     (core_rst_n),
    .in_valid  (item_valid),
    .in_ready  (item_ready),
    .in_soft   (item_soft),
    .in_first  (item_first),
    .in_last   (item_last),
    .in_abort  (item_abort),
    .in_fic    (item_fic),
    .in_subch  (item_subch),
    .in_err    (item_err),
    .in_l      (item_l),
    .in_pi     (item_pi),
    .out_valid (step_valid),
    .out_ready (step_ready),
    .out_soft  (step_soft),
    .out_first (step_first),
    .out_last  (step_last),
    .out_abort (step_abort),
    .out_fic   (step_fic),
    .out_subch (step_subch),
    .out_err   (step_err),
    .out_words (step_words)
  );

  // VITERBI DECODER
  cdec_viterbi #(
    .NUM_ACS (NUM_ACS)
  ) u_viterbi (
    .clk       (clk_core_root),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (step_valid),
    .in_ready  (step_ready),
    .in_soft   (step_soft),
    .in_first  (step_first),
    .in_last   (step_last),
    .in_abort  (step_abort),
    .in_fic    (step_fic),
    .in_subch  (step_subch),
    .in_err    (step_err),
    .in_words  (step_words),
    .out_valid (decoded_valid),
    .out_ready (decoded_ready),
    .out_bit   (decoded_bit),
    .out_first (decoded_first),
    .out_last  (decoded_last),
    .out_abort (decoded_abort),
    .out_fic   (decoded_fic),
    .out_subch (decoded_subch),
    .out_err   (decoded_err)
  );

  // ENERGY DISPERSAL
  cdec_descrambler u_descrambler (
    .clk       (clk_core_root),
    .rst_n     (core_rst_n),
    .in_valid  (decoded_valid),
    .in_ready  (decoded_ready),
    .in_bit    (decoded_bit),
    .in_first  (decoded_first),
    .in_last   (decoded_last),
    .in_abort  (decoded_abort),
    .in_fic    (decoded_fic),
    .in_subch  (decoded_subch),
    .in_err    (decoded_err),
    .out_valid (plain_valid),
    .out_ready (plain_ready),
    .out_bit   (plain_bit),
    .out_first (plain_first),
    .out_last  (plain_last),
    .out_abort (plain_abort),
    .out_fic   (plain_fic),
    .out_subch (plain_subch),
    .out_err   (plain_err)
  );

  // FIB CRC
  cdec_crc16 u_crc16 (
    .clk          (clk_core_root),
    .rst_n        (core_rst_n),
    .in_valid     (plain_valid),
    .in_ready     (plain_ready),
    .in_bit       (plain_bit),
    .in_first     (plain_first),
    .in_last      (plain_last),
    .in_abort     (plain_abort),
    .in_fic       (plain_fic),
    .in_subch     (plain_subch),
    .in_err       (plain_err),
    .out_valid    (checked_valid),
    .out_ready    (checked_ready),
    .out_bit      (checked_bit),
    .out_first    (checked_first),
    .out_last     (checked_last),
    .out_abort    (checked_abort),
    .out_fic      (checked_fic),
    .out_subch    (checked_subch),
    .out_err      (checked_err),
    .out_crc_fail (checked_crc_fail)
  );

  // OUTPUT STREAM
  cdec_output_stream u_output_stream (
    .clk           (clk_core_root),
    .rst_n         (core_rst_n),
    .in_valid      (checked_valid),
    .in_ready      (checked_ready),
    .in_bit        (checked_bit),
    .in_first      (checked_first),
    .in_last       (checked_last),
    .in_abort      (checked_abort),
    .in_fic        (checked_fic),
    .in_subch      (checked_subch),
    .in_err        (checked_err),
    .in_crc_fail   (checked_crc_fail),
    .os_valid      (os_valid),
    .os_ready      (os_ready),
    .os_data       (os_data),
    .os_subch      (os_subch),
    .os_fic        (os_fic),
    .os_last       (os_last),
    .os_err        (os_err),
    .ev_fib_sent   (ev_fib_sent),
    .ev_frame_sent (ev_frame_sent),
    .ev_crc_fail   (ev_crc_fail),
    .ev_block_drop (ev_block_drop)
  );

  // REGISTERS
  cdec_regs u_regs (
    .clk_cfg        (clk_cfg_root),
    .rst_cfg_n      (cfg_rst_n),
    .clk_core       (clk_core_root),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .cif_boundary   (cif_boundary),
    .frame_sync     (frame_sync),
    .lane_a_usable  (lane_a_usable),
    .lane_b_usable  (lane_b_usable),
    .ev_overrun     (ev_overrun),
    .ev_crc_fail    (ev_crc_fail),
    .ev_lane_a_drop (ev_lane_a_drop),
    .ev_lane_b_drop (ev_lane_b_drop),
    .ev_block_drop  (ev_block_drop),
    .ev_symbol_lost (ev_symbol_lost),
    .ev_fib_sent    (ev_fib_sent),
    .ev_frame_sent  (ev_frame_sent),
    .symbol_cycles  (symbol_cycles),
    .lane_enable_a  (lane_enable_a),
    .lane_enable_b  (lane_enable_b),
    .fic_enable     (fic_enable),
    .scale          (scale),
    .entry_enable   (entry_enable),
    .entry_start_cu (entry_start_cu),
    .entry_size_cu  (entry_size_cu),
    .entry_subch    (entry_subch),
    .entry_l        (entry_l),
    .entry_pi       (entry_pi),
    .entry_base     (entry_base),
    .entry_changed  (entry_changed),
    .cfg_run        (cfg_run),
    .core_run       (core_run),
    .diag_req       (diag_req),
    .diag_addr      (diag_addr),
    .diag_ack       (diag_ack),
    .diag_data      (diag_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule
