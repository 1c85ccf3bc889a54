module datapath_tb;

  localparam int Depth = 1 << 13;
  localparam int MixerStart = 6 + 5;
  localparam int Latency = 6 + 5 + 6;
  localparam int CodeLatency = 6;
  localparam int FieldBits = 1180;
  localparam int FieldWords = 19;
  localparam int FieldSets = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic             sample_valid = 1'b0;
  logic [15:0]      sample_i = '0;
  logic [15:0]      sample_q = '0;
  logic             first_valid;
  logic [1:0][15:0] first_i;
  logic [1:0][15:0] first_q;
  logic             second_valid;
  logic [3:0][15:0] second_i;
  logic [3:0][15:0] second_q;
  logic [31:0]      frequency = '0;
  logic             table_write = 1'b0;
  logic [7:0]       table_address = '0;
  logic [31:0]      table_write_data = '0;
  logic             table_done;
  logic [31:0]      table_read_data;
  logic             mixed_valid;
  logic [3:0][15:0] mixed_i;
  logic [3:0][15:0] mixed_q;

  halfband_first u_first (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (sample_valid),
    .in_i     (sample_i),
    .in_q     (sample_q),
    .out_valid(first_valid),
    .out_i    (first_i),
    .out_q    (first_q)
  );

  halfband_second u_second (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (first_valid),
    .in_i     (first_i),
    .in_q     (first_q),
    .out_valid(second_valid),
    .out_i    (second_i),
    .out_q    (second_q)
  );

  nco_mixer u_mixer (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (second_valid),
    .in_i            (second_i),
    .in_q            (second_q),
    .frequency       (frequency),
    .table_write     (table_write),
    .table_read      (1'b0),
    .table_copy      (3'd0),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_done      (table_done),
    .table_read_data (table_read_data),
    .out_valid       (mixed_valid),
    .out_i           (mixed_i),
    .out_q           (mixed_q)
  );

  // the modulator alone, on its own vectors
  logic                 loop_valid = 1'b0;
  logic [3:0][15:0]     loop_i = '0;
  logic [3:0][15:0]     loop_q = '0;
  logic [FieldBits-1:0] loop_fields = '0;
  logic                 loop_apply = 1'b0;
  logic [15:0]          code_i;
  logic [15:0]          code_q;

  modulator u_modulator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (loop_valid),
    .in_i        (loop_i),
    .in_q        (loop_q),
    .fields_next (loop_fields),
    .fields_apply(loop_apply),
    .dac_i       (code_i),
    .dac_q       (code_q)
  );

  logic [31:0] count [1];
  logic [31:0] table_vector [256];
  logic [0:0]  valid_vector [Depth];
  logic [31:0] frequency_vector [Depth];
  logic [15:0] i_vector [Depth];
  logic [15:0] q_vector [Depth];
  logic [63:0] expected_i [Depth];
  logic [63:0] expected_q [Depth];

  string path;
  int    errors = 0;
  int    compared = 0;

  logic [0:0]  apply_vector [Depth];
  logic [7:0]  select_vector [Depth];
  logic [63:0] set_words [FieldSets * FieldWords];
  logic [63:0] loop_i_vector [Depth];
  logic [63:0] loop_q_vector [Depth];
  logic [31:0] code_vector [Depth];

  function automatic logic [FieldBits-1:0] field_set(input int index);
    logic [64 * FieldWords - 1:0] words;
    for (int word = 0; word < FieldWords; word++) begin
      words[64 * word +: 64] = set_words[FieldWords * index + word];
    end
    return words[FieldBits-1:0];
  endfunction

  // codes of the group at the input in cycle t leave the output register at the end of t + 5
  task automatic run_modulator();
    int idle;
    int active;
    $readmemh({path, "/count.hex"}, count);
    $readmemh({path, "/in_valid.hex"}, valid_vector);
    $readmemh({path, "/in_i.hex"}, loop_i_vector);
    $readmemh({path, "/in_q.hex"}, loop_q_vector);
    $readmemh({path, "/apply.hex"}, apply_vector);
    $readmemh({path, "/select.hex"}, select_vector);
    $readmemh({path, "/sets.hex"}, set_words);
    $readmemh({path, "/codes.hex"}, code_vector);
    idle = 0;
    active = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int cycle = 0; cycle < int'(count[0]) + CodeLatency; cycle++) begin
      @(negedge clk);
      if (cycle >= CodeLatency) begin
        int k;
        k = cycle - CodeLatency;
        compared++;
        if (code_vector[k] == 32'd0) idle++;
        else active++;
        if ({code_q, code_i} !== code_vector[k]) begin
          errors++;
          if (errors < 10) begin
            $display("mismatch at %0d (valid %b, set %0d): dac_q %h dac_i %h, expected %h %h", k, valid_vector[k],
                     select_vector[k], code_q, code_i, code_vector[k][31:16], code_vector[k][15:0]);
          end
        end
      end
      if (cycle < int'(count[0])) begin
        loop_valid = valid_vector[cycle][0];
        loop_i = loop_i_vector[cycle];
        loop_q = loop_q_vector[cycle];
        loop_apply = apply_vector[cycle][0];
        loop_fields = field_set(int'(select_vector[cycle]));
      end else begin
        loop_valid = 1'b0;
        loop_i = '0;
        loop_q = '0;
        loop_apply = 1'b0;
      end
    end

    if (errors == 0 && active > 0 && idle > 0) begin
      $display("PASS modulator: %0d groups bit-exact (%0d idle)", compared, idle);
    end else begin
      $display("FAIL modulator: %0d errors, %0d groups compared, %0d idle", errors, compared, idle);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL datapath: no +vectors");
      $finish;
    end
    if ($test$plusargs("modulator")) begin
      run_modulator();
    end
    $readmemh({path, "/count.hex"}, count);
    $readmemh({path, "/table.hex"}, table_vector);
    $readmemh({path, "/in_valid.hex"}, valid_vector);
    $readmemh({path, "/frequency.hex"}, frequency_vector);
    $readmemh({path, "/in_i.hex"}, i_vector);
    $readmemh({path, "/in_q.hex"}, q_vector);
    $readmemh({path, "/out_i.hex"}, expected_i);
    $readmemh({path, "/out_q.hex"}, expected_q);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < 256; index++) begin
      @(negedge clk);
      table_write = 1'b1;
      table_address = 8'(index);
      table_write_data = table_vector[index];
      do @(negedge clk); while (!table_done);
      @(negedge clk);
      table_write = 1'b0;
    end

    // the frequency word reaches the mixer with its group, eleven cycles after the sample
    for (int cycle = 0; cycle < int'(count[0]) + Latency; cycle++) begin
      @(negedge clk);
      if (cycle >= Latency) begin
        int k;
        k = cycle - Latency;
        if (mixed_valid !== valid_vector[k][0]) begin
          errors++;
          if (errors < 10) $display("mismatch valid at %0d: %b, expected %b", k, mixed_valid, valid_vector[k]);
        end else if (mixed_valid) begin
          compared++;
          if (mixed_i !== expected_i[k] || mixed_q !== expected_q[k]) begin
            errors++;
            if (errors < 10) begin
              $display("mismatch at %0d: i %h q %h, expected i %h q %h", k, mixed_i, mixed_q,
                       expected_i[k], expected_q[k]);
            end
          end
        end
      end
      if (cycle < int'(count[0])) begin
        sample_valid = valid_vector[cycle][0];
        sample_i = i_vector[cycle];
        sample_q = q_vector[cycle];
      end else begin
        sample_valid = 1'b0;
        sample_i = '0;
        sample_q = '0;
      end
      if (cycle >= MixerStart && cycle - MixerStart < int'(count[0])) begin
        frequency = frequency_vector[cycle - MixerStart];
      end
    end

    if (errors == 0 && compared > 0) begin
      $display("PASS datapath: %0d groups bit-exact from released samples to mixer output", compared);
    end else begin
      $display("FAIL datapath: %0d errors, %0d groups compared", errors, compared);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL datapath: watchdog");
    $finish;
  end

endmodule
