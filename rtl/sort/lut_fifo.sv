// ============================================================================
// lut_fifo.sv
// Single-clock first-word-fall-through FIFO in distributed RAM
// ============================================================================

module lut_fifo #(
  parameter int WIDTH           = 8,
  parameter int DEPTH_LOG2      = 4,
  parameter bit REGISTERED_HEAD = 1'b0
) (
  input  logic                  clk,
  // The reset is also sampled by the simulation assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [DEPTH_LOG2:0]   level
);

  logic [WIDTH-1:0]      memory [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;

  // Push when full and pop when empty are caller errors and are not guarded
  always_ff @(posedge clk)
    if (push)
      memory[write_pointer] <= push_data;

  // The valid flag is a flop of its own, so that a consumer's decision does
  // not start with a compare on the level. The level steps by one, chosen
  // after both carry chains, so that a late pop enters no adder.
  logic [DEPTH_LOG2:0] level_up;
  logic [DEPTH_LOG2:0] level_down;

  assign level_up   = level + 1'b1;
  assign level_down = level - 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      level         <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (push != pop)
        level <= push ? level_up : level_down;
      head_valid <= push || (head_valid && !(pop && level == (DEPTH_LOG2+1)'(1)));
    end

  if (REGISTERED_HEAD) begin : registered
    // The head word sits in flops and the RAM holds the words behind it. A
    // word pushed into an empty or emptying FIFO goes straight to the head,
    // and the read pointer steps over its copy in the RAM.
    // The head loads through its enable with a data select of its own, and
    // the flag that words wait in the RAM is a flop, so that the late pop
    // passes one LUT on the way to each data bit and to the enable.
    logic stored;
    logic head_load;
    logic head_from_memory;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        stored <= 1'b0;
      else if (push != pop)
        stored <= push ? level != '0 : level > (DEPTH_LOG2+1)'(2);

    assign head_load        = pop ? stored || push : push && !head_valid;
    assign head_from_memory = pop && stored;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        read_pointer <= '0;
      else if (head_load)
        read_pointer <= read_pointer + 1'b1;

    always_ff @(posedge clk)
      if (head_load)
        head_data <= head_from_memory ? memory[read_pointer] : push_data;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst)
        assert (stored == (level > (DEPTH_LOG2+1)'(1)))
          else $error("lut_fifo stored flag disagrees with level %0d", level);
`endif
  end else begin : combinational
    always_ff @(posedge clk or posedge rst)
      if (rst)
        read_pointer <= '0;
      else if (pop)
        read_pointer <= read_pointer + 1'b1;

    assign head_data = memory[read_pointer];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(push && !pop && level == (DEPTH_LOG2+1)'(2**DEPTH_LOG2)))
        else $error("lut_fifo push while full");
      assert (!(pop && level == '0))
        else $error("lut_fifo pop while empty");
      assert (head_valid == (level != '0))
        else $error("lut_fifo valid flag disagrees with level %0d", level);
    end
`endif

endmodule
