// Packs decoded bits into 32-bit words and sends them through the output FIFO.
module cdec_output_stream (
  input  logic        clk,
  input  logic        rst_n,

  // DECODED BITS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_bit,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic        in_fic,
  input  logic [5:0]  in_subch,
  input  logic        in_err,
  input  logic        in_crc_fail,

  // OUTPUT STREAM
  output logic        os_valid,
  input  logic        os_ready,
  output logic [31:0] os_data,
  output logic [5:0]  os_subch,
  output logic        os_fic,
  output logic        os_last,
  output logic        os_err,

  // EVENTS
  output logic        ev_fib_sent,
  output logic        ev_frame_sent,
  output logic        ev_crc_fail,
  output logic        ev_block_drop
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [31:0] data;
    logic [5:0]  subch;
    logic        fic;
    logic        last;
    logic        err;
    logic        crc_fail;
  } word_t;

  // PACKING
  logic [31:0] packed_bits;
  logic [5:0]  packed_count;
  logic        packed_last;
  logic        packed_err;
  logic        packed_crc_fail;
  logic        packed_fic;
  logic [5:0]  packed_subch;
  logic        started;           // a word of the open block is in the FIFO or sent

  // FIFO
  word_t       fifo [DEPTH];
  logic [DEPTH-1:0] fifo_valid;
  logic [2:0]  fifo_count;

  logic        word_full;
  logic        word_fits;
  logic        write_word;
  logic        take_bit;
  logic        take_abort;
  logic        write_filler;
  logic        drop_block;
  logic        push;
  logic        pop;
  word_t       push_word;

  // One place stays free for the filler of a started block, so only a block's last word may
  // take the last free place.
  assign word_full = (packed_count == 6'd32);
  assign word_fits = packed_last ? (fifo_count != 3'(DEPTH)) : (fifo_count < 3'(DEPTH - 1));
  assign write_word = word_full & word_fits & ~take_abort;
  assign in_ready = in_abort | ~word_full | write_word;
  assign take_bit = in_valid & ~in_abort & in_ready;
  assign take_abort = in_valid & in_abort;

  // An abort with in_first belongs to a block that never reached this unit, and leaves the
  // word being packed alone.
  assign write_filler = take_abort & ~in_first & started;
  assign drop_block = take_abort & (in_first | ~started);

  always_comb begin
    if (write_filler) begin
      push_word = '{data: 32'd0, subch: packed_subch, fic: packed_fic, last: 1'b1, err: 1'b1, crc_fail: 1'b0};
    end else begin
      push_word = '{data: packed_bits, subch: packed_subch, fic: packed_fic, last: packed_last, err: packed_err & packed_last, crc_fail: packed_crc_fail & packed_last};
    end
  end

  assign push = write_word | write_filler;
  assign pop = os_valid & os_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_bits <= '0;
      packed_count <= '0;
      packed_last <= 1'b0;
      packed_err <= 1'b0;
      packed_crc_fail <= 1'b0;
      packed_fic <= 1'b0;
      packed_subch <= '0;
      started <= 1'b0;
    end else begin
      if (write_word) begin
        packed_count <= '0;
        packed_last <= 1'b0;
        started <= ~packed_last;
      end
      if (take_bit) begin
        packed_bits <= {packed_bits[30:0], in_bit};
        packed_count <= write_word ? 6'd1 : packed_count + 6'd1;
        packed_last <= in_last;
        packed_err <= in_err;
        packed_crc_fail <= in_crc_fail;
        packed_fic <= in_fic;
        packed_subch <= in_fic ? 6'd0 : in_subch;
      end
      if (take_abort & ~in_first) begin
        packed_count <= '0;
        packed_last <= 1'b0;
        started <= 1'b0;
      end
    end
  end

  // FIFO WITH ITS HEAD IN PLACE 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo <= '{default: '0};
      fifo_valid <= '0;
      fifo_count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        logic [2:0] place;
        place = pop ? fifo_count - 3'd1 : fifo_count;
        if (push && 3'(i) == place) begin
          fifo[i] <= push_word;
          fifo_valid[i] <= 1'b1;
        end else if (pop) begin
          if (i < DEPTH - 1) begin
            fifo[i] <= fifo[i + 1];
            fifo_valid[i] <= fifo_valid[i + 1];
          end else begin
            fifo_valid[i] <= 1'b0;
          end
        end
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  assign os_valid = fifo_valid[0];
  assign os_data = fifo[0].data;
  assign os_subch = fifo[0].subch;
  assign os_fic = fifo[0].fic;
  assign os_last = fifo[0].last;
  assign os_err = fifo[0].err;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_fib_sent <= 1'b0;
      ev_frame_sent <= 1'b0;
      ev_crc_fail <= 1'b0;
      ev_block_drop <= 1'b0;
    end else begin
      ev_fib_sent <= pop & fifo[0].last & fifo[0].fic;
      ev_frame_sent <= pop & fifo[0].last & ~fifo[0].fic;
      ev_crc_fail <= pop & fifo[0].last & fifo[0].crc_fail;
      ev_block_drop <= drop_block;
    end
  end

endmodule
