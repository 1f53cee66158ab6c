// ============================================================================
// async_fifo_fault.sv
// Planted faults around the dual-clock FIFO
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_hold,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  full,
  output logic [DEPTH_LOG2:0]   write_level,

  input  logic                  read_clk,
  input  logic                  read_reset,
  input  logic                  read_hold,
  input  logic                  read_enable,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data,
  output logic [DEPTH_LOG2:0]   read_level,
  input  logic                  discard,
  output logic                  discard_done,
  output logic [DEPTH_LOG2:0]   discard_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int DELAY = 12;

  logic                inner_write_enable;
  logic                inner_read_enable;
  logic                inner_discard;
  logic                original_full;
  logic [DEPTH_LOG2:0] original_write_level;
  logic                original_read_valid;
  logic [WIDTH-1:0]    original_read_data;
  logic [DEPTH_LOG2:0] original_read_level;
  logic                original_discard_done;
  logic                discard_before = 1'b0;
  logic                done_before = 1'b0;

  async_fifo_original #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) original (
    .write_clk     (write_clk),
    .write_reset   (write_reset),
    .write_hold    (write_hold),
    .write_enable  (inner_write_enable),
    .write_data    (write_data),
    .full          (original_full),
    .write_level   (original_write_level),
    .read_clk      (read_clk),
    .read_reset    (read_reset),
    .read_hold     (read_hold),
    .read_enable   (inner_read_enable),
    .read_valid    (original_read_valid),
    .read_data     (original_read_data),
    .read_level    (original_read_level),
    .discard       (inner_discard),
    .discard_done  (original_discard_done),
    .discard_count (discard_count)
  );

  always_ff @(posedge read_clk) begin
    discard_before <= inner_discard;
    done_before <= original_discard_done;
  end

  // Read side requests
`ifdef FAULT_FIFO_DISCARD_AFTER_DISCARD
  assign inner_discard = discard && !discard_before;
`elsif FAULT_FIFO_DISCARD_EMPTY
  assign inner_discard = discard && original_read_level != 0;
`else
  assign inner_discard = discard;
`endif

`ifdef FAULT_FIFO_DISCARD_BLOCKS_READ
  assign inner_read_enable = read_enable && !discard;
`else
  assign inner_read_enable = read_enable;
`endif

  // Read side outputs
`ifdef FAULT_FIFO_DONE_TWO_CYCLES
  assign discard_done = original_discard_done || done_before;
`else
  assign discard_done = original_discard_done;
`endif

`ifdef FAULT_FIFO_VALID_AFTER_DISCARD
  assign read_valid = original_read_valid || original_discard_done;
`else
  assign read_valid = original_read_valid;
`endif

`ifdef FAULT_FIFO_DATA_NOT_HELD
  assign read_data = original_read_valid ? original_read_data : ~original_read_data;
`else
  assign read_data = original_read_data;
`endif

`ifdef FAULT_FIFO_LEVEL_IN_RESET
  assign read_level = read_reset ? 1 : original_read_level;
`else
  assign read_level = original_read_level;
`endif

  // Writes refused by the planted full
  assign inner_write_enable = write_enable && !full;

`ifdef FAULT_FIFO_FULL_NEVER
  assign full = 1'b0;
  assign write_level = original_write_level;
`elsif FAULT_FIFO_ENABLE_PATH
  assign full = original_full || (write_enable && original_write_level == DEPTH - 1);
  assign write_level = original_write_level;
`elsif FAULT_FIFO_SLOW_RELEASE
  // Level and full held back, except that a write always shows at once
  logic [DEPTH_LOG2:0] history [DELAY];
  logic [DEPTH_LOG2:0] written_since [DELAY];
  always_ff @(posedge write_clk) begin
    history[0] <= original_write_level;
    for (int i = 1; i < DELAY; i++) history[i] <= history[i - 1];
  end
  assign write_level = (history[DELAY - 1] > original_write_level) ? history[DELAY - 1] : original_write_level;
  assign full = original_full || write_level == DEPTH;
`else
  assign full = original_full;
  assign write_level = original_write_level;
`endif

endmodule
