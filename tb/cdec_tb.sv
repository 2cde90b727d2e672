`timescale 1ns/1ps

module cdec_tb;

  localparam int CARRIERS = 1536;
  localparam int CARRIER_WORDS = 2097152;
  localparam int EXPECTED_WORDS = 262144;
  localparam int SCHEDULE_WORDS = 65536;
  localparam int STREAMS = 65;          // subchannels 0..63, then the FIC
  localparam int FIC_STREAM = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int unsigned NO_BLOCK = 32'hFFFF_FFFF;
  localparam real DRIVE_NS = 1.5;       // inputs change this long after their clock edge

  // REGISTER MAP
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_DIAG_ADDR = 12'h010;
  localparam logic [11:0] ADDR_DIAG_DATA = 12'h014;
  localparam logic [11:0] ADDR_SYMBOL_CYCLES = 12'h040;
  localparam int STATUS_DIAG_VALID = 10;
  localparam int STATUS_DIAG_BUSY = 11;

  // SCHEDULE OPCODES
  localparam logic [7:0] OP_SYMBOL = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_AXI_WRITE = 8'h03;
  localparam logic [7:0] OP_AXI_READ = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_SYNC = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;
  localparam logic [7:0] OP_LANE_RATE = 8'h08;
  localparam logic [7:0] OP_DIAG = 8'h09;
  localparam logic [7:0] OP_IDLE = 8'h0A;
  localparam logic [7:0] OP_FIGURE = 8'h0B;
  localparam logic [7:0] OP_EPOCH = 8'h0C;
  localparam logic [7:0] OP_CUTS = 8'h0D;
  localparam logic [7:0] OP_END = 8'hFF;

  // DUT PORTS
  logic        clk_fa;
  logic        rst_fa_n;
  logic [11:0] fa_d;
  logic        fa_sym;
  logic        clk_fb;
  logic        rst_fb_n;
  logic [11:0] fb_d;
  logic        fb_sym;
  logic        clk_core;
  logic        rst_core_n;
  logic        os_valid;
  logic        os_ready;
  logic [31:0] os_data;
  logic [5:0]  os_subch;
  logic        os_fic;
  logic        os_last;
  logic        os_err;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        clk_scan;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cdec dut (
    .clk_fa      (clk_fa),
    .rst_fa_n    (rst_fa_n),
    .fa_d        (fa_d),
    .fa_sym      (fa_sym),
    .clk_fb      (clk_fb),
    .rst_fb_n    (rst_fb_n),
    .fb_d        (fb_d),
    .fb_sym      (fb_sym),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .os_valid    (os_valid),
    .os_ready    (os_ready),
    .os_data     (os_data),
    .os_subch    (os_subch),
    .os_fic      (os_fic),
    .os_last     (os_last),
    .os_err      (os_err),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ERRORS
  int unsigned errors;
  logic reset_done;               // first release of the resets seen
  int unsigned command_count;     // schedule commands started so far
  logic [63:0] current_command;

  initial begin
    errors = 0;
    command_count = 0;
    current_command = '0;
    reset_done = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns, schedule command %0d (%h): %s", $realtime,
             command_count, current_command, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // CASE FILES
  string test_name;
  bit verbose;                    // +verbose prints every register read of the schedule
  string case_dir;
  string carrier_case;
  logic [23:0] carrier_mem [CARRIER_WORDS];
  logic [31:0] expected_mem [EXPECTED_WORDS];
  logic [63:0] schedule_mem [SCHEDULE_WORDS];
  int unsigned stream_head [STREAMS];  // next expected block of each stream, NO_BLOCK when none

  initial begin
    int unsigned position;
    int unsigned stream;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("carriers=%s", carrier_case)) begin
      carrier_case = test_name;
    end
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      expected_mem[i] = 32'hE000_0000;
    end
    for (int i = 0; i < SCHEDULE_WORDS; i++) begin
      schedule_mem[i] = {OP_END, 56'h0};
    end
    // A missing file only warns in some simulators, and an empty schedule would pass.
    load_check({case_dir, "/", carrier_case, "/carriers.hex"});
    load_check({case_dir, "/", test_name, "/expected.hex"});
    load_check({case_dir, "/", test_name, "/schedule.hex"});
    $readmemh({case_dir, "/", carrier_case, "/carriers.hex"}, carrier_mem);
    $readmemh({case_dir, "/", test_name, "/expected.hex"}, expected_mem);
    $readmemh({case_dir, "/", test_name, "/schedule.hex"}, schedule_mem);

    // First block of each stream
    for (int s = 0; s < STREAMS; s++) begin
      stream_head[s] = NO_BLOCK;
    end
    position = 0;
    while (position < EXPECTED_WORDS && expected_mem[position][31:28] == 4'hA) begin
      stream = header_stream(expected_mem[position]);
      if (stream_head[stream] == NO_BLOCK) begin
        stream_head[stream] = position;
      end
      position += 1 + expected_mem[position][11:0];
    end
    if (position >= EXPECTED_WORDS || expected_mem[position] !== 32'hE000_0000) begin
      fail($sformatf("expected.hex is not terminated at word %0d", position));
    end
  end

  task automatic load_check(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot read %s", path);
      $finish;
    end
    else begin
      $fclose(file);
    end
  endtask

  function automatic int unsigned header_stream(input logic [31:0] header);
    return header[19] ? FIC_STREAM : int'(header[17:12]);
  endfunction

  // The expected blocks of all streams share one file, so the next block of a stream is
  // found by walking the headers.
  function automatic int unsigned next_of_stream(input int unsigned position);
    int unsigned stream;
    int unsigned next;

    stream = header_stream(expected_mem[position]);
    next = position + 1 + expected_mem[position][11:0];
    while (next < EXPECTED_WORDS && expected_mem[next][31:28] == 4'hA) begin
      if (header_stream(expected_mem[next]) == stream) begin
        return next;
      end
      next += 1 + expected_mem[next][11:0];
    end
    return NO_BLOCK;
  endfunction

  task automatic pop_stream(input int unsigned stream);
    stream_head[stream] = next_of_stream(stream_head[stream]);
  endtask

  // OUTPUT STREAM READY
  logic [1:0] ready_mode;
  logic [7:0] ready_low_chance;

  initial begin
    os_ready = 1'b1;
    ready_mode = 2'd0;
    ready_low_chance = 8'd0;
  end

  // CLOCKS
  // clk_cfg is toggled in the same process as clk_core, so that both edges fall in one
  // time step ahead of every flop update. Outputs are sampled at the falling edge of
  // clk_core, half a period from either rising edge, and os_ready changes there too. The
  // watchdog and os_ready live in this process because a process of their own would wake
  // every cycle.
  real core_period_ns;
  longint unsigned watchdog_cycles;
  event core_sample;
  event cfg_sample;
  longint unsigned core_cycles;
  realtime cfg_rise_time;

  initial begin
    core_period_ns = 12.207;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    core_cycles = 0;
    cfg_rise_time = 0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      core_cycles++;
      if (clk_cfg) begin
        cfg_rise_time = $realtime;
      end
      if (core_cycles > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d core cycles without reaching the end of the schedule",
                       watchdog_cycles));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      case (ready_mode)
        2'd0: os_ready = 1'b1;
        2'd1: os_ready = ($urandom_range(255) >= ready_low_chance);
        default: os_ready = 1'b0;
      endcase
      -> core_sample;
      if (!clk_cfg) begin
        -> cfg_sample;
      end
    end
  end

  initial begin
    clk_scan = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // LANES
  // Each front end has its own phase, duty cycle and a small frequency offset, so that its
  // clock walks across the core clock during a run.
  int unsigned lane_a_index;
  int unsigned lane_b_index;
  logic [23:0] lane_a_word;
  logic [23:0] lane_b_word;

  assign lane_a_word = carrier_mem[lane_a_index % CARRIER_WORDS];
  assign lane_b_word = carrier_mem[lane_b_index % CARRIER_WORDS];

  cdec_tb_lane #(.PHASE_NS(3.3), .DUTY(0.47), .PPM(35.0)) lane_a (
    .clk   (clk_fa),
    .d     (fa_d),
    .sym   (fa_sym),
    .index (lane_a_index),
    .word  (lane_a_word)
  );

  cdec_tb_lane #(.PHASE_NS(17.9), .DUTY(0.53), .PPM(-45.0)) lane_b (
    .clk   (clk_fb),
    .d     (fb_d),
    .sym   (fb_sym),
    .index (lane_b_index),
    .word  (lane_b_word)
  );

  // OUTPUT STREAM MONITOR
  logic [31:0] block_words [4096];
  int unsigned block_length;
  logic        block_fic;
  logic [5:0]  block_subch;
  int unsigned epoch;
  int unsigned fibs_seen;
  int unsigned frames_seen;
  int unsigned blocks_omitted;
  int unsigned fibs_cut;          // blocks accepted with a filler word, since the last core reset
  int unsigned frames_cut;
  int unsigned fib_cut_words;     // data words of those FIBs before the filler
  int unsigned blocks_checked;
  int unsigned words_checked;

  initial begin
    epoch = 0;
    fibs_seen = 0;
    frames_seen = 0;
    blocks_omitted = 0;
    fibs_cut = 0;
    frames_cut = 0;
    fib_cut_words = 0;
    blocks_checked = 0;
    words_checked = 0;
    block_length = 0;
  end

  function automatic bit err_allowed(input logic [31:0] header, input logic err);
    case (header[27:26])
      2'd0: return err === 1'b0;
      2'd1: return err === 1'b1;
      default: return err === 1'b0 || err === 1'b1;
    endcase
  endfunction

  // Rule 3 leaves os_err open but compares the data of a block that comes out clean.
  function automatic bit data_compared(input logic [31:0] header, input logic err);
    return header[25] || (header[27:26] == 2'd3 && err === 1'b0);
  endfunction

  // A block matches when its words and flags agree with the header. A shorter block must
  // end with the filler word and is allowed only for a droppable header.
  function automatic bit block_matches(input int unsigned position, input logic err,
                                       output string reason);
    logic [31:0] header;
    int unsigned length;
    int unsigned observed;
    int unsigned compared;

    header = expected_mem[position];
    length = header[11:0];
    observed = block_length;
    reason = "";
    if (observed > length) begin
      reason = $sformatf("%0d words, expected %0d", observed, length);
      return 0;
    end
    if (observed < length) begin
      if (!header[24]) begin
        reason = $sformatf("cut after %0d of %0d words", observed, length);
        return 0;
      end
      if (err !== 1'b1 || block_words[observed - 1] !== 32'h0) begin
        reason = $sformatf("cut after %0d of %0d words without a filler word", observed, length);
        return 0;
      end
      compared = observed - 1;
    end
    else begin
      if (!err_allowed(header, err)) begin
        reason = $sformatf("os_err %b on the last word, rule %0d", err, header[27:26]);
        return 0;
      end
      compared = observed;
    end
    if (data_compared(header, err)) begin
      for (int i = 0; i < compared; i++) begin
        if (block_words[i] !== expected_mem[position + 1 + i]) begin
          reason = $sformatf("word %0d is %h, expected %h", i, block_words[i],
                             expected_mem[position + 1 + i]);
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic accept_block(input int unsigned position);
    blocks_checked++;
    words_checked += block_length;
    if (block_length < expected_mem[position][11:0]) begin
      if (block_fic) begin
        fibs_cut++;
        fib_cut_words += block_length - 1;
      end
      else begin
        frames_cut++;
      end
    end
  endtask

  // After a mismatch the bench looks a few blocks ahead in the same stream. When the block
  // matches one of those exactly, the blocks before it are reported missing and the stream
  // goes on from there, so that one lost block does not show as a run of mismatches.
  localparam int LOOKAHEAD = 4;

  task automatic resync(input int unsigned stream, input int unsigned position, input logic err);
    int unsigned candidate;
    string reason;

    candidate = stream_head[stream];
    for (int step = 1; step <= LOOKAHEAD && candidate != NO_BLOCK; step++) begin
      if (data_compared(expected_mem[candidate], err) && block_matches(candidate, err, reason)) begin
        fail($sformatf("stream %0d: that block is the one at expected word %0d, so %0d blocks from word %0d were skipped",
                       stream, candidate, step, position));
        stream_head[stream] = next_of_stream(candidate);
        accept_block(candidate);
        return;
      end
      candidate = next_of_stream(candidate);
    end
  endtask

  task automatic finish_block(input logic err);
    int unsigned stream;
    int unsigned position;
    string reason;
    bit done;

    stream = block_fic ? FIC_STREAM : int'(block_subch);
    if (block_fic) begin
      fibs_seen++;
    end
    else begin
      frames_seen++;
    end
    done = 0;
    while (!done) begin
      if (stream_head[stream] == NO_BLOCK) begin
        fail($sformatf("unexpected block on stream %0d (fic %b, subch %0d, %0d words)",
                       stream, block_fic, block_subch, block_length));
        done = 1;
      end
      else begin
        position = stream_head[stream];
        pop_stream(stream);
        if (expected_mem[position][23:20] != 4'(epoch)) begin
          fail($sformatf("expected block at word %0d belongs to epoch %0d, bench is in %0d",
                         position, expected_mem[position][23:20], epoch));
        end
        if (block_matches(position, err, reason)) begin
          accept_block(position);
          done = 1;
        end
        else if (expected_mem[position][24]) begin
          blocks_omitted++;
        end
        else begin
          fail($sformatf("stream %0d block at expected word %0d: %s", stream, position, reason));
          resync(stream, position, err);
          done = 1;
        end
      end
    end
    block_length = 0;
  endtask

  always @(core_sample) begin
    if (!rst_core_n) begin
      block_length = 0;
    end
    else if (os_valid === 1'b1 && os_ready === 1'b1) begin
      if (block_length == 0) begin
        block_fic = os_fic;
        block_subch = os_subch;
      end
      else if (os_fic !== block_fic || os_subch !== block_subch) begin
        fail($sformatf("os_fic/os_subch changed inside a block (%b/%0d to %b/%0d)",
                       block_fic, block_subch, os_fic, os_subch));
      end
      if (os_fic === 1'b1 && os_subch !== 6'd0) begin
        fail($sformatf("os_subch is %0d on a FIB word", os_subch));
      end
      if (block_length < 4096) begin
        block_words[block_length] = os_data;
        block_length++;
      end
      // Data may be unknown in four-state simulation where a frame reads delay lines that
      // were never written; such frames carry os_err and their data is not compared.
      if ($isunknown({os_last, os_fic, os_subch})) begin
        fail("os_last, os_fic or os_subch unknown while os_valid is high");
      end
      if (os_last === 1'b1) begin
        finish_block(os_err);
      end
      else if (os_err !== 1'b0) begin
        fail($sformatf("os_err is %b on a word without os_last", os_err));
      end
    end
  end

  // Droppable blocks still queued after the stream has gone idle are omitted blocks too.
  function automatic int unsigned omitted_now();
    int unsigned count;
    int unsigned position;

    count = blocks_omitted;
    for (int s = 0; s < STREAMS; s++) begin
      position = stream_head[s];
      while (position != NO_BLOCK) begin
        if (expected_mem[position][24] && expected_mem[position][23:20] == 4'(epoch)) begin
          count++;
        end
        position = next_of_stream(position);
      end
    end
    return count;
  endfunction

  // OUTPUT STREAM PROTOCOL
  // The core stays in reset for two more edges after the pin rises, through its
  // synchronizer, so os_valid must stay low at those edges too.
  logic        held_valid;
  logic [40:0] held_payload;
  int unsigned core_released;      // core edges since rst_core_n rose

  initial begin
    core_released = 0;
    held_valid = 1'b0;
  end

  always @(core_sample) begin
    if (rst_core_n !== 1'b1 || core_released < 2) begin
      if (os_valid !== 1'b0) begin
        fail($sformatf("os_valid is %b while the core is in reset", os_valid));
      end
      held_valid = 1'b0;
      core_released = (rst_core_n === 1'b1) ? core_released + 1 : 0;
    end
    else begin
      if (reset_done && $isunknown(os_valid)) begin
        fail("os_valid unknown after reset");
      end
      if (held_valid && (os_valid !== 1'b1 ||
                         {os_data, os_subch, os_fic, os_last, os_err} !== held_payload)) begin
        fail("output stream changed while os_valid was high and os_ready low");
      end
      held_valid = (os_valid === 1'b1) && (os_ready !== 1'b1);
      held_payload = {os_data, os_subch, os_fic, os_last, os_err};
    end
  end

  // AXI PROTOCOL
  // Like the core, the register file leaves reset two clk_cfg edges after its pin rises.
  int unsigned reads_open;
  logic        write_response_held;
  logic [1:0]  held_bresp;
  logic        read_response_held;
  logic [33:0] held_read_payload;
  int unsigned aw_accepted;
  int unsigned w_accepted;
  int unsigned cfg_released;       // clk_cfg edges since rst_cfg_n rose

  initial begin
    reads_open = 0;
    write_response_held = 1'b0;
    read_response_held = 1'b0;
    aw_accepted = 0;
    w_accepted = 0;
    cfg_released = 0;
  end

  always @(cfg_sample) begin
    if (rst_cfg_n !== 1'b1 || cfg_released < 2) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
          axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail("AXI ready or valid high while the register file is in reset");
      end
      cfg_released = (rst_cfg_n === 1'b1) ? cfg_released + 1 : 0;
      reads_open = 0;
      aw_accepted = 0;
      w_accepted = 0;
      write_response_held = 1'b0;
      read_response_held = 1'b0;
    end
    else begin
      if (reset_done && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail("AXI ready or valid unknown after reset");
      end
      if (write_response_held && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp)) begin
        fail("write response changed before bready");
      end
      if (read_response_held && (axi_rvalid !== 1'b1 || {axi_rdata, axi_rresp} !== held_read_payload)) begin
        fail("read response changed before rready");
      end
      if (axi_bvalid === 1'b1 && (aw_accepted == 0 || w_accepted == 0)) begin
        fail("bvalid without an accepted address and data");
      end
      if (axi_rvalid === 1'b1 && reads_open == 0) begin
        fail("rvalid without an accepted read address");
      end
      if (axi_bvalid === 1'b1 && axi_bresp[0] !== 1'b0) begin
        fail($sformatf("bresp %b is neither OKAY nor SLVERR", axi_bresp));
      end
      if (axi_rvalid === 1'b1 && axi_rresp[0] !== 1'b0) begin
        fail($sformatf("rresp %b is neither OKAY nor SLVERR", axi_rresp));
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_accepted++;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        w_accepted++;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        reads_open++;
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        aw_accepted--;
        w_accepted--;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        reads_open--;
      end
      write_response_held = (axi_bvalid === 1'b1) && !axi_bready;
      held_bresp = axi_bresp;
      read_response_held = (axi_rvalid === 1'b1) && !axi_rready;
      held_read_payload = {axi_rdata, axi_rresp};
    end
  end

  // AXI MASTER
  // Every task starts just after a clk_cfg rising edge and returns just after one. The
  // address and data channels are offered with a random skew, and the response channels
  // see random ready delays, so that the slave must hold its responses.
  localparam int AXI_TIMEOUT = 1000;   // clk_cfg cycles for one handshake

  logic write_in_core_reset;           // rst_core_n was low when the last write was accepted

  task automatic cfg_step();
    @(posedge clk_cfg);
    #(DRIVE_NS);
  endtask

  // A command that follows a lane-aligned reset release starts off the clk_cfg grid.
  task automatic cfg_align();
    if ($realtime - cfg_rise_time > DRIVE_NS + 0.01) begin
      cfg_step();
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int unsigned address_delay;
    int unsigned data_delay;
    int unsigned cycles;

    cfg_align();
    address_delay = $urandom_range(2) == 0 ? $urandom_range(1, 2) : 0;
    data_delay = $urandom_range(2) == 0 ? $urandom_range(1, 2) : 0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      axi_awvalid = !address_done && (cycles >= address_delay);
      axi_wvalid = !data_done && (cycles >= data_delay);
      @(cfg_sample);
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1;
      end
      if (address_done && data_done) begin
        write_in_core_reset = (rst_core_n !== 1'b1);
      end
      cfg_step();
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;

    repeat ($urandom_range(1) == 0 ? $urandom_range(1, 3) : 0) begin
      cfg_step();
    end
    axi_bready = 1'b1;
    cycles = 0;
    response = 2'bxx;
    forever begin
      @(cfg_sample);
      if (axi_bvalid === 1'b1) begin
        response = axi_bresp;
        cfg_step();
        break;
      end
      cfg_step();
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %h", address));
        break;
      end
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int unsigned cycles;

    cfg_align();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    forever begin
      @(cfg_sample);
      if (axi_arready === 1'b1) begin
        cfg_step();
        break;
      end
      cfg_step();
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        break;
      end
    end
    axi_arvalid = 1'b0;

    repeat ($urandom_range(1) == 0 ? $urandom_range(1, 3) : 0) begin
      cfg_step();
    end
    axi_rready = 1'b1;
    cycles = 0;
    data = 'x;
    response = 2'bxx;
    forever begin
      @(cfg_sample);
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        cfg_step();
        break;
      end
      cfg_step();
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no read data from %h", address));
        break;
      end
    end
    axi_rready = 1'b0;
  endtask

  initial begin
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    write_in_core_reset = 1'b0;
  end

  // RESETS
  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_fa_n = 1'b0;
    rst_fb_n = 1'b0;
  end

  // Assert the chosen pins between core edges. Release them just after a rising edge of
  // the clock behind the next access, so that it acts in the first cycle: a lane's own
  // clock when a lane reset is among them (the next burst's marker then meets the first
  // rising edge), else clk_cfg.
  task automatic pulse_reset(input logic [3:0] pins, input int unsigned cycles);
    assert_reset(pins);
    release_reset(pins, cycles);
  endtask

  task automatic assert_reset(input logic [3:0] pins);
    @(posedge clk_core);
    #(core_period_ns * real'($urandom_range(15, 85)) / 100.0);
    lane_a.wake();
    lane_b.wake();
    if (pins[0]) begin
      rst_core_n = 1'b0;
      fibs_seen = 0;
      frames_seen = 0;
      blocks_omitted = 0;
      fibs_cut = 0;
      frames_cut = 0;
      fib_cut_words = 0;
    end
    if (pins[1]) begin
      rst_cfg_n = 1'b0;
    end
    if (pins[2]) begin
      rst_fa_n = 1'b0;
    end
    if (pins[3]) begin
      rst_fb_n = 1'b0;
    end
  endtask

  task automatic release_reset(input logic [3:0] pins, input int unsigned cycles);
    repeat (cycles) @(posedge clk_core);
    if (pins[2]) begin
      @(posedge clk_fa);
    end
    else if (pins[3]) begin
      @(posedge clk_fb);
    end
    else begin
      @(posedge clk_cfg);
    end
    #(DRIVE_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_fa_n = 1'b1;
    rst_fb_n = 1'b1;
  endtask

  // WATCHDOG
  // The budget is taken from the schedule: every wait, burst and bus access, with margin.

  function automatic longint unsigned schedule_budget();
    longint unsigned budget;
    int unsigned position;
    logic [63:0] command;

    budget = 50000;
    position = 0;
    while (position < SCHEDULE_WORDS) begin
      command = schedule_mem[position];
      case (command[63:56])
        OP_SYMBOL: budget += (command[52] ? 400 : 2 * CARRIERS * 2 + 400) +
                             2 * (command[15:8] + command[7:0]);
        OP_WAIT: budget += command[31:0];
        OP_AXI_WRITE, OP_AXI_READ: budget += 400;
        OP_RESET: budget += command[31:0] + 100;
        OP_DIAG: budget += 2000;
        OP_IDLE: budget += schedule_mem[position + 1][31:0];
        default: ;
      endcase
      if (command[63:56] == OP_END) begin
        break;
      end
      position += 1 + argument_count(command[63:56]);
    end
    return budget;
  endfunction

  function automatic int unsigned argument_count(input logic [7:0] opcode);
    case (opcode)
      OP_SYMBOL: return 2;
      OP_AXI_READ, OP_DIAG, OP_IDLE: return 1;
      default: return 0;
    endcase
  endfunction

  initial begin
    watchdog_cycles = 64'hFFFF_FFFF_FFFF_FFFF;
    #1;
    watchdog_cycles = schedule_budget();
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
  end

  // SCHEDULE
  // Each lane works through its own list of bursts, so that a lane starts its next burst
  // one idle cycle after its last one, whatever the other lane's phase. This matters for
  // short bursts, whose idle carriers fall inside the broken burst and are counted.
  localparam int REQUESTS = 16;

  logic [95:0] lane_requests [2][REQUESTS];  // {pause, pause carriers, delay, short, stop, reference, present, block}
  int unsigned requests_posted [2];
  int unsigned requests_done [2];
  bit chain_open;                             // short bursts posted and not yet waited for
  event request_posted;
  event request_done;

  initial begin
    requests_posted = '{0, 0};
    requests_done = '{0, 0};
    chain_open = 0;
  end

  function automatic logic [95:0] lane_request(input int unsigned block, input bit present,
                                               input bit reference, input logic [15:0] stop,
                                               input bit short, input int unsigned delay,
                                               input logic [15:0] pause_carriers,
                                               input logic [7:0] pause_length);
    return {pause_length, pause_carriers, delay[15:0], 3'b0, short, stop, 2'b0, reference, present, block};
  endfunction

  task automatic lane_worker(input int lane);
    logic [95:0] request;

    forever begin
      if (requests_done[lane] == requests_posted[lane]) begin
        if (lane == 0) begin
          lane_a.rest();
        end
        else begin
          lane_b.rest();
        end
      end
      while (requests_done[lane] == requests_posted[lane]) begin
        @(request_posted);
      end
      request = lane_requests[lane][requests_done[lane] % REQUESTS];
      if (lane == 0) begin
        lane_a.wake();
        repeat (request[71:56]) @(posedge clk_fa);
        lane_a.burst(request[31:0], request[32], request[33], request[51:36], request[52],
                     request[87:72], request[95:88]);
      end
      else begin
        lane_b.wake();
        repeat (request[71:56]) @(posedge clk_fb);
        lane_b.burst(request[31:0], request[32], request[33], request[51:36], request[52],
                     request[87:72], request[95:88]);
      end
      requests_done[lane]++;
      -> request_done;
    end
  endtask

  initial begin
    fork
      lane_worker(0);
      lane_worker(1);
    join_none
  end

  task automatic wait_lanes();
    while (requests_done[0] != requests_posted[0] || requests_done[1] != requests_posted[1]) begin
      @(request_done);
    end
    chain_open = 0;
  endtask

  task automatic post_symbol(input logic [63:0] command, input logic [63:0] blocks,
                             input logic [63:0] stops);
    int offset;

    offset = int'($signed(command[47:32]));
    if ((blocks[63:32] + 1) * CARRIERS > CARRIER_WORDS || (blocks[31:0] + 1) * CARRIERS > CARRIER_WORDS) begin
      fail($sformatf("carrier blocks %0d and %0d lie beyond the bench memory", blocks[63:32],
                     blocks[31:0]));
    end
    while (requests_posted[0] - requests_done[0] >= REQUESTS ||
           requests_posted[1] - requests_done[1] >= REQUESTS) begin
      @(request_done);
    end
    lane_requests[0][requests_posted[0] % REQUESTS] =
      lane_request(blocks[63:32], command[49], command[48], stops[31:16], command[52],
                   (offset < 0) ? -offset : 0, stops[63:48], command[15:8]);
    lane_requests[1][requests_posted[1] % REQUESTS] =
      lane_request(blocks[31:0], command[50], command[48], stops[15:0], command[52],
                   (offset > 0) ? offset : 0, stops[47:32], command[7:0]);
    requests_posted[0]++;
    requests_posted[1]++;
    -> request_posted;
  endtask

  task automatic check_read(input logic [63:0] command, input logic [63:0] argument);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    logic [31:0] mask;

    axi_read(command[43:32], data, response);
    if (verbose) begin
      $display("read of %h at %0.1f ns: %h %b", command[43:32], $realtime, data, response);
    end
    mask = argument[63:32];
    case (command[55:52])
      4'd1: expected = fibs_seen;
      4'd2: expected = frames_seen;
      4'd3: expected = omitted_now();
      default: expected = argument[31:0];
    endcase
    if (response !== command[49:48]) begin
      fail($sformatf("read of %h: rresp %b, expected %b", command[43:32], response, command[49:48]));
    end
    if (((data ^ expected) & mask) !== 32'h0) begin
      fail($sformatf("read of %h: %h, expected %h under mask %h", command[43:32], data,
                     expected, mask));
    end
  endtask

  task automatic expect_okay(input logic [1:0] response, input logic [11:0] address);
    if (response !== 2'b00) begin
      fail($sformatf("access to %h answered %b, expected OKAY", address, response));
    end
  endtask

  task automatic run_diag(input logic [63:0] command, input logic [63:0] argument);
    logic [31:0] data;
    logic [1:0] response;
    int unsigned polls;

    // A one-sided reset can leave an unrequested answer in flight, and a write while busy
    // is ignored, so the bench waits for busy to clear before it writes the address.
    polls = 0;
    forever begin
      axi_read(ADDR_STATUS, data, response);
      expect_okay(response, ADDR_STATUS);
      if (data[STATUS_DIAG_BUSY] === 1'b0) begin
        break;
      end
      polls++;
      if (polls > 100) begin
        fail("diagnostic read stays busy before the address is written");
        return;
      end
    end
    axi_write(ADDR_DIAG_ADDR, {21'h0, command[10:0]}, 4'hF, response);
    expect_okay(response, ADDR_DIAG_ADDR);
    polls = 0;
    forever begin
      axi_read(ADDR_STATUS, data, response);
      expect_okay(response, ADDR_STATUS);
      if (data[STATUS_DIAG_BUSY] === 1'b0 && data[STATUS_DIAG_VALID] === 1'b1) begin
        break;
      end
      polls++;
      if (polls > 100) begin
        fail($sformatf("diagnostic read of word %0d never completed", command[10:0]));
        return;
      end
    end
    axi_read(ADDR_DIAG_DATA, data, response);
    expect_okay(response, ADDR_DIAG_DATA);
    if (((data ^ argument[31:0]) & argument[63:32]) !== 32'h0) begin
      fail($sformatf("deinterleaver word %0d is %h, expected %h under mask %h", command[10:0],
                     data, argument[31:0], argument[63:32]));
    end
  endtask

  task automatic wait_idle(input int unsigned quiet, input int unsigned timeout);
    int unsigned idle;
    int unsigned cycles;

    idle = 0;
    cycles = 0;
    while (idle < quiet) begin
      @(core_sample);
      idle = (os_valid === 1'b1) ? 0 : idle + 1;
      cycles++;
      if (cycles > timeout) begin
        fail($sformatf("output stream still busy after %0d cycles", timeout));
        return;
      end
    end
  endtask

  task automatic finish_run();
    int unsigned missing;

    missing = 0;
    for (int s = 0; s < STREAMS; s++) begin
      while (stream_head[s] != NO_BLOCK) begin
        if (expected_mem[stream_head[s]][24]) begin
          blocks_omitted++;
        end
        else if (expected_mem[stream_head[s]][23:20] == 4'(epoch)) begin
          missing++;
          if (missing <= 5) begin
            fail($sformatf("block at expected word %0d on stream %0d never came",
                           stream_head[s], s));
          end
        end
        pop_stream(s);
      end
    end
    if (missing > 5) begin
      fail($sformatf("%0d expected blocks never came", missing));
    end
    $display("blocks checked %0d, words checked %0d, blocks omitted %0d, FIBs %0d, frames %0d, cut FIBs %0d, cut frames %0d",
             blocks_checked, words_checked, blocks_omitted, fibs_seen, frames_seen, fibs_cut, frames_cut);
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    logic [63:0] command;
    logic [63:0] argument;
    logic [63:0] stops;
    logic [1:0] response;
    logic [31:0] data;
    int unsigned position;
    bit running;
    bit figure_printed;

    repeat (20) @(posedge clk_core);
    @(posedge clk_cfg);
    #(DRIVE_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_fa_n = 1'b1;
    rst_fb_n = 1'b1;
    reset_done = 1'b1;
    $display("case %s: %0d expected blocks", test_name, count_expected());

    position = 0;
    running = 1;
    figure_printed = 0;
    while (running) begin
      command = schedule_mem[position];
      current_command = command;
      command_count++;
      argument = schedule_mem[(position + 1) % SCHEDULE_WORDS];
      stops = schedule_mem[(position + 2) % SCHEDULE_WORDS];
      position += 1 + argument_count(command[63:56]);
      if (chain_open && command[63:56] != OP_SYMBOL) begin
        wait_lanes();
      end
      case (command[63:56])
        OP_SYMBOL: begin
          post_symbol(command, argument, stops);
          if (command[52]) begin
            chain_open = 1;
          end
          else if (!command[51]) begin
            wait_lanes();
            cfg_step();
          end
        end
        OP_WAIT: begin
          repeat (command[31:0]) @(posedge clk_core);
          cfg_step();
        end
        OP_AXI_WRITE: begin
          axi_write(command[43:32], command[31:0], command[47:44], response);
          if (response !== command[49:48]) begin
            fail($sformatf("write to %h: bresp %b, expected %b", command[43:32], response,
                           command[49:48]));
          end
          // Bit 50 asks for the write to be accepted while rst_core_n is low, bit 51 after it rose.
          if (command[50] && !write_in_core_reset) begin
            fail($sformatf("write to %h accepted only after the core reset", command[43:32]));
          end
          if (command[51] && write_in_core_reset) begin
            fail($sformatf("write to %h accepted during the core reset", command[43:32]));
          end
        end
        OP_AXI_READ: begin
          check_read(command, argument);
        end
        OP_RESET: begin
          // Bit 36 releases the pins in the background, so the next commands run during the reset.
          if (command[36]) begin
            assert_reset(command[35:32]);
            fork
              automatic logic [3:0] held_pins = command[35:32];
              automatic int unsigned held_cycles = command[31:0];
              release_reset(held_pins, held_cycles);
            join_none
          end
          else begin
            pulse_reset(command[35:32], command[31:0]);
          end
        end
        OP_SYNC: begin
          wait_lanes();
          cfg_step();
        end
        OP_READY: begin
          ready_mode = command[33:32];
          ready_low_chance = command[15:8];
        end
        OP_LANE_RATE: begin
          lane_a.set_rate(command[32]);
          lane_b.set_rate(command[32]);
        end
        OP_DIAG: begin
          run_diag(command, argument);
        end
        OP_IDLE: begin
          wait_idle(command[31:0], argument[31:0]);
          cfg_step();
        end
        OP_FIGURE: begin
          axi_read(ADDR_SYMBOL_CYCLES, data, response);
          expect_okay(response, ADDR_SYMBOL_CYCLES);
          if (figure_printed) begin
            fail("a second FIGURE command in one run");
          end
          else begin
            $display("FIGURE symbol_cycles %0d", data[15:0]);
          end
          figure_printed = 1;
        end
        OP_EPOCH: begin
          for (int s = 0; s < STREAMS; s++) begin
            while (stream_head[s] != NO_BLOCK &&
                   expected_mem[stream_head[s]][23:20] == 4'(epoch)) begin
              pop_stream(s);
            end
          end
          epoch++;
        end
        OP_CUTS: begin
          if (fibs_cut != command[31:16] || frames_cut != command[15:0] || fib_cut_words != command[47:32]) begin
            fail($sformatf("blocks ended by a filler word: FIBs %0d after %0d words, frames %0d, expected FIBs %0d after %0d words, frames %0d",
                           fibs_cut, fib_cut_words, frames_cut, command[31:16], command[47:32], command[15:0]));
          end
        end
        OP_END: begin
          running = 0;
        end
        default: begin
          fail($sformatf("unknown schedule command %h at word %0d", command,
                         position - 1 - argument_count(command[63:56])));
          running = 0;
        end
      endcase
    end
    finish_run();
  end

  function automatic int unsigned count_expected();
    int unsigned count;

    int unsigned position;

    count = 0;
    position = 0;
    while (position < EXPECTED_WORDS && expected_mem[position][31:28] == 4'hA) begin
      count++;
      position += 1 + expected_mem[position][11:0];
    end
    return count;
  endfunction

endmodule
