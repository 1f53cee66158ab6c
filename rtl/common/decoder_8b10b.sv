// ============================================================================
// decoder_8b10b.sv
// 8b/10b decoder with code and disparity checks
// ============================================================================

module decoder_8b10b (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic [9:0] code,
  output logic [7:0] data,
  output logic       is_k,
  output logic       code_error,
  output logic       disparity_error,
  output logic       error,
  output logic       running_disparity
);

  // Bit names follow the code tables, a is code[0] and the first bit received
  logic a, b, c, d, e, i, f, g, h, j;

  assign {j, h, g, f, i, e, d, c, b, a} = code;

  // ---------------------------------------------------------------------------
  // 6b sub-block classes
  // ---------------------------------------------------------------------------

  // Number of ones among abcd
  logic p04, p13, p22, p31, p40;

  assign p04 = {a, b, c, d} == 4'b0000;
  assign p13 = $countones({a, b, c, d}) == 1;
  assign p22 = $countones({a, b, c, d}) == 2;
  assign p31 = $countones({a, b, c, d}) == 3;
  assign p40 = {a, b, c, d} == 4'b1111;

  // Valid 6b codes by number of ones, 000011 and 111100 are never sent
  logic ones_2_6b, ones_3_6b, ones_4_6b;
  logic d7_negative, d7_positive;
  logic k28_negative, k28_positive;

  assign ones_2_6b    = (p13 && (e ^ i)) || (p22 && !e && !i);
  assign ones_3_6b    = (p31 && !e && !i) || (p22 && (e ^ i)) || (p13 && e && i);
  assign ones_4_6b    = (p31 && (e ^ i)) || (p22 && e && i);
  assign d7_negative  = {a, b, c, d, e, i} == 6'b111000;
  assign d7_positive  = {a, b, c, d, e, i} == 6'b000111;
  assign k28_negative = {a, b, c, d, e, i} == 6'b001111;
  assign k28_positive = {a, b, c, d, e, i} == 6'b110000;

  // ---------------------------------------------------------------------------
  // 5b value
  // ---------------------------------------------------------------------------

  // Most codes carry EDCBA as abcde, or its complement at positive disparity.
  // The codes with two ones in abcd and e equal to i take their correction
  // from a table, all others complement abcd or e as a whole.

  logic       table_group;
  logic       flip_abcd;
  logic       flip_e;
  logic [4:0] table_flip;

  assign table_group = p22 && (e == i);
  assign flip_abcd   = ((p13 || p31) && !e && i) || d7_positive;
  assign flip_e      = (p13 && (e ^ i)) || d7_positive;

  always_comb begin
    case ({a, b, c, d})
      4'b0011: table_flip = e ? 5'b00000 : 5'b10100;
      4'b0101: table_flip = 5'b10101;
      4'b0110: table_flip = 5'b00110;
      4'b1001: table_flip = 5'b11001;
      4'b1010: table_flip = 5'b01010;
      default: table_flip = e ? 5'b01011 : 5'b11111;
    endcase
  end

  logic [4:0] value_5b;

  assign value_5b = {e, d, c, b, a} ^ (table_group ? table_flip : {flip_e, {4{flip_abcd}}});

  // ---------------------------------------------------------------------------
  // 3b value
  // ---------------------------------------------------------------------------

  // K.28 sent at positive disparity is the complement of its negative form
  logic [3:0] fghj;
  logic [2:0] value_3b;

  assign fghj = k28_positive ? ~{f, g, h, j} : {f, g, h, j};

  always_comb begin
    case (fghj)
      4'b1011, 4'b0100: value_3b = 3'd0;
      4'b1001:          value_3b = 3'd1;
      4'b0101:          value_3b = 3'd2;
      4'b1100, 4'b0011: value_3b = 3'd3;
      4'b1101, 4'b0010: value_3b = 3'd4;
      4'b1010:          value_3b = 3'd5;
      4'b0110:          value_3b = 3'd6;
      default:          value_3b = 3'd7;
    endcase
  end

  // ---------------------------------------------------------------------------
  // 4b sub-block classes
  // ---------------------------------------------------------------------------

  logic ones_1_4b, ones_3_4b;
  logic valid_4b;
  logic primary_7, alternate_7;
  logic control_k28, control_x7;

  assign ones_1_4b   = $countones({f, g, h, j}) == 1;
  assign ones_3_4b   = $countones({f, g, h, j}) == 3;
  assign valid_4b    = {f, g, h, j} != 4'b0000 && {f, g, h, j} != 4'b1111;
  assign primary_7   = {f, g, h, j} == 4'b1110 || {f, g, h, j} == 4'b0001;
  assign alternate_7 = {f, g, h, j} == 4'b0111 || {f, g, h, j} == 4'b1000;
  assign control_k28 = k28_negative || k28_positive;
  assign control_x7  = (p31 && e && !i) || (p13 && !e && i);

  // ---------------------------------------------------------------------------
  // Column check
  // ---------------------------------------------------------------------------

  // A group is valid in a column when the 6b sub-block suits the starting
  // disparity and the 4b sub-block suits the disparity after the 6b block.
  // D.x.A7 is required where e equals i and differs from that disparity.

  logic [1:0] valid_column;

  for (genvar column = 0; column < 2; column++) begin : column_check
    logic disparity_6b;
    logic a7_required;

    assign disparity_6b = ones_4_6b || (!ones_2_6b && column == 1);
    assign a7_required  = (e == i) && (e != disparity_6b);

    assign valid_column[column] =
        (ones_2_6b || ones_3_6b || ones_4_6b)
        && !((ones_4_6b || d7_negative) && column == 1)
        && !((ones_2_6b || d7_positive) && column == 0)
        && valid_4b
        && !((ones_3_4b || {f, g, h, j} == 4'b1100) && disparity_6b)
        && !((ones_1_4b || {f, g, h, j} == 4'b0011) && !disparity_6b)
        && !(primary_7 && (a7_required || control_k28))
        && !(alternate_7 && !(a7_required || control_k28 || control_x7));
  end

  // ---------------------------------------------------------------------------
  // Running disparity
  // ---------------------------------------------------------------------------

  // Every received group moves the disparity by the sub-block rule, valid or
  // not: more ones than zeros, 000111 or 0011 end positive, more zeros than
  // ones, 111000 or 1100 end negative, and a balanced block keeps the value.

  logic positive_6b, negative_6b;
  logic positive_4b, negative_4b;
  logic disparity_after_6b;
  logic disparity_after_4b;

  assign positive_6b = p40 || (p31 && (e || i)) || (p22 && e && i) || d7_positive;
  assign negative_6b = p04 || (p13 && !(e && i)) || (p22 && !e && !i) || d7_negative;
  assign positive_4b = ones_3_4b || {f, g, h, j} == 4'b1111 || {f, g, h, j} == 4'b0011;
  assign negative_4b = ones_1_4b || {f, g, h, j} == 4'b0000 || {f, g, h, j} == 4'b1100;

  assign disparity_after_6b = positive_6b || (running_disparity && !negative_6b);
  assign disparity_after_4b = positive_4b || (disparity_after_6b && !negative_4b);

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      data              <= '0;
      is_k              <= 1'b0;
      code_error        <= 1'b0;
      disparity_error   <= 1'b0;
      error             <= 1'b0;
      running_disparity <= 1'b0;
    end else if (enable) begin
      data              <= {value_3b, value_5b};
      is_k              <= control_k28 || (alternate_7 && control_x7);
      code_error        <= valid_column == 2'b00;
      disparity_error   <= valid_column != 2'b00 && !valid_column[running_disparity];
      error             <= !valid_column[running_disparity];
      running_disparity <= disparity_after_4b;
    end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset)
      assert (error == (code_error || disparity_error))
        else $error("decoder_8b10b error flag differs from the code and disparity errors");
`endif

  // The flag is also proved equal for any code
`ifdef FORMAL
  always_ff @(posedge clk)
    if (!reset)
      assert (error == (code_error || disparity_error));
`endif

endmodule
