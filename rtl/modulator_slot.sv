module modulator_slot (
  input  logic             clk,
  input  logic             loop_open,
  input  logic [15:0]      sample_i,
  input  logic [15:0]      sample_q,
  input  logic             carry_i,
  input  logic             carry_q,
  input  logic [1:0][16:0] far_i,
  input  logic [1:0][16:0] far_q,
  input  logic [3:0][9:0]  new_digits_i,
  input  logic [3:0][9:0]  new_digits_q,
  input  logic [3:0][8:0]  near_real,
  input  logic [3:0][8:0]  near_imag,
  input  logic [3:0][10:0] near_real_triple,
  input  logic [3:0][10:0] near_imag_triple,
  input  logic [6:0]       comb_real,
  input  logic [6:0]       comb_imag,
  output logic [14:0]      level_i,
  output logic [14:0]      level_q,
  output logic [9:0]       new_digit_i,
  output logic [9:0]       new_digit_q,
  output logic [5:0]       new_second_i,
  output logic [5:0]       new_second_q
);

  // a first digit is {minus, plus, -4..-1 one-hot, 4..1 one-hot}, a second digit the same
  // over -2..2

  // own copy of every slot's first digits; it loads every cycle and is masked after the
  // register, so the clear of an invalid group is not at the end of the loop. The mask
  // register is held once per digit group (eight first digits, two second digits), so
  // that each copy drives the ten or six AND gates of its group, not all 92; one mask
  // flop with its buffer tree headed the loop's worst paths (placement and sign-off
  // path reports of the release run, runs/loop-paths.rst)
  logic [3:0]      digits_open_i;
  logic [3:0]      digits_open_q;
  logic            second_open_i;
  logic            second_open_q;
  logic [3:0][9:0] held_digits_i;
  logic [3:0][9:0] held_digits_q;
  logic [5:0]      held_second_i;
  logic [5:0]      held_second_q;

  // each copy is a register of its own, kept apart through synthesis
  for (genvar source = 0; source < 4; source++) begin : g_open
    (* keep *)
    always_ff @(posedge clk) begin
      digits_open_i[source] <= loop_open;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      digits_open_q[source] <= loop_open;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    second_open_i <= loop_open;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    second_open_q <= loop_open;
  end

  always_ff @(posedge clk) begin
    held_digits_i <= new_digits_i;
    held_digits_q <= new_digits_q;
    held_second_i <= new_second_i;
    held_second_q <= new_second_q;
  end

  logic [3:0][9:0] digit_i;
  logic [3:0][9:0] digit_q;
  logic [5:0]      second_i;
  logic [5:0]      second_q;

  for (genvar source = 0; source < 4; source++) begin : g_mask
    assign digit_i[source] = held_digits_i[source] & {10{digits_open_i[source]}};
    assign digit_q[source] = held_digits_q[source] & {10{digits_open_q[source]}};
  end
  assign second_i = held_second_i & {6{second_open_i}};
  assign second_q = held_second_q & {6{second_open_q}};

  localparam int NearWidth = 12;
  localparam int CombWidth = 9;
  localparam int SumWidth  = 17;

  // near terms: real by I, minus imaginary by Q, real by Q, imaginary by I
  logic [3:0][3:0][NearWidth-1:0] near_term;
  logic [3:0][3:0]                near_carry;

  for (genvar source = 0; source < 4; source++) begin : g_near
    logic [NearWidth-1:0] tap_real;
    logic [NearWidth-1:0] tap_imag;
    logic [NearWidth-1:0] triple_real;
    logic [NearWidth-1:0] triple_imag;

    assign tap_real    = NearWidth'($signed(near_real[source]));
    assign tap_imag    = NearWidth'($signed(near_imag[source]));
    assign triple_real = NearWidth'($signed(near_real_triple[source]));
    assign triple_imag = NearWidth'($signed(near_imag_triple[source]));

    assign near_term[source][0] = modulator_select(tap_real, triple_real, digit_i[source][3:0], digit_i[source][7:4]);
    assign near_term[source][1] = modulator_select(tap_imag, triple_imag, digit_q[source][7:4], digit_q[source][3:0]);
    assign near_term[source][2] = modulator_select(tap_real, triple_real, digit_q[source][3:0], digit_q[source][7:4]);
    assign near_term[source][3] = modulator_select(tap_imag, triple_imag, digit_i[source][3:0], digit_i[source][7:4]);

    assign near_carry[source][0] = digit_i[source][9];
    assign near_carry[source][1] = digit_q[source][8];
    assign near_carry[source][2] = digit_q[source][9];
    assign near_carry[source][3] = digit_i[source][9];
  end

  // comb terms, subtracted
  logic [NearWidth-1:0]      comb_real_wide;
  logic [NearWidth-1:0]      comb_imag_wide;
  logic [3:0][CombWidth-1:0] comb_term;
  logic [3:0]                comb_carry;

  assign comb_real_wide = NearWidth'($signed(comb_real));
  assign comb_imag_wide = NearWidth'($signed(comb_imag));

  assign comb_term[0] = CombWidth'(modulator_select(comb_real_wide, '0, {2'b00, second_i[3:2]}, {2'b00, second_i[1:0]}));
  assign comb_term[1] = CombWidth'(modulator_select(comb_imag_wide, '0, {2'b00, second_q[1:0]}, {2'b00, second_q[3:2]}));
  assign comb_term[2] = CombWidth'(modulator_select(comb_real_wide, '0, {2'b00, second_q[3:2]}, {2'b00, second_q[1:0]}));
  assign comb_term[3] = CombWidth'(modulator_select(comb_imag_wide, '0, {2'b00, second_i[3:2]}, {2'b00, second_i[1:0]}));

  assign comb_carry[0] = second_i[4];
  assign comb_carry[1] = second_q[5];
  assign comb_carry[2] = second_q[4];
  assign comb_carry[3] = second_i[4];

  // operands in offset binary, offsets and the half step folded into one constant; the far
  // term arrives as two rows whose sum carries an offset of 49664
  localparam int Offsets = 4096 + 49664 + 8 * 2048 + 2 * 256;
  localparam logic [SumWidth-1:0] Constant = SumWidth'(512 - Offsets);

  logic [3:0] carries_i;
  logic [3:0] carries_q;

  assign carries_i = 4'(near_carry[0][0]) + 4'(near_carry[1][0]) + 4'(near_carry[2][0]) + 4'(near_carry[3][0])
                   + 4'(near_carry[0][1]) + 4'(near_carry[1][1]) + 4'(near_carry[2][1]) + 4'(near_carry[3][1])
                   + 4'(comb_carry[0]) + 4'(comb_carry[1]) + 4'(carry_i);
  assign carries_q = 4'(near_carry[0][2]) + 4'(near_carry[1][2]) + 4'(near_carry[2][2]) + 4'(near_carry[3][2])
                   + 4'(near_carry[0][3]) + 4'(near_carry[1][3]) + 4'(near_carry[2][3]) + 4'(near_carry[3][3])
                   + 4'(comb_carry[2]) + 4'(comb_carry[3]) + 4'(carry_q);

  logic [13:0][SumWidth-1:0] operand_i;
  logic [13:0][SumWidth-1:0] operand_q;

  assign operand_i[0]  = SumWidth'({~sample_i[15], sample_i[14:3]});
  assign operand_i[1]  = far_i[0];
  assign operand_i[2]  = SumWidth'(carries_i);
  assign operand_q[0]  = SumWidth'({~sample_q[15], sample_q[14:3]});
  assign operand_q[1]  = far_q[0];
  assign operand_q[2]  = SumWidth'(carries_q);

  for (genvar source = 0; source < 4; source++) begin : g_operand
    assign operand_i[3 + source] = SumWidth'({~near_term[source][0][11], near_term[source][0][10:0]});
    assign operand_i[7 + source] = SumWidth'({~near_term[source][1][11], near_term[source][1][10:0]});
    assign operand_q[3 + source] = SumWidth'({~near_term[source][2][11], near_term[source][2][10:0]});
    assign operand_q[7 + source] = SumWidth'({~near_term[source][3][11], near_term[source][3][10:0]});
  end

  assign operand_i[11] = SumWidth'({~comb_term[0][8], comb_term[0][7:0]});
  assign operand_i[12] = SumWidth'({~comb_term[1][8], comb_term[1][7:0]});
  assign operand_q[11] = SumWidth'({~comb_term[2][8], comb_term[2][7:0]});
  assign operand_q[12] = SumWidth'({~comb_term[3][8], comb_term[3][7:0]});
  assign operand_i[13] = far_i[1];
  assign operand_q[13] = far_q[1];

  // fraction added out, code level left in carry-save form
  logic [1:0][SumWidth-1:0] rows_i;
  logic [1:0][SumWidth-1:0] rows_q;
  logic [10:0]      fraction_i;
  logic [10:0]      fraction_q;

  assign rows_i     = modulator_compress(operand_i);
  assign rows_q     = modulator_compress(operand_q);
  assign fraction_i = 11'(rows_i[0][9:0]) + 11'(rows_i[1][9:0]);
  assign fraction_q = 11'(rows_q[0][9:0]) + 11'(rows_q[1][9:0]);
  assign level_i    = {rows_i[0][SumWidth-1:10], rows_i[1][SumWidth-1:10], fraction_i[10]};
  assign level_q    = {rows_q[0][SumWidth-1:10], rows_q[1][SumWidth-1:10], fraction_q[10]};

  assign {new_digit_i, new_second_i} = modulator_digits(fraction_i[9:0]);
  assign {new_digit_q, new_second_q} = modulator_digits(fraction_q[9:0]);

  // term selection
  function automatic logic [NearWidth-1:0] modulator_select(input logic [NearWidth-1:0] single,
                                                           input logic [NearWidth-1:0] triple,
                                                           input logic [4:1]           add,
                                                           input logic [4:1]           subtract);
    logic [3:0][NearWidth-1:0] multiple;
    logic [NearWidth-1:0]      selected;

    multiple = {single << 2, triple, single << 1, single};
    selected = '0;
    for (int k = 0; k < 4; k++) begin
      selected |= ({NearWidth{add[k + 1]}} & multiple[k]) | ({NearWidth{subtract[k + 1]}} & ~multiple[k]);
    end
    return selected;
  endfunction

  // error digits of 1/2 - f: first 4 - q with q = (f + 63) >> 7, second 4 * high - f[6:5] - low
  function automatic logic [15:0] modulator_digits(input logic [9:0] fraction);
    logic       high;
    logic       low;
    logic [3:0] q;
    logic [2:0] down;
    logic [9:0] first;
    logic [5:0] second;

    high = fraction[6] & (|fraction[5:0]);
    low  = fraction[4] & (|fraction[3:0]);
    q    = {1'b0, fraction[9:7]} + {3'b000, high};
    down = {1'b0, fraction[6:5]} + {2'b00, low};

    first[9] = q > 4'd4;
    first[8] = q < 4'd4;
    for (int k = 1; k <= 4; k++) begin
      first[3 + k] = q == 4'(4 + k);
      first[k - 1] = q == 4'(4 - k);
    end

    // with high set, down is 2, 3 or 4 and the second digit is 2, 1 or 0
    second[5] = !high && (down != 3'd0);
    second[4] = high && (down != 3'd4);
    second[3] = !high && (down == 3'd2);
    second[2] = !high && (down == 3'd1);
    second[1] = high && (down == 3'd2);
    second[0] = high && (down == 3'd3);
    return {first, second};
  endfunction

  // counter tree; the three register operands and the constant are counted first, then meet
  // a comb term and the carry count, so every term of the digits sees five levels
  function automatic logic [1:0][SumWidth-1:0] modulator_count(input logic [SumWidth-1:0] a,
                                                              input logic [SumWidth-1:0] b,
                                                              input logic [SumWidth-1:0] c);
    modulator_count[0] = a ^ b ^ c;
    modulator_count[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][SumWidth-1:0] modulator_compress(input logic [13:0][SumWidth-1:0] operand);
    logic [1:0][SumWidth-1:0] registered;
    logic [1:0][SumWidth-1:0] constant;
    logic [1:0][SumWidth-1:0] early;
    logic [7:0][SumWidth-1:0] first;
    logic [5:0][SumWidth-1:0] second;
    logic [3:0][SumWidth-1:0] third;
    logic [2:0][SumWidth-1:0] fourth;

    registered   = modulator_count(operand[0], operand[1], operand[13]);
    constant     = modulator_count(registered[0], registered[1], Constant);
    early        = modulator_count(constant[0], constant[1], operand[11]);
    first[1:0]   = modulator_count(operand[3], operand[4], operand[5]);
    first[3:2]   = modulator_count(operand[6], operand[7], operand[8]);
    first[5:4]   = modulator_count(operand[9], operand[10], operand[12]);
    first[7:6]   = modulator_count(early[0], early[1], operand[2]);
    second[1:0]  = modulator_count(first[0], first[1], first[2]);
    second[3:2]  = modulator_count(first[3], first[4], first[5]);
    second[5:4]  = {first[7], first[6]};
    third[1:0]   = modulator_count(second[0], second[1], second[2]);
    third[3:2]   = modulator_count(second[3], second[4], second[5]);
    fourth[1:0]  = modulator_count(third[0], third[1], third[2]);
    fourth[2]    = third[3];
    return modulator_count(fourth[0], fourth[1], fourth[2]);
  endfunction

endmodule
