// Viterbi decoder for the K = 7 rate-1/4 mother code with a survivor store and traceback.
module cdec_viterbi #(
  parameter int NUM_ACS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TRELLIS STEPS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_soft,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic        in_fic,
  input  logic [5:0]  in_subch,
  input  logic        in_err,
  input  logic [9:0]  in_words,

  // DECODED BITS
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_bit,
  output logic        out_first,
  output logic        out_last,
  output logic        out_abort,
  output logic        out_fic,
  output logic [5:0]  out_subch,
  output logic        out_err
);

  localparam int STEP_CYCLES = 64 / NUM_ACS;
  localparam int CYCLE_BITS = $clog2(STEP_CYCLES);
  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(STEP_CYCLES - 1);
  localparam logic [CYCLE_BITS-1:0] MIDDLE_CYCLE = CYCLE_BITS'(STEP_CYCLES / 2);
  localparam int BANK_COPIES = 8;

  // STEP CONTROL
  logic                  busy;
  logic [CYCLE_BITS-1:0] cycle;
  // The bank selects are duplicated to split their fanout over the metric banks.
  logic [BANK_COPIES-1:0] bank_sel;      // one copy for each eight places of both banks
  logic [NUM_ACS-1:0]    read_a;         // one copy for each unit
  logic [NUM_ACS-1:0]    read_b;
  logic                  init_step;
  logic                  init_zero;
  logic [9:0]            next_step;       // global number of the next step to take
  logic [9:0]            step_number;     // global number of the step in progress
  logic [9:0]            done_step;       // first step not yet written whole
  logic                  high_pending;    // word 1 of step_number still to write
  logic [9:0]            high_step;
  logic                  block_open;
  logic                  block_entry;

  // BLOCK DESCRIPTORS
  logic [9:0]  entry_base [2];
  logic [9:0]  entry_words [2];
  logic        entry_fic [2];
  logic [5:0]  entry_subch [2];
  logic        entry_err [2];
  logic        entry_aborted [2];
  logic        head_entry;
  logic [1:0]  entry_count;
  logic        tail_entry;
  logic        head_pop;

  // HANDSHAKE
  logic        last_cycle;
  logic        free;
  logic        space;
  logic [9:0]  window_base;
  logic [9:0]  release_step;
  logic        lead_ok;
  logic        accept;
  logic        take;
  logic        push;

  assign last_cycle = busy & (cycle == LAST_CYCLE);
  assign free = ~busy | last_cycle;
  assign space = (entry_count != 2'd2);
  assign tail_entry = head_entry ^ entry_count[0];

  // A step may overwrite the slot of step g - 256 only once the traceback no longer needs it.
  assign release_step = (entry_count != 2'd0) ? window_base : next_step;
  assign lead_ok = (10'(next_step - release_step) < 10'd256);

  always_comb begin
    if (in_abort) begin
      in_ready = free & (~in_first | space);
    end else if (in_first) begin
      in_ready = free & space & lead_ok;
    end else begin
      in_ready = free & (lead_ok | ~block_open);
    end
  end

  assign accept = in_valid & in_ready;
  assign take = accept & ~in_abort & (in_first | block_open);
  assign push = accept & in_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= '0;
      bank_sel <= '0;
      read_a <= '0;
      read_b <= '0;
      init_step <= 1'b0;
      init_zero <= 1'b0;
      next_step <= '0;
      step_number <= '0;
      block_open <= 1'b0;
      block_entry <= 1'b0;
    end else begin
      init_zero <= 1'b0;
      if (take) begin
        busy <= 1'b1;
        cycle <= '0;
        bank_sel <= ~bank_sel;
        read_a <= {NUM_ACS{~in_first & bank_sel[0]}};
        read_b <= {NUM_ACS{~in_first & ~bank_sel[0]}};
        init_step <= in_first;
        init_zero <= in_first;
        next_step <= next_step + 10'd1;
        step_number <= next_step;
      end else if (last_cycle) begin
        busy <= 1'b0;
      end else if (busy) begin
        cycle <= cycle + CYCLE_BITS'(1);
      end
      if (push & ~in_abort) begin
        block_open <= 1'b1;
        block_entry <= tail_entry;
      end else if (take & in_last) begin
        block_open <= 1'b0;
      end else if (accept & in_abort) begin
        block_open <= 1'b0;
      end
    end
  end

  // DESCRIPTOR QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= 1'b0;
      entry_count <= '0;
      for (int e = 0; e < 2; e++) begin
        entry_base[e] <= '0;
        entry_words[e] <= '0;
        entry_fic[e] <= 1'b0;
        entry_subch[e] <= '0;
        entry_err[e] <= 1'b0;
        entry_aborted[e] <= 1'b0;
      end
    end else begin
      if (push) begin
        entry_base[tail_entry] <= next_step;
        entry_words[tail_entry] <= in_words;
        entry_fic[tail_entry] <= in_fic;
        entry_subch[tail_entry] <= in_subch;
        entry_err[tail_entry] <= in_err;
        entry_aborted[tail_entry] <= in_abort;
      end else if (accept & in_abort & block_open) begin
        entry_aborted[block_entry] <= 1'b1;
      end
      if (head_pop) begin
        head_entry <= ~head_entry;
      end
      if (push & ~head_pop) begin
        entry_count <= entry_count + 2'd1;
      end else if (head_pop & ~push) begin
        entry_count <= entry_count - 2'd1;
      end
    end
  end

  // SURVIVOR WRITES
  // Word 0 is complete in the middle of the step and word 1 after its last cycle.
  logic        write_low;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] decisions;

  assign write_low = busy & (cycle == MIDDLE_CYCLE);
  assign write_enable = write_low | high_pending;
  assign write_address = high_pending ? {high_step[7:0], 1'b1} : {step_number[7:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      high_step <= '0;
      done_step <= '0;
    end else begin
      high_pending <= last_cycle;
      if (last_cycle) begin
        high_step <= step_number;
      end
      if (high_pending) begin
        done_step <= high_step + 10'd1;
      end
    end
  end

  // CLOCK GATES
  logic metric_clk;
  logic branch_clk;
  logic survivor_clk;
  logic traceback_active;

  cdec_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  cdec_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (busy | take),
    .test_enable (scan_en),
    .gated_clk   (branch_clk)
  );

  cdec_clock_gate u_survivor_gate (
    .clk         (clk),
    .enable      (write_enable | traceback_active),
    .test_enable (scan_en),
    .gated_clk   (survivor_clk)
  );

  // ADD-COMPARE-SELECT
  cdec_viterbi_acs #(
    .NUM_ACS (NUM_ACS)
  ) u_acs (
    .metric_clk (metric_clk),
    .branch_clk (branch_clk),
    .take       (take),
    .step_values (in_soft),
    .next_cycle (take ? CYCLE_BITS'(0) : cycle + CYCLE_BITS'(1)),
    .bank_sel   (bank_sel),
    .read_a     (read_a),
    .read_b     (read_b),
    .init_step  (init_step),
    .init_zero  (init_zero),
    .decisions  (decisions)
  );

  // SURVIVOR STORE
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] unused_port0;

  cdec_sram u_survivor (
    .clk0   (survivor_clk),
    .en0    (write_enable),
    .we0    (write_enable),
    .addr0  (write_address),
    .wmask0 (4'hF),
    .din0   (decisions),
    .dout0  (unused_port0),
    .clk1   (survivor_clk),
    .en1    (read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

  // TRACEBACK
  cdec_viterbi_traceback u_traceback (
    .clk          (clk),
    .survivor_clk (survivor_clk),
    .rst_n        (rst_n),
    .head_valid   (entry_count != 2'd0),
    .head_aborted (entry_aborted[head_entry]),
    .head_base    (entry_base[head_entry]),
    .head_words   (entry_words[head_entry]),
    .head_fic     (entry_fic[head_entry]),
    .head_subch   (entry_subch[head_entry]),
    .head_err     (entry_err[head_entry]),
    .head_pop     (head_pop),
    .done_step    (done_step),
    .window_base  (window_base),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .active       (traceback_active),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_bit      (out_bit),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_abort    (out_abort),
    .out_fic      (out_fic),
    .out_subch    (out_subch),
    .out_err      (out_err)
  );

endmodule
