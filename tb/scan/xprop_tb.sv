// Runs the stitched netlist from an unknown state through reset and checks its control outputs.
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_NS = 12.207;
  localparam real LANE_NS = 24.414;
  localparam real DRIVE_NS = 1.5;       // inputs change this long after their clock edge
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int CHECK_FROM = 4;        // core edges after the reset pins fall
  localparam int ERROR_LIMIT = 20;
  localparam real WATCHDOG_NS = 100_000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_UNMAPPED = 12'hFFC;

  // CLOCKS
  // clk_cfg rises on every second clk_core edge. The lane clocks run at
  // their own phases.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_fa = 1'b0;
  logic clk_fb = 1'b0;

  always #(CORE_NS / 2) clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;

  initial begin
    #3.1;
    forever #(LANE_NS / 2) clk_fa = ~clk_fa;
  end

  initial begin
    #7.7;
    forever #(LANE_NS / 2) clk_fb = ~clk_fb;
  end

  // DESIGN
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        rst_fa_n = 1'b1;
  logic        rst_fb_n = 1'b1;

  logic        os_valid;
  logic [31:0] os_data;
  logic [5:0]  os_subch;
  logic        os_fic;
  logic        os_last;
  logic        os_err;

  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic [7:0]  scan_out;

  cdec dut (
    .clk_fa      (clk_fa),
    .rst_fa_n    (rst_fa_n),
    .fa_d        (12'd0),
    .fa_sym      (1'b0),
    .clk_fb      (clk_fb),
    .rst_fb_n    (rst_fb_n),
    .fb_d        (12'd0),
    .fb_sym      (1'b0),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .os_valid    (os_valid),
    .os_ready    (1'b1),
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
    .axi_bready  (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .clk_scan    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // Checked at every falling clk_core edge from the CHECK_FROM-th rising
  // edge after the reset pins fall, through the reset and all that follows.
  logic [12:0] controls;
  logic        checking = 1'b0;
  int          errors = 0;
  int          checked = 0;

  assign controls = {os_valid, os_last, os_err, os_fic, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp};

  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown(controls)) begin
        if (errors < ERROR_LIMIT) begin
          $error("unknown control output: os_valid %b os_last %b os_err %b os_fic %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                 os_valid, os_last, os_err, os_fic, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp);
        end
        errors++;
      end
    end
  end

  // REGISTER ACCESSES
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    @(posedge clk_cfg);
    #(DRIVE_NS);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      if (axi_awready) axi_awvalid <= 1'b0;
      if (axi_wready) axi_wvalid <= 1'b0;
    end while (axi_awvalid || axi_wvalid);
    while (!axi_bvalid) @(posedge clk_cfg);
    response = axi_bresp;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_cfg);
    #(DRIVE_NS);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge clk_cfg); while (!axi_arready);
    axi_arvalid <= 1'b0;
    while (!axi_rvalid) @(posedge clk_cfg);
    data = axi_rdata;
    response = axi_rresp;
  endtask

  // SEQUENCE
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "watchdog: the sequence did not finish");
  end

  initial begin
    repeat (2) @(posedge clk_core);
    #(DRIVE_NS);
    {rst_core_n, rst_cfg_n, rst_fa_n, rst_fb_n} = '0;
    repeat (CHECK_FROM) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk_core);
    #(DRIVE_NS);
    {rst_core_n, rst_cfg_n, rst_fa_n, rst_fb_n} = '1;
    repeat (IDLE_CYCLES) @(posedge clk_core);

    axi_read(ADDR_ID, data, response);
    if (data !== 32'h4344_4543 || response !== OKAY) $error("ID reads %h, response %b", data, response);
    axi_write(ADDR_CTRL, 32'h0000_0307, response);
    if (response !== OKAY) $error("CTRL write, response %b", response);
    axi_read(ADDR_CTRL, data, response);
    if (data !== 32'h0000_0307 || response !== OKAY) $error("CTRL reads %h, response %b", data, response);
    axi_read(ADDR_UNMAPPED, data, response);
    if (response !== SLVERR) $error("unmapped read, response %b", response);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    $display("%0d falling clk_core edges checked, %0d with an unknown control output", checked, errors);
    if (errors != 0) begin
      $fatal(1, "FOUR-STATE CHECK FAILED");
    end
    $display("FOUR-STATE CHECK PASSED");
    $finish;
  end

endmodule
