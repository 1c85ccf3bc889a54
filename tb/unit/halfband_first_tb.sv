module halfband_first_tb;

  parameter int Taps = 23;

  localparam int Depth = 1 << 13;
  localparam int Latency = 6;
  localparam int Settle = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic             in_valid = 1'b0;
  logic [15:0]      in_i = '0;
  logic [15:0]      in_q = '0;
  logic             out_valid;
  logic [1:0][15:0] out_i;
  logic [1:0][15:0] out_q;

  halfband_first #(.Taps(Taps)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_valid(out_valid),
    .out_i    (out_i),
    .out_q    (out_q)
  );

  logic [31:0] count [1];
  logic [0:0]  valid_vector [Depth];
  logic [15:0] i_vector [Depth];
  logic [15:0] q_vector [Depth];
  logic [31:0] expected_i [Depth];
  logic [31:0] expected_q [Depth];

  string path;
  int    errors = 0;
  int    compared = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL halfband_first: no +vectors");
      $finish;
    end
    $readmemh({path, "/count.hex"}, count);
    $readmemh({path, "/in_valid.hex"}, valid_vector);
    $readmemh({path, "/in_i.hex"}, i_vector);
    $readmemh({path, "/in_q.hex"}, q_vector);
    $readmemh({path, "/out_i.hex"}, expected_i);
    $readmemh({path, "/out_q.hex"}, expected_q);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < int'(count[0]) + Latency; cycle++) begin
      @(negedge clk);
      if (cycle >= Latency) begin
        int k;
        k = cycle - Latency;
        if (out_valid !== valid_vector[k][0]) begin
          errors++;
          if (errors < 10) $display("mismatch valid at %0d: %b, expected %b", k, out_valid, valid_vector[k]);
        end
        if (k >= Settle) begin
          compared++;
          if (out_i !== expected_i[k] || out_q !== expected_q[k]) begin
            errors++;
            if (errors < 10) begin
              $display("mismatch at %0d: i %h q %h, expected i %h q %h", k, out_i, out_q,
                       expected_i[k], expected_q[k]);
            end
          end
        end
      end
      if (cycle < int'(count[0])) begin
        in_valid = valid_vector[cycle][0];
        in_i = i_vector[cycle];
        in_q = q_vector[cycle];
      end else begin
        in_valid = 1'b0;
        in_i = '0;
        in_q = '0;
      end
    end

    if (errors == 0 && compared > 0) begin
      $display("PASS halfband_first Taps=%0d: %0d groups bit-exact", Taps, compared);
    end else begin
      $display("FAIL halfband_first Taps=%0d: %0d errors in %0d groups", Taps, errors, compared);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL halfband_first: watchdog");
    $finish;
  end

endmodule
