// Traceback windows and the decoded bit output of the Viterbi decoder.
module cdec_viterbi_traceback (
  input  logic        clk,
  input  logic        survivor_clk,   // runs while the traceback reads or starts a window
  input  logic        rst_n,

  // OLDEST BLOCK
  input  logic        head_valid,
  input  logic        head_aborted,
  input  logic [9:0]  head_base,
  input  logic [9:0]  head_words,
  input  logic        head_fic,
  input  logic [5:0]  head_subch,
  input  logic        head_err,
  output logic        head_pop,

  // SURVIVOR STORE
  input  logic [9:0]  done_step,      // first step whose decisions are not all written
  output logic [9:0]  window_base,    // oldest step still to be read
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        active,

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

  localparam logic [7:0] INTERIOR_SPAN = 8'd223;

  logic [9:0]  window;          // window being traced, or the next one
  logic        tracing;
  logic        holding;         // a finished window waits for the output register
  logic [9:0]  read_step;
  logic [8:0]  reads_left;
  logic        issued_1;
  logic        issued_2;        // read data is in read_data this cycle
  logic [5:0]  state;
  logic [31:0] window_bits;
  logic [31:0] out_bits;
  logic [5:0]  out_left;
  logic        out_final;
  logic        out_started;
  logic        abort_pending;

  // WINDOW START
  // Window w is traced from step min(32w + 223, I + 5), which is span steps above 32w.
  logic [9:0]  windows_left;
  logic [7:0]  span;
  logic [9:0]  completed;
  logic        window_ready;
  logic        start;
  logic        last_data;
  logic        transfer;
  logic        handshake;
  logic        abandon;

  assign windows_left = head_words - window;
  assign span = (windows_left >= 10'd7) ? INTERIOR_SPAN : {windows_left[2:0], 5'd5};
  assign window_base = head_base + {window[4:0], 5'd0};
  assign completed = done_step - window_base;
  assign window_ready = ~completed[9] & (completed[8:0] > {1'b0, span});
  assign start = head_valid & ~head_aborted & ~tracing & ~holding & ~issued_1 & ~issued_2 & (window != head_words) & window_ready;

  // READS
  // The word of step j is chosen by bit 4 of its state, which is bit 2 of the state two
  // steps later, so reads can be issued one a cycle ahead of the data.
  assign read_enable = tracing & (reads_left != 9'd0);
  assign read_address = {read_step[7:0], state[2]};
  assign last_data = tracing & issued_2 & ~issued_1 & (reads_left == 9'd0);
  assign active = start | read_enable | issued_1 | issued_2;
  assign abandon = head_valid & head_aborted & ~abort_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracing <= 1'b0;
      read_step <= '0;
      reads_left <= '0;
      issued_1 <= 1'b0;
      issued_2 <= 1'b0;
    end else begin
      issued_1 <= read_enable;
      issued_2 <= issued_1;
      if (abandon) begin
        tracing <= 1'b0;
        reads_left <= '0;
      end else if (start) begin
        tracing <= 1'b1;
        read_step <= window_base + 10'(span);
        reads_left <= 9'(span) + 9'd1;
      end else begin
        if (read_enable) begin
          read_step <= read_step - 10'd1;
          reads_left <= reads_left - 9'd1;
        end
        if (last_data) begin
          tracing <= 1'b0;
        end
      end
    end
  end

  // STATE AND WINDOW BITS
  // The newest 32 bits shifted in are those of steps 32w + 31 down to 32w, so the first bit of
  // the window ends in bit 31.
  always_ff @(posedge survivor_clk) begin
    if (start) begin
      state <= 6'd0;
    end else if (issued_2) begin
      state <= {state[4:0], read_data[{state[5], state[3:0]}]};
      window_bits <= {state[5], window_bits[31:1]};
    end
  end

  // OUTPUT REGISTER
  assign handshake = out_valid & out_ready;
  assign transfer = holding & ~abandon & ((out_left == 6'd0) | ((out_left == 6'd1) & handshake & ~abort_pending));
  assign head_pop = handshake & (abort_pending | (out_final & (out_left == 6'd1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      holding <= 1'b0;
      out_bits <= '0;
      out_left <= '0;
      out_final <= 1'b0;
      out_started <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (handshake & ~abort_pending) begin
        out_started <= 1'b1;
      end
      if (abandon) begin
        holding <= 1'b0;
        out_left <= '0;
        out_final <= 1'b0;
        abort_pending <= 1'b1;
      end else begin
        if (last_data) begin
          holding <= 1'b1;
          window <= window + 10'd1;
        end
        if (handshake & ~abort_pending) begin
          out_bits <= {out_bits[30:0], 1'b0};
          out_left <= out_left - 6'd1;
        end
        if (transfer) begin
          holding <= 1'b0;
          out_bits <= window_bits;
          out_left <= 6'd32;
          out_final <= (window == head_words);
        end
        if (head_pop) begin
          window <= '0;
          out_final <= 1'b0;
          out_started <= 1'b0;
          abort_pending <= 1'b0;
        end
      end
    end
  end

  assign out_valid = (out_left != 6'd0) | abort_pending;
  assign out_bit = out_bits[31];
  assign out_first = ~out_started;
  assign out_last = out_final & (out_left == 6'd1) & ~abort_pending;
  assign out_abort = abort_pending;
  assign out_fic = head_fic;
  assign out_subch = head_subch;
  assign out_err = head_err;

endmodule
