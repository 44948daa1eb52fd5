// Segment merge and line descriptor

module spine_merge (
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              scan_mode,
  input  logic              hold,

  input  logic              frame_accepted,
  input  logic              frame_ended,
  input  logic [13:0]       budget,
  input  logic [13:0]       lower,
  input  logic [7:0]        hold_off,
  input  logic [2:0]        minimum_step,
  input  logic              burst_per_packet,
  input  logic [1:0]        virtual_channel,
  input  logic [7:0]        delimiter,
  output logic              room,
  output logic [1:0]        frames_in_flight,

  output logic [3:0]        seg_pop,
  input  logic [3:0][63:0]  seg_data,
  input  logic [3:0]        seg_data_valid,
  input  logic [3:0]        seg_report_valid,
  input  logic [3:0][8:0]   seg_length,
  input  logic [3:0][11:0]  seg_first,
  input  logic [3:0][11:0]  seg_line,
  input  logic [3:0]        seg_frame_end,
  input  logic [3:0][1:0]   seg_frame,
  input  logic [3:0][2:0]   seg_step,
  output logic [3:0]        seg_report_pop,

  output logic              push,
  output logic [65:0]       push_data,
  input  logic              push_ready,

  output logic [3:0]        truncated,
  output logic              line_dropped
);

  localparam logic [1:0]  TAG_PAYLOAD = 2'd0;
  localparam logic [1:0]  TAG_LINE = 2'd1;
  localparam logic [1:0]  TAG_FRAME_START = 2'd2;
  localparam logic [1:0]  TAG_FRAME_END = 2'd3;
  localparam logic [11:0] NO_TRUNCATION = 12'd2048;
  localparam logic [3:0]  COOLDOWN = 4'd12;
  localparam logic [5:0]  QUIET = 6'd63;

  typedef enum logic [3:0] {
    WAIT,
    LOAD,
    DECIDE,
    CLOSE_OLD,
    OPEN,
    HEADER,
    DESCRIPTOR0,
    DESCRIPTOR1,
    DESCRIPTOR2,
    WORDS,
    CLOSE_END
  } state_t;

  typedef struct packed {
    logic [13:0] budget;
    logic [13:0] lower;
    logic [7:0]  hold_off;
    logic [2:0]  minimum_step;
    logic        burst_per_packet;
    logic [1:0]  virtual_channel;
    logic [7:0]  delimiter;
  } settings_t;

  logic            rst_n;
  state_t          state;
  logic            in_words;

  logic [3:0]      fetch_start;
  logic [3:0]      take;
  logic [3:0]      head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0]      report_valid;
  logic [3:0][8:0] report_length;
  logic [3:0][11:0] report_first;
  logic [3:0][11:0] report_line;
  logic [3:0]      report_frame_end;
  logic [3:0][1:0] report_frame;
  logic [3:0][2:0] report_step;
  logic            report_pop;

  logic [3:0]      cooldown;
  logic            capture;
  logic            load;
  logic [11:0]     line;
  logic [1:0]      frame;
  logic            last_line;
  logic [3:0][8:0] length;
  logic [3:0][11:0] first;
  logic [3:0][2:0] step;
  logic [10:0]     words;

  logic [3:0][8:0] remaining;
  logic [3:0]      active;
  logic [3:0]      last_word;
  logic [3:0]      selected;
  logic [3:0]      first_active;
  logic [3:0][3:0] next_after;
  logic [3:0]      selected_next;
  logic            any_active;

  logic            open;
  logic [1:0]      open_frame;
  logic [1:0]      last_frame;
  logic [11:0]     expected_line;
  logic [15:0]     frame_number;
  logic [15:0]     frame_number_next;

  settings_t       table_entry [4];
  settings_t       line_settings;

  logic [1:0]      accepted_count;
  logic [1:0]      retired_count;
  logic [1:0]      ended_count;
  logic            input_open;
  logic [5:0]      quiet;
  logic            close_quiet;

  logic            fire;
  logic [1:0]      word_tag;
  logic [63:0]     word;
  logic            gap_at_open;
  logic            tail_missing;

  // Clear the merge in a link restart
  // The combined reset is registered once, as it reaches every control flop of the merge and its fetch units.
  always_ff @(posedge clk_core) begin
    rst_n <= core_rst_n && !hold;
  end

  // Fetch each slice's segment
  for (genvar slice = 0; slice < 4; slice++) begin : g_fetch
    spine_fetch u_fetch (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .start(fetch_start[slice]),
      .words(report_length[slice]),
      .take(take[slice]),
      .head_valid(head_valid[slice]),
      .head_data(head_data[slice]),
      .report_valid(report_valid[slice]),
      .report_length(report_length[slice]),
      .report_first(report_first[slice]),
      .report_line(report_line[slice]),
      .report_frame_end(report_frame_end[slice]),
      .report_frame(report_frame[slice]),
      .report_step(report_step[slice]),
      .report_pop(report_pop),
      .seg_pop(seg_pop[slice]),
      .seg_data(seg_data[slice]),
      .seg_data_valid(seg_data_valid[slice]),
      .seg_report_valid(seg_report_valid[slice]),
      .seg_length(seg_length[slice]),
      .seg_first(seg_first[slice]),
      .seg_line(seg_line[slice]),
      .seg_frame_end(seg_frame_end[slice]),
      .seg_frame(seg_frame[slice]),
      .seg_step(seg_step[slice]),
      .seg_report_pop(seg_report_pop[slice])
    );
  end

  // Take the four reports of a line at once
  // After a pop the old report stays visible for a few cycles, so a cooldown
  // covers the round trip, and the reports are loaded in the cycle after the pop.
  assign capture = state == WAIT && &report_valid && cooldown == '0;
  assign fetch_start = {4{load}};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      report_pop <= 1'b0;
      load <= 1'b0;
      cooldown <= '0;
    end else begin
      report_pop <= capture;
      load <= capture;
      if (capture) begin
        cooldown <= COOLDOWN;
      end else if (cooldown != '0) begin
        cooldown <= cooldown - 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      line <= report_line[0];
      frame <= report_frame[0];
      last_line <= report_frame_end[0];
      length <= report_length;
      first <= report_first;
      step <= report_step;
    end
  end

  // Count the packet's payload words
  always_ff @(posedge clk_core) begin
    words <= 11'd3 + 11'(length[0]) + 11'(length[1]) + 11'(length[2]) + 11'(length[3]);
  end

  // Keep the settings of each frame in flight
  always_ff @(posedge clk_core) begin
    if (frame_accepted) begin
      table_entry[accepted_count + 2'd1] <= '{budget, lower, hold_off, minimum_step,
                                              burst_per_packet, virtual_channel, delimiter};
    end
  end

  assign line_settings = table_entry[frame];

  // Track frames from acceptance to their last report
  // A frame whose last lines were dropped sends no frame-end report, so an
  // idle merge also retires every frame whose input ended long enough ago.
  assign ended_count = input_open ? accepted_count - 2'd1 : accepted_count;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      accepted_count <= '0;
      input_open <= 1'b0;
    end else if (frame_accepted) begin
      accepted_count <= accepted_count + 2'd1;
      input_open <= 1'b1;
    end else if (frame_ended) begin
      input_open <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || state != WAIT || |report_valid || frame_accepted || frame_ended) begin
      quiet <= '0;
    end else if (quiet != QUIET) begin
      quiet <= quiet + 6'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retired_count <= '0;
    end else if (state == DECIDE) begin
      retired_count <= frame - 2'd1;
    end else if (state == CLOSE_END && fire) begin
      retired_count <= frame;
    end else if (quiet == QUIET) begin
      retired_count <= ended_count;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frames_in_flight <= '0;
      room <= 1'b0;
    end else begin
      frames_in_flight <= accepted_count - retired_count;
      room <= accepted_count - retired_count < 2'd2;
    end
  end

  // Close a frame whose last lines were dropped
  // Its input has ended and the merge has been idle long enough that no report of it can still come.
  assign close_quiet = open && quiet == QUIET && !(input_open && open_frame == accepted_count);

  // Step through a line
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= WAIT;
    end else begin
      case (state)
        WAIT: begin
          if (capture) begin
            state <= LOAD;
          end else if (close_quiet) begin
            state <= CLOSE_END;
          end
        end
        LOAD: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (open && frame != open_frame) begin
            state <= CLOSE_OLD;
          end else if (!open) begin
            state <= OPEN;
          end else begin
            state <= HEADER;
          end
        end
        CLOSE_OLD: begin
          if (fire) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          if (fire) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (fire) begin
            state <= DESCRIPTOR0;
          end
        end
        DESCRIPTOR0: begin
          if (fire) begin
            state <= DESCRIPTOR1;
          end
        end
        DESCRIPTOR1: begin
          if (fire) begin
            state <= DESCRIPTOR2;
          end
        end
        DESCRIPTOR2: begin
          if (fire) begin
            state <= WORDS;
          end
        end
        WORDS: begin
          if (!any_active) begin
            state <= last_line ? CLOSE_END : WAIT;
          end
        end
        CLOSE_END: begin
          if (fire) begin
            state <= WAIT;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // Mark the word phase in a flop of its own, since the push decision fans out widely
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_words <= 1'b0;
    end else if (state == DESCRIPTOR2 && fire) begin
      in_words <= 1'b1;
    end else if (!any_active) begin
      in_words <= 1'b0;
    end
  end

  // Open and close frames
  assign frame_number_next = frame_number == 16'hFFFF ? 16'd1 : frame_number + 16'd1;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      frame_number <= '0;
    end else if (state == OPEN && fire) begin
      frame_number <= frame_number_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_frame <= '0;
      last_frame <= '0;
      expected_line <= '0;
    end else begin
      if ((state == CLOSE_OLD || state == CLOSE_END) && fire) begin
        open <= 1'b0;
      end else if (state == OPEN && fire) begin
        open <= 1'b1;
        open_frame <= frame;
        last_frame <= frame;
      end
      if (state == DECIDE) begin
        expected_line <= line + 12'd1;
      end
    end
  end

  // Report truncation and dropped lines
  // A line is missing when the line numbers skip, when a frame opens past
  // line 0 or past a whole frame, or when a frame closes without its last line.
  assign gap_at_open = (!open || frame != open_frame) && (line != '0 || frame != last_frame + 2'd1);
  assign tail_missing = open && frame != open_frame;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      truncated <= '0;
      line_dropped <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        truncated[slice] <= state == DECIDE && first[slice] != NO_TRUNCATION;
      end
      line_dropped <= state == DECIDE && (gap_at_open || tail_missing
                      || (open && frame == open_frame && line != expected_line));
    end
  end

  // Merge the segments in turn, skipping finished ones
  for (genvar slice = 0; slice < 4; slice++) begin : g_remaining
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        remaining[slice] <= '0;
        active[slice] <= 1'b0;
        last_word[slice] <= 1'b0;
      end else if (load) begin
        remaining[slice] <= report_length[slice];
        active[slice] <= report_length[slice] != '0;
        last_word[slice] <= report_length[slice] == 9'd1;
      end else if (take[slice]) begin
        remaining[slice] <= remaining[slice] - 9'd1;
        active[slice] <= !last_word[slice];
        last_word[slice] <= remaining[slice] == 9'd2;
      end
    end
  end

  // Find the slice after each one in turn ahead of the push
  // The choice after a push is then a plain select, which keeps the push decision short.
  always_comb begin
    first_active = '0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (active[slice]) begin
        first_active = 4'b0001 << slice;
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      next_after[slice] = !last_word[slice] ? 4'b0001 << slice : 4'b0000;
      for (int offset = 3; offset >= 1; offset--) begin
        if (active[(slice + offset) % 4]) begin
          next_after[slice] = 4'b0001 << ((slice + offset) % 4);
        end
      end
    end
  end

  always_comb begin
    selected_next = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (selected[slice]) begin
        selected_next = next_after[slice];
      end
    end
  end

  assign any_active = |active;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      selected <= '0;
    end else if (!in_words) begin
      selected <= first_active;
    end else if (fire) begin
      selected <= selected_next;
    end
  end

  // Choose the next word
  always_comb begin
    word_tag = TAG_PAYLOAD;
    word = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (selected[slice]) begin
        word = head_data[slice];
      end
    end
    case (state)
      CLOSE_OLD, CLOSE_END: begin
        word_tag = TAG_FRAME_END;
        word = '0;
        word[15:0] = frame_number;
      end
      OPEN: begin
        word_tag = TAG_FRAME_START;
        word = '0;
        word[15:0] = frame_number_next;
        word[23:16] = line_settings.delimiter;
        word[24] = line_settings.burst_per_packet;
        word[26:25] = line_settings.virtual_channel;
      end
      HEADER: begin
        word_tag = TAG_LINE;
        word = '0;
        word[10:0] = words;
      end
      DESCRIPTOR0: begin
        word = {line, line_settings.budget, line_settings.lower, line_settings.hold_off,
                line_settings.minimum_step, last_line, step[0], step[1], step[2], step[3]};
      end
      DESCRIPTOR1: begin
        word = {7'd0, length[0], 7'd0, length[1], 7'd0, length[2], 7'd0, length[3]};
      end
      DESCRIPTOR2: begin
        word = {4'd0, first[0], 4'd0, first[1], 4'd0, first[2], 4'd0, first[3]};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    case (state)
      CLOSE_OLD, OPEN, HEADER, DESCRIPTOR0, DESCRIPTOR1, DESCRIPTOR2, CLOSE_END: begin
        fire = push_ready;
      end
      default: begin
        fire = in_words && push_ready && |(selected & head_valid);
      end
    endcase
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_take
    assign take[slice] = in_words && push_ready && selected[slice] && head_valid[slice];
  end

  // Register the word for the packet FIFO
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= fire;
    end
  end

  always_ff @(posedge clk_core) begin
    push_data <= {word_tag, word};
  end

  // Check that the four reports describe one line
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    capture |-> report_line[1] == report_line[0] && report_line[2] == report_line[0]
                && report_line[3] == report_line[0] && report_frame[1] == report_frame[0]
                && report_frame[2] == report_frame[0] && report_frame[3] == report_frame[0]
                && report_frame_end == {4{report_frame_end[0]}});

endmodule
