// CSI-2 packetizer and PPI transmitter

module spine_packetizer (
  input  logic        clk_ppi,
  input  logic        ppi_rst_n,
  input  logic        run,
  input  logic        flush,
  output logic        flushed,

  input  logic        head_valid,
  input  logic [65:0] head_data,
  output logic        head_pop,
  input  logic [4:0]  stored,

  output logic        ppi_request_hs,
  input  logic        ppi_ready_hs,
  output logic [63:0] ppi_data,
  output logic [3:0]  ppi_upper_valid,

  output logic        frame_end_sent,
  output logic        packet_cut,
  output logic        frame_cut
);

  localparam logic [1:0]  TAG_PAYLOAD = 2'd0;
  localparam logic [1:0]  TAG_LINE = 2'd1;
  localparam logic [1:0]  TAG_FRAME_START = 2'd2;
  localparam logic [1:0]  TAG_FRAME_END = 2'd3;
  localparam logic [5:0]  TYPE_FRAME_START = 6'h00;
  localparam logic [5:0]  TYPE_FRAME_END = 6'h01;
  localparam logic [5:0]  TYPE_LINE = 6'h30;
  localparam logic [63:0] SPACER = '1;
  localparam logic [4:0]  READY_WORDS = 5'd12;

  typedef enum logic [1:0] {
    IDLE,
    GAP,
    PAYLOAD,
    TAIL
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        frame_open;
  logic        frame_open_next;
  logic [7:0]  gap;
  logic [7:0]  gap_next;
  logic        burst_per_packet;
  logic [1:0]  virtual_channel;
  logic [7:0]  delimiter;
  logic [15:0] frame_number;
  logic        load_settings;

  logic        pending_valid;
  logic [10:0] pending_words;
  logic [5:0]  pending_ecc;
  logic        capture_line;
  logic        packet_ready;
  logic [15:0] word_count;
  logic [15:0] pending_count;
  logic [5:0]  head_ecc;

  logic [10:0] remaining;
  logic [10:0] remaining_next;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [15:0] crc_final;
  logic [31:0] carry;
  logic [31:0] carry_next;
  logic        cut;
  logic        cut_next;

  logic [1:0]  head_tag;
  logic [63:0] head_word;
  logic        use_head;
  logic        emit;
  logic [63:0] emit_order;
  logic        emit_last;
  logic        emit_short;
  logic        emit_frame_end;
  logic        start_packet;
  logic        flush_frame_end;

  logic        builder_enable;
  logic [1:0]  queue_count;
  logic        queue_read;
  logic        queue_write;
  logic [63:0] queue_data [2];
  logic [1:0]  queue_short;
  logic [1:0]  queue_last;
  logic [1:0]  queue_frame_end;
  logic        output_last;
  logic        output_frame_end;
  logic        taken;
  logic        start_burst;
  logic        advance;

  // Header ECC over the data identifier and the two data bytes, bits 7 and 6 being zero
  function automatic logic [5:0] header_ecc(input logic [23:0] data);
    header_ecc = {^(data & 24'hEFFC00),
                  ^(data & 24'hDF03F0),
                  ^(data & 24'hB8E38E),
                  ^(data & 24'h749A6D),
                  ^(data & 24'hF2555B),
                  ^(data & 24'hF12CB7)};
  endfunction

  // Short packet word: data identifier, value, ECC, then spacer bytes
  function automatic logic [63:0] short_packet(input logic [1:0] channel, input logic [5:0] data_type,
                                               input logic [15:0] value);
    logic [7:0] identifier;
    identifier = {channel, data_type};
    short_packet = {identifier, value[7:0], value[15:8], 2'b00, header_ecc({value, identifier}), 32'hFFFF_FFFF};
  endfunction

  // CRC-16 over bytes taken most significant byte first, each least significant bit first
  function automatic logic [15:0] crc_bytes(input logic [15:0] crc_in, input logic [63:0] data, input int count);
    logic [15:0] value;
    logic        feedback;
    value = crc_in;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (byte_index < count) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          feedback = value[0] ^ data[56 - 8 * byte_index + bit_index];
          value = value >> 1;
          if (feedback) begin
            value = value ^ 16'h8408;
          end
        end
      end
    end
    crc_bytes = value;
  endfunction

  // Stripe bytes over the lanes, byte i to lane i mod 4, high byte for i of 4 and more
  function automatic logic [63:0] stripe(input logic [63:0] order);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      stripe[16 * (byte_index % 4) + 8 * (byte_index / 4) +: 8] = order[56 - 8 * byte_index +: 8];
    end
  endfunction

  assign head_tag = head_data[65:64];
  assign head_word = head_data[63:0];

  // Take the line header ahead of the packet
  assign capture_line = run && !flush && head_valid && head_tag == TAG_LINE && !pending_valid;
  assign word_count = {2'b00, head_word[10:0], 3'b010};

  always_ff @(posedge clk_ppi) begin
    if (!ppi_rst_n || flush) begin
      pending_valid <= 1'b0;
    end else if (capture_line) begin
      pending_valid <= 1'b1;
    end else if (start_packet) begin
      pending_valid <= 1'b0;
    end
  end

  // Keep the word count and the ECC, the rest of the header being fixed for the frame
  assign head_ecc = header_ecc({word_count, virtual_channel, TYPE_LINE});
  assign pending_count = {2'b00, pending_words, 3'b010};

  always_ff @(posedge clk_ppi) begin
    if (capture_line) begin
      pending_words <= head_word[10:0];
      pending_ecc <= head_ecc;
    end
  end

  // Start a packet once enough of it waits in the FIFO to send it without a gap
  assign packet_ready = run && !flush && pending_valid && head_valid && head_tag == TAG_PAYLOAD
                        && (stored >= READY_WORDS || (pending_words[10:5] == '0 && stored >= pending_words[4:0]));

  // Build the next word
  assign builder_enable = queue_count != 2'd2;
  assign crc_final = crc_bytes(crc, 64'd0, 2);

  always_comb begin
    state_next = state;
    frame_open_next = frame_open;
    gap_next = gap;
    remaining_next = remaining;
    crc_next = crc;
    carry_next = carry;
    cut_next = cut;
    use_head = 1'b0;
    emit = 1'b0;
    emit_order = SPACER;
    emit_last = 1'b0;
    emit_short = 1'b0;
    emit_frame_end = 1'b0;
    start_packet = 1'b0;
    load_settings = 1'b0;
    flush_frame_end = 1'b0;
    packet_cut = 1'b0;

    if (builder_enable) begin
      case (state)
        IDLE: begin
          if (flush) begin
            if (frame_open) begin
              emit = 1'b1;
              emit_order = short_packet(virtual_channel, TYPE_FRAME_END, frame_number);
              emit_last = 1'b1;
              emit_short = 1'b1;
              emit_frame_end = 1'b1;
              flush_frame_end = 1'b1;
              frame_open_next = 1'b0;
            end
          end else if (run && head_valid && head_tag == TAG_FRAME_START) begin
            use_head = 1'b1;
            load_settings = 1'b1;
            emit = 1'b1;
            emit_order = short_packet(head_word[26:25], TYPE_FRAME_START, head_word[15:0]);
            emit_last = head_word[24];
            emit_short = head_word[24];
            frame_open_next = 1'b1;
            gap_next = head_word[23:16];
            state_next = head_word[24] ? IDLE : GAP;
          end else if (run && head_valid && head_tag == TAG_FRAME_END) begin
            use_head = 1'b1;
            emit = 1'b1;
            emit_order = short_packet(virtual_channel, TYPE_FRAME_END, head_word[15:0]);
            emit_last = 1'b1;
            emit_short = 1'b1;
            emit_frame_end = 1'b1;
            frame_open_next = 1'b0;
          end else if (packet_ready) begin
            start_packet = 1'b1;
          end
        end
        GAP: begin
          if (gap == '0 && (flush || (run && head_valid && head_tag == TAG_FRAME_END))) begin
            use_head = !flush;
            emit = 1'b1;
            emit_order = short_packet(virtual_channel, TYPE_FRAME_END, flush ? frame_number : head_word[15:0]);
            emit_last = 1'b1;
            emit_short = 1'b1;
            emit_frame_end = 1'b1;
            flush_frame_end = flush;
            frame_open_next = 1'b0;
            state_next = IDLE;
          end else if (gap == '0 && packet_ready) begin
            start_packet = 1'b1;
          end else begin
            emit = 1'b1;
            if (gap != '0) begin
              gap_next = gap - 8'd1;
            end
          end
        end
        PAYLOAD: begin
          if (flush || cut) begin
            emit = 1'b1;
            emit_order = {carry, 32'd0};
            crc_next = crc_bytes(crc, 64'd0, 8);
            carry_next = '0;
            cut_next = 1'b1;
            packet_cut = !cut;
          end else if (head_valid && head_tag == TAG_PAYLOAD) begin
            use_head = 1'b1;
            emit = 1'b1;
            emit_order = {carry, head_word[63:32]};
            crc_next = crc_bytes(crc, head_word, 8);
            carry_next = head_word[31:0];
          end
          if (emit) begin
            remaining_next = remaining - 11'd1;
            if (remaining == 11'd1) begin
              state_next = TAIL;
            end
          end
        end
        TAIL: begin
          emit = 1'b1;
          emit_order = {carry, 16'd0, cut ? ~crc_final[7:0] : crc_final[7:0], cut ? ~crc_final[15:8] : crc_final[15:8]};
          emit_last = burst_per_packet;
          cut_next = 1'b0;
          gap_next = delimiter;
          state_next = burst_per_packet ? IDLE : GAP;
        end
        default: begin
          state_next = IDLE;
        end
      endcase

      // The first word carries the header and the first four payload bytes
      if (start_packet) begin
        use_head = 1'b1;
        emit = 1'b1;
        emit_order = {virtual_channel, TYPE_LINE, pending_count[7:0], pending_count[15:8], 2'b00, pending_ecc,
                      head_word[63:32]};
        crc_next = crc_bytes(16'hFFFF, head_word, 8);
        carry_next = head_word[31:0];
        remaining_next = pending_words - 11'd1;
        state_next = PAYLOAD;
      end
    end
  end

  assign head_pop = use_head || capture_line;
  assign frame_cut = flush_frame_end;

  always_ff @(posedge clk_ppi) begin
    if (!ppi_rst_n) begin
      state <= IDLE;
      frame_open <= 1'b0;
      gap <= '0;
      cut <= 1'b0;
    end else begin
      state <= state_next;
      frame_open <= frame_open_next;
      gap <= gap_next;
      cut <= cut_next;
    end
  end

  always_ff @(posedge clk_ppi) begin
    remaining <= remaining_next;
    crc <= crc_next;
    carry <= carry_next;
  end

  // Keep the frame's settings from its Frame Start
  always_ff @(posedge clk_ppi) begin
    if (!ppi_rst_n) begin
      burst_per_packet <= 1'b0;
      virtual_channel <= '0;
      delimiter <= 8'd16;
      frame_number <= '0;
    end else if (load_settings) begin
      burst_per_packet <= head_word[24];
      virtual_channel <= head_word[26:25];
      delimiter <= head_word[23:16];
      frame_number <= head_word[15:0];
    end
  end

  // Queue two words ahead of the PPI
  always_ff @(posedge clk_ppi) begin
    if (emit) begin
      queue_data[queue_write] <= stripe(emit_order);
      queue_short[queue_write] <= emit_short;
      queue_last[queue_write] <= emit_last;
      queue_frame_end[queue_write] <= emit_frame_end;
    end
  end

  assign taken = ppi_request_hs && ppi_ready_hs;
  assign start_burst = !ppi_request_hs && !ppi_ready_hs && queue_count != '0;
  assign advance = taken && !output_last && queue_count != '0;

  always_ff @(posedge clk_ppi) begin
    if (!ppi_rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(emit) - 2'(start_burst || advance);
      queue_read <= queue_read ^ (start_burst || advance);
      queue_write <= queue_write ^ emit;
    end
  end

  // Drive the PPI
  always_ff @(posedge clk_ppi) begin
    if (!ppi_rst_n) begin
      ppi_request_hs <= 1'b0;
      ppi_upper_valid <= '0;
      output_last <= 1'b0;
      output_frame_end <= 1'b0;
    end else begin
      if (taken && output_last) begin
        ppi_request_hs <= 1'b0;
      end else if (start_burst) begin
        ppi_request_hs <= 1'b1;
      end
      if (start_burst || advance) begin
        ppi_upper_valid <= queue_short[queue_read] ? 4'b0000 : 4'b1111;
        output_last <= queue_last[queue_read];
        output_frame_end <= queue_frame_end[queue_read];
      end
    end
  end

  always_ff @(posedge clk_ppi) begin
    if (start_burst || advance) begin
      ppi_data <= queue_data[queue_read];
    end
  end

  // Report sent Frame Ends and the end of a restart
  assign frame_end_sent = taken && output_frame_end;
  assign flushed = state == IDLE && !frame_open && queue_count == '0 && !ppi_request_hs;

  // Check that a burst never runs dry
  assert property (@(posedge clk_ppi) disable iff (ppi_rst_n !== 1'b1)
    taken && !output_last |-> queue_count != '0);

endmodule
