module halfband_first #(
  parameter int Taps = 23
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  output logic             out_valid,
  output logic [1:0][15:0] out_i,
  output logic [1:0][15:0] out_q
);

  localparam int Pairs = (Taps + 1) / 4;
  localparam int Window = 2 * Pairs;
  localparam int Latency = 6;

  // the delayed phase leaves the delay line four cycles after the filtered phase's window
  localparam int Through = Pairs - 1 + Latency - 2;

  // valid pipeline
  logic [Latency-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[Latency-2:0], in_valid};
    end
  end

  assign out_valid = valid[Latency-1];

  // delay lines, newest sample first
  logic [Window-1:0][15:0] delay_i;
  logic [Window-1:0][15:0] delay_q;

  always_ff @(posedge clk) begin
    delay_i <= {delay_i[Window-2:0], in_i};
    delay_q <= {delay_q[Window-2:0], in_q};
  end

  // filtered phase
  logic [15:0] filtered_i;
  logic [15:0] filtered_q;
  logic [15:0] held_i;
  logic [15:0] held_q;

  halfband_branch #(.Taps(Taps)) u_branch_i (
    .clk     (clk),
    .window  (delay_i),
    .filtered(filtered_i)
  );

  halfband_branch #(.Taps(Taps)) u_branch_q (
    .clk     (clk),
    .window  (delay_q),
    .filtered(filtered_q)
  );

  always_ff @(posedge clk) begin
    held_i <= filtered_i;
    held_q <= filtered_q;
  end

  // output pair, earlier sample in [0]
  always_ff @(posedge clk) begin
    out_i[0] <= held_i;
    out_q[0] <= held_q;
    out_i[1] <= delay_i[Through];
    out_q[1] <= delay_q[Through];
  end

endmodule
