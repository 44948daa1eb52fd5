// Link restart handshake

module spine_restart (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic [1:0] frames_in_flight,
  output logic       link_run,
  output logic       hold,
  output logic [3:0] slice_rst_n,
  output logic       write_clear,
  output logic       frame_cut,
  output logic [1:0] frames_cut,

  input  logic       clk_ppi,
  input  logic       ppi_rst_n,
  input  logic       flushed,
  output logic       ppi_run,
  output logic       flush,
  output logic       read_clear
);

  typedef enum logic [2:0] {
    CORE_RUN,
    CORE_ENTER,
    CORE_CUT,
    CORE_REQUEST,
    CORE_RELEASE
  } core_state_t;

  typedef enum logic [2:0] {
    PPI_RUN,
    PPI_PENDING,
    PPI_FLUSH,
    PPI_CLEAR,
    PPI_DONE,
    PPI_SETTLE
  } ppi_state_t;

  core_state_t core_state;
  logic [2:0]  enter_count;
  logic        core_request;
  logic        ppi_request_seen;
  logic        done_seen;

  ppi_state_t  ppi_state;
  logic        settle_count;
  logic        ppi_request;
  logic        done;
  logic        core_request_seen;

  // Cross the handshake
  // The request and done are levels held until answered, so a reset of
  // either side, however short, always runs the whole handshake.
  sync_bit u_ppi_request_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(ppi_request),
    .q(ppi_request_seen)
  );

  sync_bit u_done_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(done),
    .q(done_seen)
  );

  sync_bit u_core_request_sync (
    .clk(clk_ppi),
    .rst_n(1'b1),
    .d(core_request),
    .q(core_request_seen)
  );

  // Step the core side
  // A core reset enters the restart directly; its own record of frames in flight is gone.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CORE_REQUEST;
    end else begin
      case (core_state)
        CORE_RUN: begin
          if (ppi_request_seen) begin
            core_state <= CORE_ENTER;
          end
        end
        CORE_ENTER: begin
          if (enter_count == '1) begin
            core_state <= CORE_CUT;
          end
        end
        CORE_CUT: begin
          core_state <= CORE_REQUEST;
        end
        CORE_REQUEST: begin
          if (done_seen) begin
            core_state <= CORE_RELEASE;
          end
        end
        CORE_RELEASE: begin
          if (!done_seen) begin
            core_state <= CORE_RUN;
          end
        end
        default: begin
          core_state <= CORE_REQUEST;
        end
      endcase
    end
  end

  // Let a frame start accepted as pix_ready fell reach the frame count before the cut
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || core_state != CORE_ENTER) begin
      enter_count <= '0;
    end else begin
      enter_count <= enter_count + 3'd1;
    end
  end

  // Drive the core side outputs
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
      hold <= 1'b1;
      link_run <= 1'b0;
    end else begin
      core_request <= core_state == CORE_CUT || (core_state == CORE_REQUEST && !done_seen);
      hold <= core_state == CORE_CUT || core_state == CORE_REQUEST || (core_state == CORE_RELEASE && done_seen);
      link_run <= core_state == CORE_RUN && !ppi_request_seen;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_reset
    always_ff @(posedge clk_core) begin
      slice_rst_n[slice] <= core_rst_n && !hold;
    end
  end

  // Clear the write pointer once the PPI side has stopped reading
  assign write_clear = core_state == CORE_REQUEST && done_seen;

  // Count the frames that the restart cuts
  assign frame_cut = core_state == CORE_CUT && frames_in_flight != 2'd0;
  assign frames_cut = core_state == CORE_CUT ? frames_in_flight : 2'd0;

  // Step the PPI side
  // A PPI reset raises the side's own request and waits for the core to answer.
  always_ff @(posedge clk_ppi) begin
    if (!ppi_rst_n) begin
      ppi_state <= PPI_PENDING;
    end else begin
      case (ppi_state)
        PPI_RUN, PPI_PENDING: begin
          if (core_request_seen) begin
            ppi_state <= PPI_FLUSH;
          end
        end
        PPI_FLUSH: begin
          if (flushed) begin
            ppi_state <= PPI_CLEAR;
          end
        end
        PPI_CLEAR: begin
          ppi_state <= PPI_DONE;
        end
        PPI_DONE: begin
          if (!core_request_seen) begin
            ppi_state <= PPI_SETTLE;
          end
        end
        PPI_SETTLE: begin
          if (settle_count) begin
            ppi_state <= PPI_RUN;
          end
        end
        default: begin
          ppi_state <= PPI_PENDING;
        end
      endcase
    end
  end

  // Wait out the write pointer's synchronizer before reading again
  always_ff @(posedge clk_ppi) begin
    if (!ppi_rst_n || ppi_state != PPI_SETTLE) begin
      settle_count <= 1'b0;
    end else begin
      settle_count <= 1'b1;
    end
  end

  // Drive the PPI side outputs
  always_ff @(posedge clk_ppi) begin
    if (!ppi_rst_n) begin
      ppi_request <= 1'b1;
      done <= 1'b0;
    end else begin
      ppi_request <= ppi_state == PPI_PENDING && !core_request_seen;
      done <= ppi_state == PPI_CLEAR || (ppi_state == PPI_DONE && core_request_seen);
    end
  end

  assign ppi_run = ppi_state == PPI_RUN;
  assign flush = ppi_state == PPI_FLUSH;
  assign read_clear = ppi_state == PPI_CLEAR;

endmodule
