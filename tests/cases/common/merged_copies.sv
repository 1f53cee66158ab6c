// ============================================================================
// merged_copies.sv
// Bad input of the register copy check: three copies without keep, which
// synthesis merges into one flip-flop
// ============================================================================

module merged_copies (
  input  logic       clk,
  input  logic       set,
  input  logic       d,
  output logic [2:0] copies
);

  always_ff @(posedge clk or posedge set)
    if (set) copies <= '1;
    else     copies <= {3{d}};

endmodule
