// Slice bit packer

module slice_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s4_valid,
  input  logic        s4_last,
  input  logic [11:0] s4_code,
  input  logic [5:0]  s4_length,
  output logic        s7_write,
  output logic [63:0] s7_word,
  output logic        s7_segment_end,
  output logic [8:0]  s7_segment_length
);

  logic        s5_valid;
  logic        s5_last;
  logic [11:0] s5_code;
  logic [5:0]  s5_length;
  logic [6:0]  fill;
  logic [6:0]  s5_end;
  logic        s6_valid;
  logic        s6_last;
  logic [11:0] s6_code;
  logic [6:0]  s6_end;
  logic [95:0] buffer;
  logic        flush_pending;
  logic [8:0]  segment_words;
  logic [63:0] partial;
  logic [107:0] placed_wide;
  logic [95:0] placed;
  logic [95:0] combined;
  logic        word_out;
  logic        segment_end;

  // S5 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_last <= s4_last;
    s5_code <= s4_code;
    s5_length <= s4_length;
  end

  // Advance the fill
  // A fill of 64 stands for a last line word still to be flushed, so the first
  // code of the next line starts a new word. It lasts one cycle only.
  assign s5_end = fill + {1'b0, s5_length};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 7'd0;
    end else if (s5_valid) begin
      if (s5_last) begin
        fill <= (s5_end > 7'd64) ? 7'd64 : 7'd0;
      end else begin
        fill <= {1'b0, s5_end[5:0]};
      end
    end else if (fill == 7'd64) begin
      fill <= 7'd0;
    end
  end

  // S6 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_last <= s5_last;
    s6_code <= s5_code;
    s6_end <= s5_end;
  end

  // Place the code behind the partial word
  // The code ends at bit 96 - end of the 96-bit window, whose upper 64 bits
  // hold the partial word. A full word leaves its remainder in the low 32 bits.
  assign partial = s7_write ? {buffer[31:0], 32'd0} : buffer[95:32];
  assign placed_wide = {s6_code, 96'd0} >> s6_end;
  assign placed = s6_valid ? placed_wide[95:0] : 96'd0;
  assign combined = {partial, 32'd0} | placed;

  // Decide on a word and the segment end
  assign word_out = (s6_valid & ((s6_end >= 7'd64) | (s6_last & (s6_end != 7'd0)))) | (flush_pending & ~s6_valid);
  assign segment_end = (s6_valid & s6_last & (s6_end <= 7'd64)) | flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer <= 96'd0;
      s7_write <= 1'b0;
      flush_pending <= 1'b0;
      segment_words <= 9'd0;
      s7_segment_end <= 1'b0;
    end else begin
      buffer <= combined;
      s7_write <= word_out;
      flush_pending <= s6_valid & s6_last & (s6_end > 7'd64);
      s7_segment_end <= segment_end;
      if (segment_end) begin
        segment_words <= 9'd0;
      end else begin
        segment_words <= segment_words + {8'd0, word_out};
      end
    end
  end

  always_ff @(posedge clk) begin
    s7_segment_length <= segment_words + {8'd0, word_out};
  end

  assign s7_word = buffer[95:32];

  a_placed_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !s6_valid || (placed_wide[107:96] == 12'd0));

endmodule
