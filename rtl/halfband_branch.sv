module halfband_branch #(
  parameter int Taps = 23
) (
  input  logic                                clk,
  input  logic [2*((Taps+1)/4)-1:0][15:0]     window,
  output logic [15:0]                         filtered
);

  import halfband_coefficients::*;

  localparam int Pairs = (Taps + 1) / 4;
  localparam int Terms = term_count(Taps);
  localparam int SumBits = sum_bits(Taps);
  localparam int Offset = offset(Taps);
  localparam int GroupSize = 6;
  localparam int Groups = (Terms + GroupSize - 1) / GroupSize;
  localparam int Top = SumBits - GuardBits - 1;

  // pair sums, innermost pair first
  logic signed [16:0] pair_sum [Pairs];

  always_ff @(posedge clk) begin
    for (int k = 0; k < Pairs; k++) begin
      pair_sum[k] <= $signed(window[Pairs-1-k]) + $signed(window[Pairs+k]);
    end
  end

  // signed-digit terms, truncated below the guard bits
  logic signed [SumBits-1:0] term_value [Terms];

  for (genvar k = 0; k < Terms; k++) begin : g_term
    localparam int Code = term(Taps, k);
    localparam int Pair = Code % 64;
    localparam int Shift = (Code / 64) % 64;
    localparam bit Negative = Code >= 4096;

    logic signed [SumBits-1:0] extended;
    logic signed [SumBits-1:0] scaled;

    assign extended = pair_sum[Pair];

    if (Shift > GuardBits) begin : g_right
      assign scaled = extended >>> (Shift - GuardBits);
    end else begin : g_left
      assign scaled = extended <<< (GuardBits - Shift);
    end

    if (Negative) begin : g_negative
      assign term_value[k] = -scaled;
    end else begin : g_positive
      assign term_value[k] = scaled;
    end
  end

  // partial sums
  logic signed [SumBits-1:0] group_next [Groups];
  logic signed [SumBits-1:0] group_sum [Groups];

  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      group_next[g] = '0;
    end
    for (int k = 0; k < Terms; k++) begin
      group_next[k/GroupSize] = group_next[k/GroupSize] + term_value[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < Groups; g++) begin
      group_sum[g] <= group_next[g];
    end
  end

  // total with rounding offset
  logic signed [SumBits-1:0] total_next;
  logic signed [SumBits-1:0] total;

  always_comb begin
    total_next = SumBits'(Offset);
    for (int g = 0; g < Groups; g++) begin
      total_next = total_next + group_sum[g];
    end
  end

  always_ff @(posedge clk) begin
    total <= total_next;
  end

  // round and saturate
  logic [Top:0] rounded;
  logic         in_range;

  assign rounded = total[SumBits-1:GuardBits];
  assign in_range = (rounded[Top:15] == '0) || (rounded[Top:15] == '1);
  assign filtered = in_range ? rounded[15:0] : {rounded[Top], {15{~rounded[Top]}}};

endmodule
