// Self-checking unit testbench of the carrier store.
`timescale 1ns/1ps

module carrier_store_tb;

  localparam real PERIOD = 12.207;
  localparam real DRIVE_DELAY = 2.0;    // inputs change this long after the rising edge
  localparam real RESET_DELAY = 4.0;    // a reset falls this long after the rising edge
  localparam int  CARRIERS = 1536;
  localparam int  CYCLES = 40000;
  localparam int  READ_STAGE = 1;       // stages after the pop
  localparam int  WRITE_STAGE = 9;
  localparam int  READ_LATENCY = 3;     // request in stage 1, result in stage 4
  localparam int  WRITE_TO_READ = 2;    // a read this many cycles after a write sees it
  localparam int  SYMBOL_GAP = 4;       // cycles from the last pop to the next symbol's first
  localparam int  DRAIN = 12;           // cycles until the last write of a burst has landed
  localparam int  SHOWN_ERRORS = 10;
  localparam int  MACROS = 5;           // I/Q banks 0 to 2, CSI banks 3 and 4

  typedef enum {BOTH_LANES, LANE_A, LANE_B, SOME_LANE, ANY_LANES} lane_choice_t;

  typedef struct {
    bit        read;
    int        read_carrier;
    bit        write;
    int        write_carrier;
    bit [1:0]  write_lanes;             // {A, B}
    bit [47:0] write_values;            // {I_A, Q_A, CSI_A, I_B, Q_B, CSI_B}
    bit        reset;                   // core reset low in this cycle
    bit        scan;                    // scan_en high in this cycle
  } cycle_plan_t;

  typedef struct {
    int          cycle;
    int          carrier;
    logic [47:0] expected;
  } read_check_t;

  typedef struct {
    int        cycle;
    int        carrier;
    bit [1:0]  lanes;
    bit [47:0] values;
  } write_entry_t;

  // DEVICE UNDER TEST
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        rd_valid = 1'b0;
  logic [10:0] rd_carrier = 'x;
  logic [7:0]  prev_a_i;
  logic [7:0]  prev_a_q;
  logic [7:0]  prev_a_csi;
  logic [7:0]  prev_b_i;
  logic [7:0]  prev_b_q;
  logic [7:0]  prev_b_csi;
  logic        wr_valid = 1'b0;
  logic [10:0] wr_carrier = 'x;
  logic        wr_lane_a = 1'bx;
  logic        wr_lane_b = 1'bx;
  logic [47:0] wr_values = 'x;

  always #(PERIOD / 2) clk_core = ~clk_core;

  cdec_carrier_store dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .rd_valid   (rd_valid),
    .rd_carrier (rd_carrier),
    .prev_a_i   (prev_a_i),
    .prev_a_q   (prev_a_q),
    .prev_a_csi (prev_a_csi),
    .prev_b_i   (prev_b_i),
    .prev_b_q   (prev_b_q),
    .prev_b_csi (prev_b_csi),
    .wr_valid   (wr_valid),
    .wr_carrier (wr_carrier),
    .wr_lane_a  (wr_lane_a),
    .wr_lane_b  (wr_lane_b),
    .wr_a_i     (wr_values[47:40]),
    .wr_a_q     (wr_values[39:32]),
    .wr_a_csi   (wr_values[31:24]),
    .wr_b_i     (wr_values[23:16]),
    .wr_b_q     (wr_values[15:8]),
    .wr_b_csi   (wr_values[7:0])
  );

  // MACRO PORTS
  wire [MACROS-1:0]      read_clock;
  wire [MACROS-1:0]      read_select_n;
  wire [MACROS-1:0][8:0] read_address;
  wire [MACROS-1:0]      write_clock;
  wire [MACROS-1:0]      write_select_n;
  wire [MACROS-1:0]      write_enable_n;
  wire [MACROS-1:0][8:0] write_address;
  wire [MACROS-1:0]      write_left_selected;

  for (genvar bank = 0; bank < 3; bank++) begin : g_iq_port
    assign read_clock[bank]          = dut.g_iq_bank[bank].u_sram.u_macro.clk1;
    assign read_select_n[bank]       = dut.g_iq_bank[bank].u_sram.u_macro.csb1;
    assign read_address[bank]        = dut.g_iq_bank[bank].u_sram.u_macro.addr1;
    assign write_clock[bank]         = dut.g_iq_bank[bank].u_sram.u_macro.clk0;
    assign write_select_n[bank]      = dut.g_iq_bank[bank].u_sram.u_macro.csb0;
    assign write_enable_n[bank]      = dut.g_iq_bank[bank].u_sram.u_macro.web0;
    assign write_address[bank]       = dut.g_iq_bank[bank].u_sram.u_macro.addr0;
    assign write_left_selected[bank] = dut.g_iq_bank[bank].u_sram.u_macro.csb0_reg === 1'b0;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_csi_port
    assign read_clock[3 + bank]          = dut.g_csi_bank[bank].u_sram.u_macro.clk1;
    assign read_select_n[3 + bank]       = dut.g_csi_bank[bank].u_sram.u_macro.csb1;
    assign read_address[3 + bank]        = dut.g_csi_bank[bank].u_sram.u_macro.addr1;
    assign write_clock[3 + bank]         = dut.g_csi_bank[bank].u_sram.u_macro.clk0;
    assign write_select_n[3 + bank]      = dut.g_csi_bank[bank].u_sram.u_macro.csb0;
    assign write_enable_n[3 + bank]      = dut.g_csi_bank[bank].u_sram.u_macro.web0;
    assign write_address[3 + bank]       = dut.g_csi_bank[bank].u_sram.u_macro.addr0;
    assign write_left_selected[3 + bank] = dut.g_csi_bank[bank].u_sram.u_macro.csb0_reg === 1'b0;
  end

  // PLAN
  cycle_plan_t plan [CYCLES];
  int          cursor;                  // cycle of the next pop
  int          last_cycle;
  string       scenario_names [$];
  int          scenario_starts [$];

  function automatic string scenario_at(int cycle);
    string name = "start";
    foreach (scenario_starts[i]) begin
      if (scenario_starts[i] <= cycle) begin
        name = scenario_names[i];
      end
    end
    return name;
  endfunction

  function automatic void begin_scenario(string name);
    scenario_names.push_back(name);
    scenario_starts.push_back(cursor);
  endfunction

  function automatic bit [1:0] pick_lanes(lane_choice_t choice);
    case (choice)
      BOTH_LANES: return 2'b11;
      LANE_A:     return 2'b10;
      LANE_B:     return 2'b01;
      SOME_LANE:  return 2'($urandom_range(1, 3));
      default:    return 2'($urandom_range(0, 3));
    endcase
  endfunction

  // Whether a read of one carrier takes the macro word that a write of the other changes.
  function automatic bit same_word(int read_carrier, int write_carrier);
    return read_carrier == write_carrier
        || (read_carrier % 2 == 0 && read_carrier / 2 == write_carrier / 2);
  endfunction

  function automatic bit pop_fits(int pop, int carrier);
    int read_cycle = pop + READ_STAGE;
    int write_cycle = pop + WRITE_STAGE;
    if (write_cycle + 1 >= CYCLES || plan[read_cycle].read || plan[write_cycle].write) begin
      return 1'b0;
    end
    if (plan[read_cycle - 1].write && same_word(carrier, plan[read_cycle - 1].write_carrier)) begin
      return 1'b0;
    end
    return !(plan[write_cycle + 1].read && same_word(plan[write_cycle + 1].read_carrier, carrier));
  endfunction

  function automatic void plan_write(int cycle, int carrier, lane_choice_t choice);
    if (plan[cycle].write || (plan[cycle + 1].read && same_word(plan[cycle + 1].read_carrier, carrier))) begin
      $fatal(1, "plan: write of carrier %0d in cycle %0d does not fit", carrier, cycle);
    end
    plan[cycle].write = 1'b1;
    plan[cycle].write_carrier = carrier;
    plan[cycle].write_lanes = pick_lanes(choice);
    plan[cycle].write_values = {$urandom, $urandom};
  endfunction

  function automatic void plan_pop(int pop, int carrier, lane_choice_t choice);
    if (!pop_fits(pop, carrier)) begin
      $fatal(1, "plan: pop of carrier %0d in cycle %0d does not fit", carrier, pop);
    end
    plan[pop + READ_STAGE].read = 1'b1;
    plan[pop + READ_STAGE].read_carrier = carrier;
    plan_write(pop + WRITE_STAGE, carrier, choice);
  endfunction

  function automatic void burst(int first, int last, int spacing, lane_choice_t choice);
    for (int carrier = first; carrier <= last; carrier++) begin
      plan_pop(cursor + (carrier - first) * spacing, carrier, choice);
    end
    cursor += (last - first) * spacing + SYMBOL_GAP;
  endfunction

  function automatic void pops(int carriers [$], int spacing, lane_choice_t choice);
    foreach (carriers[i]) begin
      plan_pop(cursor + i * spacing, carriers[i], choice);
    end
    cursor += carriers.size() * spacing + DRAIN;
  endfunction

  // The reset falls in cycle first, after the edge that sampled the read of
  // the cycle before. Whatever the plan holds later belongs to the cut pipeline.
  function automatic void core_reset(int first, int length);
    for (int cycle = first + 1; cycle < CYCLES; cycle++) begin
      plan[cycle].read = 1'b0;
      plan[cycle].write = 1'b0;
    end
    for (int cycle = first; cycle < first + length; cycle++) begin
      plan[cycle].reset = 1'b1;
    end
    cursor = first + length - READ_STAGE;
  endfunction

  function automatic void build_plan();
    int start;
    int pair [$];
    int previous_bank;
    int carrier;

    // power-up reset
    cursor = 0;
    begin_scenario("power-up reset");
    core_reset(0, 3);

    // symbols in carrier order
    begin_scenario("symbol 1, full rate, both lanes");
    burst(0, CARRIERS - 1, 1, BOTH_LANES);
    begin_scenario("symbol 2, full rate, both lanes");
    burst(0, CARRIERS - 1, 1, BOTH_LANES);
    begin_scenario("symbol 3, full rate, lane A");
    burst(0, CARRIERS - 1, 1, LANE_A);
    begin_scenario("symbol 4, full rate, lane B");
    burst(0, CARRIERS - 1, 1, LANE_B);
    begin_scenario("symbol 5, half rate, both lanes");
    burst(0, CARRIERS - 1, 2, BOTH_LANES);
    begin_scenario("symbol 6, half rate, mixed lanes");
    burst(0, CARRIERS - 1, 2, SOME_LANE);
    cursor += DRAIN;

    // CSI bank boundary
    begin_scenario("CSI pairs 1022 to 1025");
    pops('{1022, 1023, 1024, 1025}, 1, BOTH_LANES);
    pops('{1022, 1023, 1024, 1025}, 2, LANE_A);
    pops('{1024, 1022, 1025, 1023}, 1, LANE_B);
    pops('{1024, 1022, 1025, 1023}, 2, SOME_LANE);
    pops('{1020, 1021, 1022, 1023, 1024, 1025, 1026, 1027}, 1, ANY_LANES);

    // Each odd carrier follows its even partner with no read of the same CSI
    // bank in between, so the pairs of two CSI banks are interleaved.
    begin_scenario("random pairs, bank change every cycle");
    repeat (1000) begin
      do begin
        int low = 2 * $urandom_range(0, 511);
        int high = 1024 + 2 * $urandom_range(0, 255);
        pair = $urandom_range(0, 1) ? '{low, high, low + 1, high + 1} : '{high, low, high + 1, low + 1};
      end while (!(pop_fits(cursor, pair[0]) && pop_fits(cursor + 1, pair[1])
                   && pop_fits(cursor + 2, pair[2]) && pop_fits(cursor + 3, pair[3])));
      foreach (pair[i]) begin
        plan_pop(cursor + i, pair[i], ANY_LANES);
      end
      cursor += 4;
    end

    begin_scenario("random even carriers, bank change every cycle");
    previous_bank = 2;
    repeat (1000) begin
      do begin
        carrier = 2 * $urandom_range(0, CARRIERS / 2 - 1);
      end while (carrier / 512 == previous_bank || !pop_fits(cursor, carrier));
      plan_pop(cursor, carrier, ANY_LANES);
      previous_bank = carrier / 512;
      cursor++;
    end
    cursor += DRAIN;

    // long idle
    cursor += 3000;
    begin_scenario("reads after 3,000 idle cycles");
    pops('{700, 700, 701, 1300, 1301, 200, 201}, 1, BOTH_LANES);

    begin_scenario("symbol 7, full rate, both lanes");
    burst(0, CARRIERS - 1, 1, BOTH_LANES);

    // reset at full rate, then the burst goes on from the cut carrier
    begin_scenario("symbol 8, core reset after the access edge of carrier 700");
    start = cursor;
    burst(0, 701, 1, BOTH_LANES);
    core_reset(start + 702, 6);
    plan_write(cursor + READ_STAGE, 10, LANE_A);
    burst(700, CARRIERS - 1, 1, BOTH_LANES);

    begin_scenario("symbol 9, full rate, both lanes");
    burst(0, CARRIERS - 1, 1, BOTH_LANES);

    // reset at half rate, then a new symbol
    begin_scenario("symbol 10, core reset after the access edge of carrier 1300");
    start = cursor;
    burst(0, 1300, 2, BOTH_LANES);
    core_reset(start + 2 * 1300 + READ_STAGE + 1, 6);
    begin_scenario("symbol 11, full rate, both lanes");
    burst(0, CARRIERS - 1, 1, BOTH_LANES);
    cursor += DRAIN;

    // scan enable while idle
    begin_scenario("scan_en pulse while idle");
    for (int cycle = cursor; cycle < cursor + 5; cycle++) begin
      plan[cycle].scan = 1'b1;
    end
    cursor += 5 + SYMBOL_GAP;
    begin_scenario("symbol 12, full rate, both lanes");
    burst(0, CARRIERS - 1, 1, BOTH_LANES);
    last_cycle = cursor + DRAIN;
  endfunction

  // SCOREBOARD
  // Contents start unknown, as the macros do.
  logic [7:0]   stored [CARRIERS][6];   // I_A, Q_A, CSI_A, I_B, Q_B, CSI_B
  int           held_word [2];          // CSI word in each macro-edge register
  logic [15:0]  held_odd [2];           // odd carrier's {CSI_A, CSI_B} in it
  read_check_t  checks [$];
  write_entry_t writes [$];

  int errors;
  int reads;
  int reads_checked;
  int reads_unknown;
  int reads_cut;
  int values_checked;
  int writes_landed;
  int writes_cut;
  int access_edges;
  int trailing_edges;
  int trailing_edges_cut;
  int reset_cycle = -2;
  bit access_due [MACROS];
  bit trailing_due [MACROS];

  function automatic void fail(int cycle, string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR cycle %0d (%s): %s", cycle, scenario_at(cycle), message);
    end
  endfunction

  function automatic void land_writes(int cycle);
    while (writes.size() > 0 && writes[0].cycle <= cycle - WRITE_TO_READ) begin
      write_entry_t entry = writes.pop_front();
      for (int value = 0; value < 6; value++) begin
        if (entry.lanes[value < 3 ? 1 : 0]) begin
          stored[entry.carrier][value] = entry.values[47 - 8 * value -: 8];
        end
      end
      writes_landed++;
    end
  endfunction

  function automatic void expect_read(int cycle, int carrier);
    read_check_t check;
    int bank = carrier / 1024;

    if (writes.size() > 0 && writes[$].cycle == cycle - 1 && same_word(carrier, writes[$].carrier)) begin
      $fatal(1, "cycle %0d: the plan reads carrier %0d in the cycle after its word is written", cycle, carrier);
    end
    if (carrier % 2 == 0) begin
      held_word[bank] = carrier / 2;
      held_odd[bank] = {stored[carrier + 1][2], stored[carrier + 1][5]};
    end else if (held_word[bank] != carrier / 2) begin
      $fatal(1, "cycle %0d: the plan reads odd carrier %0d without its even partner", cycle, carrier);
    end

    check.cycle = cycle + READ_LATENCY;
    check.carrier = carrier;
    for (int value = 0; value < 6; value++) begin
      check.expected[47 - 8 * value -: 8] = stored[carrier][value];
    end
    if (carrier % 2 == 1) begin
      check.expected[31:24] = held_odd[bank][15:8];
      check.expected[7:0] = held_odd[bank][7:0];
    end
    checks.push_back(check);
    reads++;
  endfunction

  function automatic void check_reads(int cycle);
    string names [6] = '{"prev_a_i", "prev_a_q", "prev_a_csi", "prev_b_i", "prev_b_q", "prev_b_csi"};
    logic [47:0] actual = {prev_a_i, prev_a_q, prev_a_csi, prev_b_i, prev_b_q, prev_b_csi};

    while (checks.size() > 0 && checks[0].cycle == cycle) begin
      read_check_t check = checks.pop_front();
      string wrong = "";
      bit known = 1'b0;
      for (int value = 0; value < 6; value++) begin
        logic [7:0] expected = check.expected[47 - 8 * value -: 8];
        logic [7:0] seen = actual[47 - 8 * value -: 8];
        if ($isunknown(expected)) begin
          continue;
        end
        known = 1'b1;
        values_checked++;
        if (seen !== expected) begin
          wrong = {wrong, $sformatf(" %s %h (expected %h)", names[value], seen, expected)};
        end
      end
      if (known) begin
        reads_checked++;
      end else begin
        reads_unknown++;
      end
      if (wrong != "") begin
        fail(cycle - READ_LATENCY, $sformatf("read of carrier %0d, stage 4:%s", check.carrier, wrong));
      end
    end
  endfunction

  // Reads whose stage 4 register had not loaded and writes that had not
  // reached their macro are lost with the pipeline's valid flags.
  function automatic void cut_pipeline(int cycle);
    while (writes.size() > 0) begin
      void'(writes.pop_back());
      writes_cut++;
    end
    while (checks.size() > 0 && checks[$].cycle > cycle) begin
      void'(checks.pop_back());
      reads_cut++;
    end
    held_word = '{-1, -1};
    reset_cycle = cycle;
  endfunction

  // PORT CHECKS
  // Sampled after the rising edge, a gated clock is high exactly when it
  // rose with clk_core.
  function automatic void check_edges(int cycle);
    for (int macro = 0; macro < MACROS; macro++) begin
      if ($isunknown(read_clock[macro]) || $isunknown(write_clock[macro])) begin
        fail(cycle, $sformatf("macro %0d has an unknown clock", macro));
      end
      if (access_due[macro]) begin
        access_edges++;
        if (read_clock[macro] !== 1'b1) begin
          fail(cycle, $sformatf("macro %0d read port selected with no clock edge", macro));
        end
      end
      if (trailing_due[macro] && reset_cycle == cycle - 1) begin
        trailing_edges_cut++;
      end else if (trailing_due[macro]) begin
        trailing_edges++;
        if (read_clock[macro] !== 1'b1) begin
          fail(cycle, $sformatf("macro %0d read port has no trailing clock edge after its access", macro));
        end
      end
      trailing_due[macro] = access_due[macro];
      access_due[macro] = 1'b0;
    end
  endfunction

  // Sampled with the clock low, the selects are those of the coming edge.
  function automatic void check_selects(int cycle);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (read_clock[macro] !== 1'b0 || write_clock[macro] !== 1'b0) begin
        fail(cycle, $sformatf("macro %0d clock not low in the low phase", macro));
      end
      if ($isunknown(read_select_n[macro]) || $isunknown(write_select_n[macro])) begin
        fail(cycle, $sformatf("macro %0d has an unknown select", macro));
      end
      if (read_select_n[macro] === 1'b0 && write_select_n[macro] === 1'b0 && write_enable_n[macro] === 1'b0
          && read_address[macro] === write_address[macro]) begin
        fail(cycle, $sformatf("macro %0d word %0d written and read in one cycle", macro, read_address[macro]));
      end
      access_due[macro] = read_select_n[macro] === 1'b0;
    end
  endfunction

  // DRIVER
  task automatic drive(int cycle);
    rd_valid = plan[cycle].read;
    rd_carrier = 'x;
    if (plan[cycle].read) begin
      rd_carrier = 11'(plan[cycle].read_carrier);
      expect_read(cycle, plan[cycle].read_carrier);
    end

    wr_valid = plan[cycle].write;
    wr_carrier = 'x;
    {wr_lane_a, wr_lane_b} = 'x;
    wr_values = 'x;
    if (plan[cycle].write) begin
      wr_carrier = 11'(plan[cycle].write_carrier);
      {wr_lane_a, wr_lane_b} = plan[cycle].write_lanes;
      wr_values = plan[cycle].write_values;
      writes.push_back('{cycle, plan[cycle].write_carrier, plan[cycle].write_lanes, plan[cycle].write_values});
    end

    scan_en = plan[cycle].scan;
    if (plan[cycle].scan) begin
      held_word = '{-1, -1};
    end
  endtask

  // The upstream request flops clear with the same asynchronous reset.
  task automatic assert_reset(int cycle);
    #(RESET_DELAY - DRIVE_DELAY);
    rst_core_n = 1'b0;
    rd_valid = 1'b0;
    rd_carrier = 'x;
    wr_valid = 1'b0;
    wr_carrier = 'x;
    {wr_lane_a, wr_lane_b} = 'x;
    wr_values = 'x;
    cut_pipeline(cycle);
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_plan();
    held_word = '{-1, -1};

    #1 rst_core_n = 1'b0;
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      @(posedge clk_core);
      #DRIVE_DELAY;
      check_edges(cycle);
      if (!plan[cycle].reset) begin
        rst_core_n = 1'b1;
      end
      land_writes(cycle);
      drive(cycle);
      if (plan[cycle].reset && rst_core_n) begin
        assert_reset(cycle);
      end

      @(negedge clk_core);
      check_selects(cycle);
      check_reads(cycle);
    end

    // REPORT
    $display("write ports left selected with their clock stopped: %0d of %0d macros", $countones(write_left_selected), MACROS);
    if (checks.size() > 0) begin
      fail(last_cycle, $sformatf("%0d reads never reached stage 4", checks.size()));
    end
    if (errors == 0) begin
      $display("UNIT PASS carrier store: %0d cycles, %0d reads (%0d checked, %0d before any write, %0d cut by reset), %0d values compared, %0d writes landed (%0d cut by reset), %0d access edges and %0d trailing edges checked (%0d taken by reset), seed %0d",
               last_cycle, reads, reads_checked, reads_unknown, reads_cut, values_checked, writes_landed, writes_cut,
               access_edges, trailing_edges, trailing_edges_cut, seed);
      $finish;
    end
    $display("UNIT FAIL carrier store: %0d errors after %0d reads and %0d values compared, the first %0d shown above",
             errors, reads, values_checked, errors < SHOWN_ERRORS ? errors : SHOWN_ERRORS);
    $fatal(1);
  end

endmodule
