// List input and buffer

module mgu_list_input (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         restart,

  input  logic         beat_valid,
  input  logic [3:0]   beat_count,
  input  logic         beat_last,
  input  logic [255:0] beat_data,

  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic [32:0]  out_floor,
  input  logic         out_ready,

  output logic         credit
);

  // Assertions start at the first reset. A simulation that begins from
  // random register values, as the gate-level runs do, sees this module's
  // reset high for a few cycles before the reset reaches it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [32:0] ENDED = {33{1'b1}};

  logic [2:0]   beat_words;
  logic [191:0] held_words;
  logic [1:0]   held_left;
  logic [1:0]   held_index;
  logic         held_last;
  logic         ended;
  logic         odd;

  logic         write_enable;
  logic [63:0]  write_data;
  logic         write_final;
  logic [6:0]   write_ptr;
  logic [6:0]   written_ptr;
  logic [6:0]   read_ptr;
  logic [6:0]   read_ptr_next;
  logic         read_enable;
  logic [63:0]  read_data;
  logic         high_half;

  logic         word_ready;
  logic         last_word;
  logic         high_present;
  logic         transfer;
  logic         load;
  logic         advance;
  logic         drained;

  // count words in the beat
  assign beat_words = 3'((beat_count + 4'd1) >> 1);

  // write word 0 at once, then the held words
  always_comb begin
    if (beat_valid) begin
      write_enable = beat_words != 3'd0;
      write_data = beat_data[63:0];
      write_final = beat_last && (beat_words <= 3'd1);
    end else begin
      write_enable = held_left != 2'd0;
      write_data = held_words[held_index*64 +: 64];
      write_final = held_last && (held_left == 2'd1);
    end
  end

  // hold words 1 to 3
  always_ff @(posedge clk_core) begin
    if (beat_valid) begin
      held_words <= beat_data[255:64];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held_left <= '0;
      held_index <= '0;
      held_last <= 1'b0;
    end else if (beat_valid) begin
      held_left <= (beat_words == 3'd0) ? 2'd0 : 2'(beat_words - 3'd1);
      held_index <= '0;
      held_last <= beat_last;
    end else if (held_left != 2'd0) begin
      held_left <= held_left - 2'd1;
      held_index <= held_index + 2'd1;
    end
  end

  // mark the list end and a half-full last word
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      ended <= 1'b0;
    end else if (beat_valid && beat_last && (beat_words == 3'd0)) begin
      ended <= 1'b1;
    end else if (write_enable && write_final) begin
      ended <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      odd <= 1'b0;
    end else if (beat_valid && beat_last) begin
      odd <= beat_count[0];
    end
  end

  // advance the write pointer, with a copy one edge later
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      written_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 7'(write_enable);
      written_ptr <= write_ptr;
    end
  end

  // store the list
  mgu_ram_1r1w_64x64 u_buffer (
    .clk_core     (clk_core),
    .write_enable (write_enable),
    .write_addr   (write_ptr[5:0]),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_ptr_next[5:0]),
    .read_data    (read_data)
  );

  // The buffer is read from the next read pointer in every cycle that has a
  // word there, so read_data always shows the word at read_ptr. A word is
  // used only one edge after its write, because a read at the write edge is
  // undefined.
  assign word_ready = read_ptr != written_ptr;
  assign last_word = (read_ptr + 7'd1) == write_ptr;
  assign high_present = !(ended && odd && last_word);

  assign transfer = out_valid && out_ready;
  assign load = word_ready && (!out_valid || out_ready);
  assign advance = load && (high_half || !high_present);
  assign read_ptr_next = read_ptr + 7'(advance);
  assign read_enable = (read_ptr_next != write_ptr) || write_enable;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_ptr <= '0;
      high_half <= 1'b0;
    end else if (load) begin
      read_ptr <= read_ptr_next;
      high_half <= !advance;
    end
  end

  // register the next position
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      out_data <= high_half ? read_data[63:32] : read_data[31:0];
    end
  end

  // Floor is one above the last position taken, or all ones once the list
  // has ended and every position has left.
  assign drained = ended && (read_ptr == write_ptr) && !out_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart) begin
      out_floor <= '0;
    end else if (drained) begin
      out_floor <= ENDED;
    end else if (transfer) begin
      out_floor <= {1'b0, out_data} + 33'd1;
    end
  end

  // return a word credit
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit <= 1'b0;
    end else begin
      credit <= advance;
    end
  end

  // check beat spacing
`ifndef SYNTHESIS
  beat_spacing : assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) !beat_valid || (held_left == 2'd0));
`endif

  // check for buffer overrun
`ifndef SYNTHESIS
  overrun : assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) !write_enable || ((write_ptr - read_ptr) != 7'd64));
`endif

endmodule
