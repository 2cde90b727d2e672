// Shifts a pseudo-random pattern through all eight scan chains of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam real DRIVE_NS = 5.0;       // the tester drives scan_in this long after the rising edge
  localparam real STROBE_NS = 35.0;     // and samples scan_out this long after it
  localparam int EXTRA_CYCLES = 200;
  localparam int ERROR_LIMIT = 20;

  // DESIGN
  logic        clk_scan = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  cdec dut (
    .clk_fa      (1'b0),
    .rst_fa_n    (1'b1),
    .fa_d        (12'd0),
    .fa_sym      (1'b0),
    .clk_fb      (1'b0),
    .rst_fb_n    (1'b1),
    .fb_d        (12'd0),
    .fb_sym      (1'b0),
    .clk_core    (1'b0),
    .rst_core_n  (1'b1),
    .os_valid    (),
    .os_ready    (1'b0),
    .os_data     (),
    .os_subch    (),
    .os_fic      (),
    .os_last     (),
    .os_err      (),
    .clk_cfg     (1'b0),
    .rst_cfg_n   (1'b1),
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .clk_scan    (clk_scan),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2) clk_scan = ~clk_scan;

  // CHAIN DELAYS
  // Each chain's delay in shift cycles comes from its chain list: one cycle
  // a rising-edge flop, and one less when falling-edge flops stand at the
  // head, because they sample scan_in half a cycle after it changes.
  int delay [CHAINS];
  int longest;

  task automatic read_delays();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("delay%0d=%%d", chain), delay[chain])) begin
        $fatal(1, "no delay given for chain %0d", chain);
      end
      longest = (delay[chain] > longest) ? delay[chain] : longest;
    end
  endtask

  // PATTERN
  // A 16-bit LFSR per chain with its own seed, so that no two chains carry
  // the same bits and no shift of one pattern matches another.
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];

  // SHIFT AND CHECK
  // Until a chain has shifted its own length, its output must still be the
  // unknown start state, and from then on exactly the bit sent that many
  // cycles before.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    read_delays();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 8) ^ 16'(chain + 1);
      errors[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(posedge clk_scan);
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end

      #(STROBE_NS - DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = (cycle < delay[chain]) ? 1'bx : sent[chain][cycle - delay[chain]];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < ERROR_LIMIT) begin
            $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
        checked[chain]++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: delay %0d cycles, %0d cycles checked, %0d errors", chain, delay[chain], checked[chain], errors[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $fatal(1, "SCAN SHIFT FAILED");
      end
    end
    $display("SCAN SHIFT PASSED");
    $finish;
  end

endmodule
