// Depuncturer: coded values to mother-code trellis steps with erasures.
module cdec_depuncturer (
  input  logic            clk,
  input  logic            rst_n,

  // CODED VALUES
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [2:0]      in_soft,
  input  logic            in_first,
  input  logic            in_last,
  input  logic            in_abort,
  input  logic            in_fic,
  input  logic [5:0]      in_subch,
  input  logic            in_err,
  input  logic [3:0][7:0] in_l,
  input  logic [3:0][4:0] in_pi,

  // TRELLIS STEPS
  output logic            out_valid,
  input  logic            out_ready,
  output logic [11:0]     out_soft,
  output logic            out_first,
  output logic            out_last,
  output logic            out_abort,
  output logic            out_fic,
  output logic [5:0]      out_subch,
  output logic            out_err,
  output logic [9:0]      out_words
);

  typedef enum logic [1:0] {
    IDLE,
    CODED,       // profile blocks and tail
    SKIP,        // padding after the tail
    SKIP_BAD     // values of a block that cannot be decoded
  } phase_t;

  phase_t          phase;
  logic [3:0][7:0] lengths;
  logic [3:0][4:0] indices;
  logic [1:0]      part;
  logic [7:0]      blocks_left;
  logic [4:0]      step;          // step within a block of 32
  logic            tail;
  logic [2:0]      tail_left;
  logic [1:0]      gathered;
  logic [2:0]      values [3];
  logic            sent_any;
  logic            block_fic;
  logic [5:0]      block_subch;
  logic            block_err;
  logic [9:0]      block_words;

  // PROFILE CHECK AT THE FIRST VALUE
  logic [9:0] words_now;
  logic       profile_ok;
  logic [1:0] first_part;

  always_comb begin
    words_now = 10'(in_l[0]) + 10'(in_l[1]) + 10'(in_l[2]) + 10'(in_l[3]);
    profile_ok = (words_now != 10'd0);
    for (int k = 0; k < 4; k++) begin
      if (in_l[k] != 8'd0 && (in_pi[k] == 5'd0 || in_pi[k] > 5'd24)) begin
        profile_ok = 1'b0;
      end
    end
    first_part = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (in_l[k] != 8'd0) begin
        first_part = 2'(k);
      end
    end
  end

  // KEPT VALUES OF THE CURRENT STEP
  // PI - 1 = 8q + r keeps 1 + q bits in every group and one more in the groups whose
  // bit-reversed index is at most r ("Sistema Eureka 147", section 1.6.1.2, Table 14).
  logic [4:0] index_now;
  logic [4:0] index_less;
  logic [2:0] group_reversed;
  logic [2:0] keep;

  assign index_now = indices[part];
  assign index_less = index_now - 5'd1;
  assign group_reversed = {step[0], step[1], step[2]};

  always_comb begin
    if (tail) begin
      keep = 3'd2;
    end else begin
      keep = 3'd1 + 3'(index_less[4:3]) + ((group_reversed <= index_less[2:0]) ? 3'd1 : 3'd0);
    end
  end

  // NEXT PART WITH BLOCKS
  logic       more_parts;
  logic [1:0] following_part;

  always_comb begin
    more_parts = 1'b0;
    following_part = part;
    for (int k = 3; k >= 0; k--) begin
      if (k > part && lengths[k] != 8'd0) begin
        more_parts = 1'b1;
        following_part = 2'(k);
      end
    end
  end

  // VALUE HANDLING
  logic        room;
  logic        take_value;
  logic        take_abort;
  logic        step_done;
  logic        block_done;
  logic        cut;
  logic [11:0] step_soft;

  assign room = ~out_valid | out_ready;
  assign in_ready = room;
  assign take_value = in_valid & room & ~in_abort;
  assign take_abort = in_valid & room & in_abort;
  assign step_done = (phase == CODED) & ({1'b0, gathered} + 3'd1 == keep);
  assign block_done = tail & (tail_left == 3'd1);

  always_comb begin
    step_soft = '0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < gathered) begin
        step_soft[3*i +: 3] = values[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (2'(i) == gathered) begin
        step_soft[3*i +: 3] = in_soft;
      end
    end
  end

  // A block whose values end before its last tail value is cut.
  assign cut = take_value & in_last & (phase == CODED) & ~(step_done & block_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      lengths <= '0;
      indices <= '0;
      part <= '0;
      blocks_left <= '0;
      step <= '0;
      tail <= 1'b0;
      tail_left <= '0;
      gathered <= '0;
      values <= '{default: '0};
      sent_any <= 1'b0;
      block_fic <= 1'b0;
      block_subch <= '0;
      block_err <= 1'b0;
      block_words <= '0;
      out_valid <= 1'b0;
      out_soft <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_abort <= 1'b0;
      out_fic <= 1'b0;
      out_subch <= '0;
      out_err <= 1'b0;
      out_words <= '0;
    end else begin
      if (out_valid & out_ready) begin
        out_valid <= 1'b0;
      end

      // Block start
      if (take_value & in_first) begin
        lengths <= in_l;
        indices <= in_pi;
        part <= first_part;
        blocks_left <= in_l[first_part];
        step <= '0;
        tail <= 1'b0;
        tail_left <= 3'd6;
        sent_any <= 1'b0;
        block_fic <= in_fic;
        block_subch <= in_subch;
        block_err <= in_err;
        block_words <= words_now;
        if (!profile_ok) begin
          phase <= in_last ? IDLE : SKIP_BAD;
        end else if (in_last) begin
          phase <= IDLE;
        end else begin
          phase <= CODED;
          values[0] <= in_soft;
          gathered <= 2'd1;
        end
        if (in_last) begin
          out_valid <= 1'b1;
          out_soft <= '0;
          out_first <= 1'b1;
          out_last <= 1'b0;
          out_abort <= 1'b1;
          out_fic <= in_fic;
          out_subch <= in_subch;
          out_err <= in_err;
          out_words <= words_now;
        end

      // Coded values
      end else if (take_value & (phase == CODED)) begin
        if (cut) begin
          phase <= IDLE;
        end else if (step_done) begin
          gathered <= '0;
          if (block_done) begin
            phase <= in_last ? IDLE : SKIP;
          end else if (tail) begin
            tail_left <= tail_left - 3'd1;
          end else if (step == 5'd31) begin
            step <= '0;
            if (blocks_left != 8'd1) begin
              blocks_left <= blocks_left - 8'd1;
            end else if (more_parts) begin
              part <= following_part;
              blocks_left <= lengths[following_part];
            end else begin
              tail <= 1'b1;
            end
          end else begin
            step <= step + 5'd1;
          end
        end else begin
          for (int i = 0; i < 3; i++) begin
            if (gathered == 2'(i)) begin
              values[i] <= in_soft;
            end
          end
          gathered <= gathered + 2'd1;
        end
        if (cut | step_done) begin
          out_valid <= 1'b1;
          out_soft <= cut ? 12'd0 : step_soft;
          out_first <= ~sent_any;
          out_last <= ~cut & block_done;
          out_abort <= cut;
          out_fic <= block_fic;
          out_subch <= block_subch;
          out_err <= block_err;
          out_words <= block_words;
          sent_any <= 1'b1;
        end

      // Padding and undecodable blocks
      end else if (take_value & (phase == SKIP)) begin
        if (in_last) begin
          phase <= IDLE;
        end
      end else if (take_value & (phase == SKIP_BAD)) begin
        if (in_last) begin
          phase <= IDLE;
          out_valid <= 1'b1;
          out_soft <= '0;
          out_first <= 1'b1;
          out_last <= 1'b0;
          out_abort <= 1'b1;
          out_fic <= block_fic;
          out_subch <= block_subch;
          out_err <= block_err;
          out_words <= block_words;
        end

      // Aborts
      // An abort with in_first stands for a whole block that the time
      // deinterleaver could not send, and it carries that block's descriptor.
      end else if (take_abort & in_first) begin
        phase <= IDLE;
        out_valid <= 1'b1;
        out_soft <= '0;
        out_first <= 1'b1;
        out_last <= 1'b0;
        out_abort <= 1'b1;
        out_fic <= in_fic;
        out_subch <= in_subch;
        out_err <= in_err;
        out_words <= words_now;
      end else if (take_abort) begin
        phase <= IDLE;
        if (phase == CODED || phase == SKIP_BAD) begin
          out_valid <= 1'b1;
          out_soft <= '0;
          out_first <= ~sent_any;
          out_last <= 1'b0;
          out_abort <= 1'b1;
          out_fic <= block_fic;
          out_subch <= block_subch;
          out_err <= block_err;
          out_words <= block_words;
        end
      end
    end
  end

endmodule
