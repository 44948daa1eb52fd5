// Bayeux-CSITX top level

module csitx (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic        pix_frame_end,
  input  logic [39:0] pix_data,
  output logic        pix_ready,

  input  logic        clk_ppi,
  input  logic        rst_ppi_n,
  output logic        ppi_request_hs,
  input  logic        ppi_ready_hs,
  output logic [63:0] ppi_data,
  output logic [3:0]  ppi_upper_valid,

  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  localparam int SETTINGS = 50;

  logic                core_rst_n;
  logic                ppi_rst_n;
  logic                reg_rst_n;

  logic                enable;
  logic                enable_seen;
  logic                shadow_burst_per_packet;
  logic [1:0]          shadow_virtual_channel;
  logic [13:0]         shadow_budget;
  logic [13:0]         shadow_lower;
  logic [7:0]          shadow_hold_off;
  logic [2:0]          shadow_minimum_step;
  logic [7:0]          shadow_delimiter;
  logic                commit;
  logic                commit_pending;
  logic [SETTINGS-1:0] shadow;
  logic [SETTINGS-1:0] active;
  logic                active_valid;
  logic                burst_per_packet;
  logic [1:0]          virtual_channel;
  logic [13:0]         budget;
  logic [13:0]         lower;
  logic [7:0]          hold_off;
  logic [2:0]          minimum_step;
  logic [7:0]          delimiter;

  logic                ready_allowed;
  logic                frame_accept;
  logic                frame_accepted;
  logic                frame_ended;
  logic [3:0]          slice_valid;
  logic [3:0]          slice_frame_start;
  logic [3:0]          slice_line_start;
  logic [3:0]          slice_frame_end;
  logic [3:0][9:0]     slice_data;
  logic [3:0]          rate_frame_start;
  logic [3:0][13:0]    rc_sum;
  logic [3:0]          rc_valid;
  logic [3:0][11:0]    rc_tag;
  logic [3:0][2:0]     rc_step;
  logic [3:0]          rc_step_valid;
  logic [3:0][11:0]    rc_apply;

  logic [3:0]          seg_pop;
  logic [3:0][63:0]    seg_data;
  logic [3:0]          seg_data_valid;
  logic [3:0]          seg_report_valid;
  logic [3:0][8:0]     seg_length;
  logic [3:0][11:0]    seg_first;
  logic [3:0][11:0]    seg_line;
  logic [3:0]          seg_frame_end;
  logic [3:0][1:0]     seg_frame;
  logic [3:0][2:0]     seg_step;
  logic [3:0]          seg_report_pop;

  logic                room;
  logic [1:0]          frames_in_flight;
  logic                push;
  logic [65:0]         push_data;
  logic                push_ready;
  logic [3:0]          truncated;
  logic                line_dropped;

  logic                link_run;
  logic                hold;
  logic [3:0]          slice_rst_n;
  logic                write_clear;
  logic                core_frame_cut;
  logic [1:0]          core_frames_cut;
  logic                ppi_run;
  logic                flush;
  logic                flushed;
  logic                read_clear;

  logic                head_valid;
  logic [65:0]         head_data;
  logic                head_pop;
  logic [4:0]          stored;
  logic                frame_end_sent;
  logic                packet_cut;
  logic                ppi_frame_cut;

  logic [5:0]          core_flags;
  logic [5:0]          core_status;
  logic [2:0]          core_dropped;
  logic [1:0]          ppi_flags;
  logic [1:0][2:0]     ppi_counts;
  logic [6:0]          status_events;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_async(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  reset_sync u_ppi_reset (
    .clk(clk_ppi),
    .rst_n_async(rst_ppi_n),
    .scan_mode(scan_mode),
    .rst_n(ppi_rst_n)
  );

  reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_n_async(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_n(reg_rst_n)
  );

  // Register port
  spine_regs u_regs (
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .enable(enable),
    .burst_per_packet(shadow_burst_per_packet),
    .virtual_channel(shadow_virtual_channel),
    .budget(shadow_budget),
    .lower(shadow_lower),
    .hold_off(shadow_hold_off),
    .minimum_step(shadow_minimum_step),
    .delimiter(shadow_delimiter),
    .commit(commit),
    .commit_pending(commit_pending),
    .status_events(status_events),
    .frames_sent(ppi_counts[0]),
    .frames_dropped_core(core_dropped),
    .frames_dropped_ppi(ppi_counts[1])
  );

  // Configuration crossing
  assign shadow = {shadow_delimiter, shadow_virtual_channel, shadow_burst_per_packet,
                   shadow_minimum_step, shadow_hold_off, shadow_lower, shadow_budget};

  spine_config_cdc #(
    .WIDTH(SETTINGS)
  ) u_config_cdc (
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .commit(commit),
    .shadow(shadow),
    .commit_pending(commit_pending),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .frame_accept(frame_accept),
    .active(active),
    .active_valid(active_valid)
  );

  assign {delimiter, virtual_channel, burst_per_packet, minimum_step, hold_off, lower, budget} = active;

  sync_bit u_enable_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(enable),
    .q(enable_seen)
  );

  // Pixel input
  assign ready_allowed = link_run && enable_seen && active_valid && room;

  spine_pixel_in u_pixel_in (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .pix_valid(pix_valid),
    .pix_frame_start(pix_frame_start),
    .pix_line_start(pix_line_start),
    .pix_frame_end(pix_frame_end),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .ready_allowed(ready_allowed),
    .hold(hold),
    .frame_accept(frame_accept),
    .frame_accepted(frame_accepted),
    .frame_ended(frame_ended),
    .slice_valid(slice_valid),
    .slice_frame_start(slice_frame_start),
    .slice_line_start(slice_line_start),
    .slice_frame_end(slice_frame_end),
    .slice_data(slice_data),
    .rate_frame_start(rate_frame_start)
  );

  // Rate controllers
  for (genvar slice = 0; slice < 4; slice++) begin : g_rate
    spine_rate u_rate (
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .budget(budget),
      .lower(lower),
      .hold_off(hold_off),
      .minimum_step(minimum_step),
      .frame_start(rate_frame_start[slice]),
      .rc_sum(rc_sum[slice]),
      .rc_valid(rc_valid[slice]),
      .rc_tag(rc_tag[slice]),
      .rc_step(rc_step[slice]),
      .rc_step_valid(rc_step_valid[slice]),
      .rc_apply(rc_apply[slice])
    );
  end

  // Encoder slices
  csitx_slice u_slice0 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[0]),
    .pix_valid(slice_valid[0]),
    .pix_frame_start(slice_frame_start[0]),
    .pix_line_start(slice_line_start[0]),
    .pix_frame_end(slice_frame_end[0]),
    .pix_data(slice_data[0]),
    .rc_sum(rc_sum[0]),
    .rc_valid(rc_valid[0]),
    .rc_tag(rc_tag[0]),
    .rc_step(rc_step[0]),
    .rc_step_valid(rc_step_valid[0]),
    .rc_apply(rc_apply[0]),
    .seg_pop(seg_pop[0]),
    .seg_data(seg_data[0]),
    .seg_data_valid(seg_data_valid[0]),
    .seg_report_valid(seg_report_valid[0]),
    .seg_length(seg_length[0]),
    .seg_first(seg_first[0]),
    .seg_line(seg_line[0]),
    .seg_frame_end(seg_frame_end[0]),
    .seg_frame(seg_frame[0]),
    .seg_step(seg_step[0]),
    .seg_report_pop(seg_report_pop[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  csitx_slice u_slice1 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[1]),
    .pix_valid(slice_valid[1]),
    .pix_frame_start(slice_frame_start[1]),
    .pix_line_start(slice_line_start[1]),
    .pix_frame_end(slice_frame_end[1]),
    .pix_data(slice_data[1]),
    .rc_sum(rc_sum[1]),
    .rc_valid(rc_valid[1]),
    .rc_tag(rc_tag[1]),
    .rc_step(rc_step[1]),
    .rc_step_valid(rc_step_valid[1]),
    .rc_apply(rc_apply[1]),
    .seg_pop(seg_pop[1]),
    .seg_data(seg_data[1]),
    .seg_data_valid(seg_data_valid[1]),
    .seg_report_valid(seg_report_valid[1]),
    .seg_length(seg_length[1]),
    .seg_first(seg_first[1]),
    .seg_line(seg_line[1]),
    .seg_frame_end(seg_frame_end[1]),
    .seg_frame(seg_frame[1]),
    .seg_step(seg_step[1]),
    .seg_report_pop(seg_report_pop[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  csitx_slice u_slice2 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[2]),
    .pix_valid(slice_valid[2]),
    .pix_frame_start(slice_frame_start[2]),
    .pix_line_start(slice_line_start[2]),
    .pix_frame_end(slice_frame_end[2]),
    .pix_data(slice_data[2]),
    .rc_sum(rc_sum[2]),
    .rc_valid(rc_valid[2]),
    .rc_tag(rc_tag[2]),
    .rc_step(rc_step[2]),
    .rc_step_valid(rc_step_valid[2]),
    .rc_apply(rc_apply[2]),
    .seg_pop(seg_pop[2]),
    .seg_data(seg_data[2]),
    .seg_data_valid(seg_data_valid[2]),
    .seg_report_valid(seg_report_valid[2]),
    .seg_length(seg_length[2]),
    .seg_first(seg_first[2]),
    .seg_line(seg_line[2]),
    .seg_frame_end(seg_frame_end[2]),
    .seg_frame(seg_frame[2]),
    .seg_step(seg_step[2]),
    .seg_report_pop(seg_report_pop[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  csitx_slice u_slice3 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[3]),
    .pix_valid(slice_valid[3]),
    .pix_frame_start(slice_frame_start[3]),
    .pix_line_start(slice_line_start[3]),
    .pix_frame_end(slice_frame_end[3]),
    .pix_data(slice_data[3]),
    .rc_sum(rc_sum[3]),
    .rc_valid(rc_valid[3]),
    .rc_tag(rc_tag[3]),
    .rc_step(rc_step[3]),
    .rc_step_valid(rc_step_valid[3]),
    .rc_apply(rc_apply[3]),
    .seg_pop(seg_pop[3]),
    .seg_data(seg_data[3]),
    .seg_data_valid(seg_data_valid[3]),
    .seg_report_valid(seg_report_valid[3]),
    .seg_length(seg_length[3]),
    .seg_first(seg_first[3]),
    .seg_line(seg_line[3]),
    .seg_frame_end(seg_frame_end[3]),
    .seg_frame(seg_frame[3]),
    .seg_step(seg_step[3]),
    .seg_report_pop(seg_report_pop[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // Spine chains are stitched after placement
  assign scan_out[10:8] = '0;

  // Segment merge
  spine_merge u_merge (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .hold(hold),
    .frame_accepted(frame_accepted),
    .frame_ended(frame_ended),
    .budget(budget),
    .lower(lower),
    .hold_off(hold_off),
    .minimum_step(minimum_step),
    .burst_per_packet(burst_per_packet),
    .virtual_channel(virtual_channel),
    .delimiter(delimiter),
    .room(room),
    .frames_in_flight(frames_in_flight),
    .seg_pop(seg_pop),
    .seg_data(seg_data),
    .seg_data_valid(seg_data_valid),
    .seg_report_valid(seg_report_valid),
    .seg_length(seg_length),
    .seg_first(seg_first),
    .seg_line(seg_line),
    .seg_frame_end(seg_frame_end),
    .seg_frame(seg_frame),
    .seg_step(seg_step),
    .seg_report_pop(seg_report_pop),
    .push(push),
    .push_data(push_data),
    .push_ready(push_ready),
    .truncated(truncated),
    .line_dropped(line_dropped)
  );

  // Link restart
  spine_restart u_restart (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .frames_in_flight(frames_in_flight),
    .link_run(link_run),
    .hold(hold),
    .slice_rst_n(slice_rst_n),
    .write_clear(write_clear),
    .frame_cut(core_frame_cut),
    .frames_cut(core_frames_cut),
    .clk_ppi(clk_ppi),
    .ppi_rst_n(ppi_rst_n),
    .flushed(flushed),
    .ppi_run(ppi_run),
    .flush(flush),
    .read_clear(read_clear)
  );

  // Packet FIFO
  spine_packet_fifo u_packet_fifo (
    .clk_core(clk_core),
    .scan_mode(scan_mode),
    .push(push),
    .push_data(push_data),
    .push_ready(push_ready),
    .write_clear(write_clear),
    .clk_ppi(clk_ppi),
    .ppi_rst_n(ppi_rst_n),
    .read_enable(ppi_run),
    .read_clear(read_clear),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .stored(stored)
  );

  // Packetizer
  spine_packetizer u_packetizer (
    .clk_ppi(clk_ppi),
    .ppi_rst_n(ppi_rst_n),
    .run(ppi_run),
    .flush(flush),
    .flushed(flushed),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .stored(stored),
    .ppi_request_hs(ppi_request_hs),
    .ppi_ready_hs(ppi_ready_hs),
    .ppi_data(ppi_data),
    .ppi_upper_valid(ppi_upper_valid),
    .frame_end_sent(frame_end_sent),
    .packet_cut(packet_cut),
    .frame_cut(ppi_frame_cut)
  );

  // Status crossings
  assign core_flags = {core_frame_cut, line_dropped, truncated};

  spine_event_cdc #(
    .FLAGS(6),
    .COUNTS(1),
    .COUNT_WIDTH(3)
  ) u_core_events (
    .clk_source(clk_core),
    .source_rst_n(core_rst_n),
    .flags_in(core_flags),
    .counts_in({1'b0, core_frames_cut}),
    .clk_target(clk_reg),
    .target_rst_n(reg_rst_n),
    .flags_out(core_status),
    .counts_out(core_dropped)
  );

  spine_event_cdc #(
    .FLAGS(2),
    .COUNTS(2),
    .COUNT_WIDTH(3)
  ) u_ppi_events (
    .clk_source(clk_ppi),
    .source_rst_n(ppi_rst_n),
    .flags_in({packet_cut, ppi_frame_cut}),
    .counts_in({{2'b00, ppi_frame_cut}, {2'b00, frame_end_sent}}),
    .clk_target(clk_reg),
    .target_rst_n(reg_rst_n),
    .flags_out(ppi_flags),
    .counts_out(ppi_counts)
  );

  assign status_events = {ppi_flags[1], core_status[5] || ppi_flags[0], core_status[4:0]};

endmodule
