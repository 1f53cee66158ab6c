// ============================================================================
// tb_pkg.sv
// Testbench codec, timing constants and shared state
// ============================================================================

`timescale 1ps/1ps

package tb_pkg;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------
  localparam longint REF_PERIOD_PS  = 8000;
  localparam longint REF_OFFSET_PS  = 3000;
  localparam longint LINK_BIT_PS    = 2500;
  localparam longint LINK_SYMBOL_PS = 25000;
  localparam longint OUT_BIT_PS     = 2000;
  localparam longint SPI_HALF_PS    = 40000;
  localparam int     LINKS          = 36;

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;

  // --------------------------------------------------------------------------
  // Shared state
  // --------------------------------------------------------------------------
  // zero_ps is the absolute time of the ref_clk edge on which the first RESET
  // zeros the timestamp. It stays 0 until the setup is done.
  longint zero_ps     = 0;
  longint zero_edge   = 0;
  bit     setup_done  = 0;
  int     record_fd   = 0;
  bit [2:0] lock_taps = '0;

  // --------------------------------------------------------------------------
  // 8b/10b encoder
  // --------------------------------------------------------------------------
  // Code groups keep bit a, which is sent first, in bit 9. Running disparity
  // is 0 for negative and 1 for positive.
  function automatic logic [5:0] six_negative(input logic [4:0] value);
    case (value)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;  5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;  5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;  5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;  5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;  5'd14: return 6'b011100;
      5'd15: return 6'b010111;  5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;  5'd20: return 6'b001011;
      5'd21: return 6'b101010;  5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;  5'd26: return 6'b010110;
      5'd27: return 6'b110110;  5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_negative(input logic [2:0] value, input bit control, input bit alternate);
    if (control) begin
      case (value)
        3'd0: return 4'b1011;  3'd1: return 4'b0110;  3'd2: return 4'b1010;  3'd3: return 4'b1100;
        3'd4: return 4'b1101;  3'd5: return 4'b0101;  3'd6: return 4'b1001;  default: return 4'b0111;
      endcase
    end
    case (value)
      3'd0: return 4'b1011;  3'd1: return 4'b1001;  3'd2: return 4'b0101;  3'd3: return 4'b1100;
      3'd4: return 4'b1101;  3'd5: return 4'b1010;  3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += bits[i];
    return count;
  endfunction

  // Returns {disparity after, code group}.
  function automatic logic [10:0] encode(input logic [7:0] value, input bit control, input bit rd_in);
    logic [5:0] six;
    logic [3:0] four;
    bit         rd;
    bit         alternate;
    rd  = rd_in;
    six = (control && value[4:0] == 5'd28) ? 6'b001111 : six_negative(value[4:0]);
    if (rd && (ones({4'b0, six}, 6) != 3 || six == 6'b111000)) six = ~six;
    if (ones({4'b0, six}, 6) != 3) rd = (ones({4'b0, six}, 6) > 3);
    alternate = (!rd && (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20)) ||
                ( rd && (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14));
    four = four_negative(value[7:5], control, alternate);
    if (rd && (ones({6'b0, four}, 4) != 2 || control || four == 4'b1100)) four = ~four;
    if (ones({6'b0, four}, 4) != 2) rd = (ones({6'b0, four}, 4) > 2);
    return {rd, six, four};
  endfunction

  // --------------------------------------------------------------------------
  // 8b/10b decoder table
  // --------------------------------------------------------------------------
  // Entry bits: 8 valid with negative disparity, 9 valid with positive
  // disparity, 10 control, 7:0 byte.
  logic [11:0] decode_table [1024];
  bit          decode_ready = 0;

  function automatic bit is_control(input logic [7:0] value);
    return value == 8'h1C || value == 8'h3C || value == 8'h5C || value == 8'h7C || value == 8'h9C ||
           value == 8'hBC || value == 8'hDC || value == 8'hFC || value == 8'hF7 || value == 8'hFB ||
           value == 8'hFD || value == 8'hFE;
  endfunction

  function automatic void build_decode_table();
    logic [10:0] code;
    if (decode_ready) return;
    for (int i = 0; i < 1024; i++) decode_table[i] = '0;
    for (int control = 0; control < 2; control++) begin
      for (int value = 0; value < 256; value++) begin
        if (control == 1 && !is_control(value[7:0])) continue;
        for (int rd = 0; rd < 2; rd++) begin
          code = encode(value[7:0], control[0], rd[0]);
          decode_table[code[9:0]][7:0]   = value[7:0];
          decode_table[code[9:0]][10]    = control[0];
          decode_table[code[9:0]][8 + rd] = 1'b1;
        end
      end
    end
    decode_ready = 1;
  endfunction

  // Returns {disparity after, code error, disparity error, control, byte}.
  // A balanced group keeps the disparity and any other group sets it to its
  // own sign. An invalid group keeps the disparity.
  function automatic logic [11:0] decode(input logic [9:0] code, input bit rd);
    logic [11:0] entry;
    bit          after;
    entry = decode_table[code];
    if (entry[9:8] == 2'b00) return {rd, 1'b1, 1'b0, 1'b0, 8'h00};
    after = ones(code, 10) == 5 ? rd : ones(code, 10) > 5;
    return {after, 1'b0, !entry[8 + rd], entry[10], entry[7:0]};
  endfunction

  function automatic bit is_comma(input logic [9:0] code);
    return code[9:3] == 7'b0011111 || code[9:3] == 7'b1100000;
  endfunction

  // --------------------------------------------------------------------------
  // Files
  // --------------------------------------------------------------------------
  function automatic string stimulus_file(input string name);
    string directory;
    if (!$value$plusargs("stimulus=%s", directory)) directory = ".";
    return {directory, "/", name};
  endfunction

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------
  function automatic void note(input string text);
    if (record_fd != 0) $fdisplay(record_fd, "M %0d %s", $time, text);
  endfunction

  function automatic void error(input string text);
    if (record_fd != 0) $fdisplay(record_fd, "E %0d %s", $time, text);
    $display("[%0t] tb error: %s", $time, text);
  endfunction

endpackage
