// Slice Golomb-Rice coder

module slice_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s3_valid,
  input  logic        s3_coded,
  input  logic        s3_frame_start,
  input  logic        s3_last,
  input  logic [10:0] s3_residual,
  input  logic [10:0] s3_k_reached,
  output logic        s4_valid,
  output logic        s4_frame_start,
  output logic        s4_last,
  output logic [11:0] s4_code,
  output logic [5:0]  s4_length
);

  logic        coded;
  logic [10:0] residual;
  logic [10:0] reached;
  logic        negative;
  logic [10:0] mapped;
  logic [11:0] k_select;
  logic [11:0] escape_at;
  logic [5:0]  length_at [12];
  logic        escape;
  logic [5:0]  length;
  logic [11:0] code_plain;

  // Stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    coded <= s3_coded;
    s4_frame_start <= s3_frame_start;
    s4_last <= s3_last;
    residual <= s3_residual;
    reached <= s3_k_reached;
  end

  // Map the residual
  // M = 2q for q >= 0 and -2q - 1 below, which is 2q with every bit inverted.
  assign negative = residual[10];
  assign mapped = {residual[9:0] ^ {10{negative}}, negative};

  // Decode k
  assign k_select[0] = reached[0];
  for (genvar k = 1; k < 11; k++) begin : g_k_select
    assign k_select[k] = reached[k] & ~reached[k - 1];
  end
  assign k_select[11] = ~reached[10];

  // Form the length for every k
  for (genvar k = 0; k < 12; k++) begin : g_length
    logic [10:0] quotient;

    if (k < 11) begin : g_shift
      assign quotient = mapped >> k;
    end else begin : g_none
      assign quotient = 11'd0;
    end
    assign escape_at[k] = (quotient >= 11'd20);
    assign length_at[k] = escape_at[k] ? 6'd32 : {1'b0, quotient[4:0]} + 6'(k + 1);
  end

  // Select by k
  always_comb begin
    escape = 1'b0;
    length = 6'd0;
    for (int k = 0; k < 12; k++) begin
      escape = escape | (k_select[k] & escape_at[k]);
      length = length | ({6{k_select[k]}} & length_at[k]);
    end
  end

  // Form the code word
  // A plain code is u zeros, a one and the k low bits of M; an escape is 20
  // zeros, a one and M in 11 bits. Only the bits from the marking one down are
  // kept here, and the leading zeros follow from the length.
  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_code
    assign code_plain[bit_index] = k_select[bit_index] | (mapped[bit_index] & ~reached[bit_index]);
  end
  assign code_plain[11] = k_select[11];

  assign s4_code = !coded ? 12'd0 : (escape ? {1'b1, mapped} : code_plain);
  assign s4_length = coded ? length : 6'd0;

endmodule
