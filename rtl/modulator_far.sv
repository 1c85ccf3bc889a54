module modulator_far #(
  parameter  int Lag          = 2,
  localparam int Width        = 19 - Lag,
  localparam int OperandWidth = 18 - Lag
) (
  input  logic [3:0]                    digit_sign_i,
  input  logic [3:0]                    digit_sign_q,
  input  logic [3:0][4:1]               digit_magnitude_i,
  input  logic [3:0][4:1]               digit_magnitude_q,
  input  logic [3:0]                    second_sign_i,
  input  logic [3:0]                    second_sign_q,
  input  logic [3:0][2:1]               second_magnitude_i,
  input  logic [3:0][2:1]               second_magnitude_q,
  input  logic [3:0][3:0][8:0]          tap_real,
  input  logic [3:0][3:0][8:0]          tap_imag,
  input  logic [3:0][3:0][10:0]         triple_real,
  input  logic [3:0][3:0][10:0]         triple_imag,
  input  logic [6:0]                    comb_real,
  input  logic [6:0]                    comb_imag,
  input  logic [3:0][1:0][OperandWidth-1:0] operand_i,
  input  logic [3:0][1:0][OperandWidth-1:0] operand_q,
  output logic [3:0][1:0][Width-1:0]        sum_i,
  output logic [3:0][1:0][Width-1:0]        sum_q
);

  localparam int TermWidth = 12;
  localparam int CombWidth = 9;

  // Every row is a product in offset binary, a carry count or a row of the stage before,
  // so none is negative. The two rows then add up to the partial sum plus the offsets
  // exactly, without a wrap: 16384 for p4, 32768 for p3 and 49664 for far.

  for (genvar slot = 0; slot < 4; slot++) begin : g_destination
    logic [12:0][Width-1:0] row_i;
    logic [12:0][Width-1:0] row_q;
    logic [9:0]             carry_i;
    logic [9:0]             carry_q;

    // products of the first digits: real by I, minus imaginary by Q, real by Q, imaginary by I
    for (genvar source = 0; source < 4; source++) begin : g_source
      logic [TermWidth-1:0] single_real;
      logic [TermWidth-1:0] single_imag;
      logic [TermWidth-1:0] real_by_i;
      logic [TermWidth-1:0] imag_by_q;
      logic [TermWidth-1:0] real_by_q;
      logic [TermWidth-1:0] imag_by_i;

      assign single_real = TermWidth'($signed(tap_real[slot][source]));
      assign single_imag = TermWidth'($signed(tap_imag[slot][source]));

      assign real_by_i = modulator_select(single_real, TermWidth'($signed(triple_real[slot][source])),
                                          digit_magnitude_i[source], digit_sign_i[source]);
      assign imag_by_q = modulator_select(single_imag, TermWidth'($signed(triple_imag[slot][source])),
                                          digit_magnitude_q[source], !digit_sign_q[source]);
      assign real_by_q = modulator_select(single_real, TermWidth'($signed(triple_real[slot][source])),
                                          digit_magnitude_q[source], digit_sign_q[source]);
      assign imag_by_i = modulator_select(single_imag, TermWidth'($signed(triple_imag[slot][source])),
                                          digit_magnitude_i[source], digit_sign_i[source]);

      assign row_i[source]     = Width'({~real_by_i[TermWidth-1], real_by_i[TermWidth-2:0]});
      assign row_i[4 + source] = Width'({~imag_by_q[TermWidth-1], imag_by_q[TermWidth-2:0]});
      assign row_q[source]     = Width'({~real_by_q[TermWidth-1], real_by_q[TermWidth-2:0]});
      assign row_q[4 + source] = Width'({~imag_by_i[TermWidth-1], imag_by_i[TermWidth-2:0]});

      assign carry_i[source]     = digit_sign_i[source];
      assign carry_i[4 + source] = !digit_sign_q[source];
      assign carry_q[source]     = digit_sign_q[source];
      assign carry_q[4 + source] = digit_sign_i[source];
    end

    // comb on the own slot's second digit, subtracted
    if (Lag == 2) begin : g_comb
      logic [TermWidth-1:0] comb_real_wide;
      logic [TermWidth-1:0] comb_imag_wide;
      logic [3:0][CombWidth-1:0] comb_term;

      assign comb_real_wide = TermWidth'($signed(comb_real));
      assign comb_imag_wide = TermWidth'($signed(comb_imag));

      assign comb_term[0] = CombWidth'(modulator_select(comb_real_wide, '0, {2'b00, second_magnitude_i[slot]}, !second_sign_i[slot]));
      assign comb_term[1] = CombWidth'(modulator_select(comb_imag_wide, '0, {2'b00, second_magnitude_q[slot]}, second_sign_q[slot]));
      assign comb_term[2] = CombWidth'(modulator_select(comb_real_wide, '0, {2'b00, second_magnitude_q[slot]}, !second_sign_q[slot]));
      assign comb_term[3] = CombWidth'(modulator_select(comb_imag_wide, '0, {2'b00, second_magnitude_i[slot]}, !second_sign_i[slot]));

      assign row_i[8] = Width'({~comb_term[0][CombWidth-1], comb_term[0][CombWidth-2:0]});
      assign row_i[9] = Width'({~comb_term[1][CombWidth-1], comb_term[1][CombWidth-2:0]});
      assign row_q[8] = Width'({~comb_term[2][CombWidth-1], comb_term[2][CombWidth-2:0]});
      assign row_q[9] = Width'({~comb_term[3][CombWidth-1], comb_term[3][CombWidth-2:0]});

      assign carry_i[8] = !second_sign_i[slot];
      assign carry_i[9] = second_sign_q[slot];
      assign carry_q[8] = !second_sign_q[slot];
      assign carry_q[9] = !second_sign_i[slot];
    end else begin : g_no_comb
      assign row_i[9:8]   = '0;
      assign row_q[9:8]   = '0;
      assign carry_i[9:8] = '0;
      assign carry_q[9:8] = '0;
    end

    // the partial sum of the stage before, two rows
    if (Lag == 4) begin : g_no_operand
      assign row_i[11:10] = '0;
      assign row_q[11:10] = '0;
    end else begin : g_operand
      assign row_i[10] = Width'(operand_i[slot][0]);
      assign row_i[11] = Width'(operand_i[slot][1]);
      assign row_q[10] = Width'(operand_q[slot][0]);
      assign row_q[11] = Width'(operand_q[slot][1]);
    end

    assign row_i[12] = Width'(modulator_ones(carry_i));
    assign row_q[12] = Width'(modulator_ones(carry_q));

    assign sum_i[slot] = modulator_compress(row_i);
    assign sum_q[slot] = modulator_compress(row_q);
  end

  // term selection
  function automatic logic [TermWidth-1:0] modulator_select(input logic [TermWidth-1:0] single,
                                                           input logic [TermWidth-1:0] triple,
                                                           input logic [4:1]           magnitude,
                                                           input logic                 negate);
    logic [TermWidth-1:0] selected;

    selected = ({TermWidth{magnitude[1]}} & single)
             | ({TermWidth{magnitude[2]}} & (single << 1))
             | ({TermWidth{magnitude[3]}} & triple)
             | ({TermWidth{magnitude[4]}} & (single << 2));
    return selected ^ {TermWidth{negate}};
  endfunction

  // carries of the inverted terms
  function automatic logic [3:0] modulator_ones(input logic [9:0] carry);
    logic [3:0] count;

    count = '0;
    for (int k = 0; k < 10; k++) begin
      count += 4'(carry[k]);
    end
    return count;
  endfunction

  // counter tree to two rows; the products see five levels, the operand rows join the
  // first and the carry count the second
  function automatic logic [1:0][Width-1:0] modulator_count(input logic [Width-1:0] a,
                                                           input logic [Width-1:0] b,
                                                           input logic [Width-1:0] c);
    modulator_count[0] = a ^ b ^ c;
    modulator_count[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][Width-1:0] modulator_compress(input logic [12:0][Width-1:0] row);
    logic [7:0][Width-1:0] first;
    logic [5:0][Width-1:0] second;
    logic [3:0][Width-1:0] third;
    logic [2:0][Width-1:0] fourth;

    first[1:0]  = modulator_count(row[0], row[1], row[2]);
    first[3:2]  = modulator_count(row[3], row[4], row[5]);
    first[5:4]  = modulator_count(row[6], row[7], row[8]);
    first[7:6]  = modulator_count(row[9], row[10], row[11]);
    second[1:0] = modulator_count(first[0], first[1], first[2]);
    second[3:2] = modulator_count(first[3], first[4], first[5]);
    second[5:4] = modulator_count(first[6], first[7], row[12]);
    third[1:0]  = modulator_count(second[0], second[1], second[2]);
    third[3:2]  = modulator_count(second[3], second[4], second[5]);
    fourth[1:0] = modulator_count(third[0], third[1], third[2]);
    fourth[2]   = third[3];
    return modulator_count(fourth[0], fourth[1], fourth[2]);
  endfunction

endmodule
