// Packet FIFO from core to PPI

module spine_packet_fifo #(
  parameter int WIDTH = 66
) (
  input  logic             clk_core,
  input  logic             scan_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  input  logic             write_clear,

  input  logic             clk_ppi,
  input  logic             ppi_rst_n,
  input  logic             read_enable,
  input  logic             read_clear,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,
  output logic [4:0]       stored
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [4:0] write_pointer;
  logic [4:0] write_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] read_pointer_seen;
  logic [4:0] used_next;

  logic [4:0] read_pointer;
  logic [4:0] read_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_seen;
  logic [4:0] write_pointer_seen;
  logic       load;

  // Advance the write pointer
  assign write_next = write_pointer + 5'(push);

  // Pointers are cleared only by the link restart, never by a reset of one
  // side, so that the other side's synchronizer never sees a pointer jump.
  always_ff @(posedge clk_core) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Write entries through their own clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk_core),
      .enable(push && write_pointer[3:0] == 4'(entry)),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign memory[entry] = value;
  end

  // Bring the read pointer to the core
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_sync
    sync_bit u_sync (
      .clk(clk_core),
      .rst_n(1'b1),
      .d(read_gray[bit_index]),
      .q(read_gray_seen[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      read_pointer_seen[bit_index] = ^(read_gray_seen >> bit_index);
    end
  end

  // Accept a push while two entries will be free
  // The merge registers its word before the write, so one word may be on its way.
  assign used_next = write_next - read_pointer_seen;

  always_ff @(posedge clk_core) begin
    push_ready <= used_next <= 5'(DEPTH - 2);
  end

  // Bring the write pointer to the PPI side
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_sync
    sync_bit u_sync (
      .clk(clk_ppi),
      .rst_n(1'b1),
      .d(write_gray[bit_index]),
      .q(write_gray_seen[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      write_pointer_seen[bit_index] = ^(write_gray_seen >> bit_index);
    end
  end

  // Fill the head register
  assign load = read_enable && write_pointer_seen != read_pointer && (!head_valid || head_pop);
  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge clk_ppi) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge clk_ppi) begin
    if (!ppi_rst_n || read_clear) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_ppi) begin
    if (load) begin
      head_data <= memory[read_pointer[3:0]];
    end
  end

  // Count the words the PPI side can see
  assign stored = write_pointer_seen - read_pointer + 5'(head_valid);

endmodule
