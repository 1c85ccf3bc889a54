module modulator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [3:0][15:0] in_i,
  input  logic [3:0][15:0] in_q,
  input  logic [1179:0]    fields_next,
  input  logic             fields_apply,
  output logic [15:0]      dac_i,
  output logic [15:0]      dac_q
);

  // input register and requantization carries
  logic [3:0][15:0] sample_i;
  logic [3:0][15:0] sample_q;
  logic [3:0]       step_i;
  logic [3:0]       step_q;
  logic             loop_valid;
  logic [2:0]       carry_i;
  logic [2:0]       carry_q;
  logic [4:0][2:0]  chain_i;
  logic [4:0][2:0]  chain_q;
  logic [3:0]       next_step_i;
  logic [3:0]       next_step_q;

  assign chain_i[0] = carry_i;
  assign chain_q[0] = carry_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_requantize
    logic [3:0] tail_i;
    logic [3:0] tail_q;

    assign tail_i            = {1'b0, in_i[slot][2:0]} + {1'b0, chain_i[slot]};
    assign tail_q            = {1'b0, in_q[slot][2:0]} + {1'b0, chain_q[slot]};
    assign next_step_i[slot] = tail_i[3];
    assign next_step_q[slot] = tail_q[3];
    assign chain_i[slot + 1] = tail_i[2:0];
    assign chain_q[slot + 1] = tail_q[2:0];
  end

  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    step_i   <= next_step_i;
    step_q   <= next_step_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      carry_i <= '0;
      carry_q <= '0;
    end else begin
      carry_i <= chain_i[4];
      carry_q <= chain_q[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= in_valid;
    end
  end

  // band fields on a gated clock
  logic [3:0][3:0][8:0]       near_real;
  logic [3:0][3:0][8:0]       near_imag;
  logic [3:0][3:0][10:0]      near_real_triple;
  logic [3:0][3:0][10:0]      near_imag_triple;
  logic [2:0][3:0][3:0][8:0]  far_real;
  logic [2:0][3:0][3:0][8:0]  far_imag;
  logic [2:0][3:0][3:0][10:0] far_real_triple;
  logic [2:0][3:0][3:0][10:0] far_imag_triple;
  logic [6:0]                 comb_real;
  logic [6:0]                 comb_imag;
  logic [6:0]                 far_comb_real;
  logic [6:0]                 far_comb_imag;
  logic                       band_applied;
  logic                       fields_clock;

  clock_gate u_fields_gate (
    .clk      (clk),
    .enable   (fields_apply),
    .scan_en  (scan_en),
    .gated_clk(fields_clock)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : g_near_field
    for (genvar source = 0; source < 4; source++) begin : g_source
      localparam int Offset = 18 * (4 * slot + source);

      logic signed [10:0] tap_real;
      logic signed [10:0] tap_imag;

      assign tap_real = 11'($signed(fields_next[Offset +: 9]));
      assign tap_imag = 11'($signed(fields_next[Offset + 9 +: 9]));

      // triples are stored because the first group of a band uses them in the next cycle
      always_ff @(posedge fields_clock) begin
        near_real[slot][source]        <= fields_next[Offset +: 9];
        near_imag[slot][source]        <= fields_next[Offset + 9 +: 9];
        near_real_triple[slot][source] <= tap_real + (tap_real <<< 1);
        near_imag_triple[slot][source] <= tap_imag + (tap_imag <<< 1);
      end
    end
  end

  // far taps b_2, b_3 and b_4 by stage, with their triples for the same reason
  for (genvar stage = 0; stage < 3; stage++) begin : g_far_field
    for (genvar slot = 0; slot < 4; slot++) begin : g_destination
      for (genvar source = 0; source < 4; source++) begin : g_source
        localparam int Offset = 18 * (16 + 16 * stage + 4 * slot + source);

        logic signed [10:0] tap_real;
        logic signed [10:0] tap_imag;

        assign tap_real = 11'($signed(fields_next[Offset +: 9]));
        assign tap_imag = 11'($signed(fields_next[Offset + 9 +: 9]));

        always_ff @(posedge fields_clock) begin
          far_real[stage][slot][source]        <= fields_next[Offset +: 9];
          far_imag[stage][slot][source]        <= fields_next[Offset + 9 +: 9];
          far_real_triple[stage][slot][source] <= tap_real + (tap_real <<< 1);
          far_imag_triple[stage][slot][source] <= tap_imag + (tap_imag <<< 1);
        end
      end
    end
  end

  always_ff @(posedge fields_clock) begin
    comb_real     <= fields_next[1152 +: 7];
    comb_imag     <= fields_next[1159 +: 7];
    far_comb_real <= fields_next[1166 +: 7];
    far_comb_imag <= fields_next[1173 +: 7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_applied <= 1'b0;
    end else if (fields_apply) begin
      band_applied <= 1'b1;
    end
  end

  // quantizers and far terms
  logic                  loop_open;
  logic                  far_open;
  logic                  far_clear;
  logic [3:0][9:0]       new_digits_i;
  logic [3:0][9:0]       new_digits_q;
  logic [3:0][5:0]       new_seconds_i;
  logic [3:0][5:0]       new_seconds_q;
  logic [3:0][9:0]       held_digits_i;
  logic [3:0][9:0]       held_digits_q;
  logic [3:0][5:0]       held_seconds_i;
  logic [3:0][5:0]       held_seconds_q;
  logic [3:0]            far_sign_i;
  logic [3:0]            far_sign_q;
  logic [3:0][4:1]       far_magnitude_i;
  logic [3:0][4:1]       far_magnitude_q;
  logic [3:0]            far_second_sign_i;
  logic [3:0]            far_second_sign_q;
  logic [3:0][2:1]       far_second_magnitude_i;
  logic [3:0][2:1]       far_second_magnitude_q;
  logic [3:0][1:0][16:0] far_i;
  logic [3:0][1:0][16:0] far_q;
  logic [3:0][1:0][16:0] next_far_i;
  logic [3:0][1:0][16:0] next_far_q;
  logic [3:0][1:0][15:0] p3_i;
  logic [3:0][1:0][15:0] p3_q;
  logic [3:0][1:0][15:0] next_p3_i;
  logic [3:0][1:0][15:0] next_p3_q;
  logic [3:0][1:0][14:0] p4_i;
  logic [3:0][1:0][14:0] p4_q;
  logic [3:0][1:0][14:0] next_p4_i;
  logic [3:0][1:0][14:0] next_p4_q;
  logic [3:0][14:0]      level_i;
  logic [3:0][14:0]      level_q;

  // feedback held at zero before the first band and after an invalid group
  assign loop_open = loop_valid && band_applied;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    modulator_slot u_slot (
      .clk             (clk),
      .loop_open       (loop_open),
      .sample_i        (sample_i[slot]),
      .sample_q        (sample_q[slot]),
      .carry_i         (step_i[slot]),
      .carry_q         (step_q[slot]),
      .far_i           (far_i[slot]),
      .far_q           (far_q[slot]),
      .new_digits_i    (new_digits_i),
      .new_digits_q    (new_digits_q),
      .near_real       (near_real[slot]),
      .near_imag       (near_imag[slot]),
      .near_real_triple(near_real_triple[slot]),
      .near_imag_triple(near_imag_triple[slot]),
      .comb_real       (comb_real),
      .comb_imag       (comb_imag),
      .level_i         (level_i[slot]),
      .level_q         (level_q[slot]),
      .new_digit_i     (new_digits_i[slot]),
      .new_digit_q     (new_digits_q[slot]),
      .new_second_i    (new_seconds_i[slot]),
      .new_second_q    (new_seconds_q[slot])
    );
  end

  // far digit copy, the fifth register on each digit line and the only one of the far
  // stages, buffered out to the 96 products of each source. It is not masked: a far stage
  // whose digits come from a cycle with the loop closed also has cleared operands, so its
  // sum is taken as zero through the clear below
  always_ff @(posedge clk) begin
    held_digits_i  <= new_digits_i;
    held_digits_q  <= new_digits_q;
    held_seconds_i <= new_seconds_i;
    held_seconds_q <= new_seconds_q;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_far_digit
    assign far_sign_i[slot]             = held_digits_i[slot][9];
    assign far_sign_q[slot]             = held_digits_q[slot][9];
    assign far_magnitude_i[slot]        = held_digits_i[slot][7:4] | held_digits_i[slot][3:0];
    assign far_magnitude_q[slot]        = held_digits_q[slot][7:4] | held_digits_q[slot][3:0];
    assign far_second_sign_i[slot]      = held_seconds_i[slot][5];
    assign far_second_sign_q[slot]      = held_seconds_q[slot][5];
    assign far_second_magnitude_i[slot] = held_seconds_i[slot][3:2] | held_seconds_i[slot][1:0];
    assign far_second_magnitude_q[slot] = held_seconds_q[slot][3:2] | held_seconds_q[slot][1:0];
  end

  // far stages in transposed form, each sum kept as two rows with an offset: p4 from b_4,
  // p3 from b_3 and p4, far from b_2, k_2 and p3
  modulator_far #(.Lag(4)) u_far_lag4 (
    .digit_sign_i      (far_sign_i),
    .digit_sign_q      (far_sign_q),
    .digit_magnitude_i (far_magnitude_i),
    .digit_magnitude_q (far_magnitude_q),
    .second_sign_i     ('0),
    .second_sign_q     ('0),
    .second_magnitude_i('0),
    .second_magnitude_q('0),
    .tap_real          (far_real[2]),
    .tap_imag          (far_imag[2]),
    .triple_real       (far_real_triple[2]),
    .triple_imag       (far_imag_triple[2]),
    .comb_real         ('0),
    .comb_imag         ('0),
    .operand_i         ('0),
    .operand_q         ('0),
    .sum_i             (next_p4_i),
    .sum_q             (next_p4_q)
  );

  modulator_far #(.Lag(3)) u_far_lag3 (
    .digit_sign_i      (far_sign_i),
    .digit_sign_q      (far_sign_q),
    .digit_magnitude_i (far_magnitude_i),
    .digit_magnitude_q (far_magnitude_q),
    .second_sign_i     ('0),
    .second_sign_q     ('0),
    .second_magnitude_i('0),
    .second_magnitude_q('0),
    .tap_real          (far_real[1]),
    .tap_imag          (far_imag[1]),
    .triple_real       (far_real_triple[1]),
    .triple_imag       (far_imag_triple[1]),
    .comb_real         ('0),
    .comb_imag         ('0),
    .operand_i         (p4_i),
    .operand_q         (p4_q),
    .sum_i             (next_p3_i),
    .sum_q             (next_p3_q)
  );

  modulator_far #(.Lag(2)) u_far_lag2 (
    .digit_sign_i      (far_sign_i),
    .digit_sign_q      (far_sign_q),
    .digit_magnitude_i (far_magnitude_i),
    .digit_magnitude_q (far_magnitude_q),
    .second_sign_i     (far_second_sign_i),
    .second_sign_q     (far_second_sign_q),
    .second_magnitude_i(far_second_magnitude_i),
    .second_magnitude_q(far_second_magnitude_q),
    .tap_real          (far_real[0]),
    .tap_imag          (far_imag[0]),
    .triple_real       (far_real_triple[0]),
    .triple_imag       (far_imag_triple[0]),
    .comb_real         (far_comb_real),
    .comb_imag         (far_comb_imag),
    .operand_i         (p3_i),
    .operand_q         (p3_q),
    .sum_i             (next_far_i),
    .sum_q             (next_far_q)
  );

  // the apply cycle clears the far part too, so that no product of the old band's
  // taps reaches a group of the new band; the digits are kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_open <= 1'b0;
    end else begin
      far_open <= loop_open;
    end
  end

  assign far_clear = !loop_open || !far_open || fields_apply;

  // a cleared sum is its offset alone
  localparam logic [1:0][16:0] FarZero = {17'd0, 17'd49664};
  localparam logic [1:0][15:0] P3Zero  = {16'd0, 16'd32768};
  localparam logic [1:0][14:0] P4Zero  = {15'd0, 15'd16384};

  always_ff @(posedge clk) begin
    if (far_clear) begin
      far_i <= {4{FarZero}};
      far_q <= {4{FarZero}};
      p3_i  <= {4{P3Zero}};
      p3_q  <= {4{P3Zero}};
      p4_i  <= {4{P4Zero}};
      p4_q  <= {4{P4Zero}};
    end else begin
      far_i <= next_far_i;
      far_q <= next_far_q;
      p3_i  <= next_p3_i;
      p3_q  <= next_p3_q;
      p4_i  <= next_p4_i;
      p4_q  <= next_p4_q;
    end
  end

  // code pipeline
  logic [3:0][14:0] levels_i;
  logic [3:0][14:0] levels_q;
  logic [2:0][31:0] codes;
  logic [3:0]       codes_valid;
  logic [31:0]      saturated;

  always_ff @(posedge clk) begin
    levels_i <= level_i;
    levels_q <= level_q;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_saturate
    assign saturated[4 * slot +: 4]      = modulator_saturate(levels_i[slot]);
    assign saturated[16 + 4 * slot +: 4] = modulator_saturate(levels_q[slot]);
  end

  always_ff @(posedge clk) begin
    codes[0] <= saturated;
    codes[1] <= codes[0];
    codes[2] <= codes[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codes_valid <= '0;
    end else begin
      codes_valid <= {codes_valid[2:0], loop_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !codes_valid[3]) begin
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_i <= codes[2][15:0];
      dac_q <= codes[2][31:16];
    end
  end

  function automatic logic [3:0] modulator_saturate(input logic [14:0] rows);
    logic [6:0] level;

    level = rows[14:8] + rows[7:1] + 7'(rows[0]);
    if ($signed(level) > 7'sd7) begin
      return 4'b0111;
    end else if ($signed(level) < -7'sd8) begin
      return 4'b1000;
    end
    return level[3:0];
  endfunction

endmodule
