// ============================================================================
// parser_flags_harness.sv
// Frame parser and 8b/10b decoder with free inputs
// ============================================================================

module parser_flags_harness (
  input  logic       clk,
  input  logic       rst,
  input  logic       link_up,
  input  logic       link_enabled,
  input  logic       symbol_valid,
  input  logic [7:0] symbol_data,
  input  logic       symbol_is_k,
  input  logic       symbol_error,
  input  logic       code_valid,
  input  logic [9:0] code
);

  frame_parser parser (
    .clk                  (clk),
    .rst                  (rst),
    .link_up              (link_up),
    .link_enabled         (link_enabled),
    .symbol_valid         (symbol_valid),
    .symbol_data          (symbol_data),
    .symbol_is_k          (symbol_is_k),
    .symbol_error         (symbol_error),
    .hit_valid            (),
    .hit_data             (),
    .hit_damaged          (),
    .frame_event          (),
    .protocol_error_event (),
    .lost_frames_event    (),
    .lost_frames          ()
  );

  decoder_8b10b decoder (
    .clk               (clk),
    .reset             (rst),
    .enable            (code_valid),
    .code              (code),
    .data              (),
    .is_k              (),
    .code_error        (),
    .disparity_error   (),
    .error             (),
    .running_disparity ()
  );

  // The reset is asserted in the first cycle, and symbols come at most every
  // other cycle, as from the link receiver
  logic started = 1'b0;
  logic symbol_before = 1'b0;

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    symbol_before <= symbol_valid;
  end

  always_comb begin
    if (!started)
      assume (rst);
    assume (!(symbol_valid && symbol_before));
  end

endmodule
