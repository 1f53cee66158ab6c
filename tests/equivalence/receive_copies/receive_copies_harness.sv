// ============================================================================
// receive_copies_harness.sv
// Receive side with free inputs, reset in the first cycle
// ============================================================================

module receive_copies_harness #(
  parameter int LINKS  = 18,
  parameter int GROUPS = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    por,
  input  logic [LINKS*4-1:0]      rx_bits,
  input  logic [GROUPS-1:0][15:0] now,
  input  logic [GROUPS-1:0]       now_young,
  input  logic [GROUPS-1:0]       now_epoch,
  input  logic [GROUPS-1:0]       now_valid,
  input  logic                    snapshot,
  input  logic                    sort_in_reset,
  input  logic [LINKS-1:0]        fifo_full,
  input  logic                    bus_request,
  input  logic                    bus_write,
  input  logic [14:0]             bus_address,
  input  logic [31:0]             bus_write_data
);

  // The link copies of the resets are the resets themselves, as in the image
  logic [LINKS-1:0]    link_rst;
  assign link_rst = {LINKS{rst}};
  logic [GROUPS-1:0]   group_por;
  assign group_por = {GROUPS{por}};

  logic [LINKS-1:0]    delay_load_n;
  logic [LINKS-1:0]    delay_move;
  logic [LINKS-1:0]    delay_direction;
  logic [LINKS-1:0]    fifo_write;
  logic [LINKS*36-1:0] fifo_data;
  logic                bus_done;
  logic [31:0]         bus_read_data;

  receive_side #(
    .LINKS  (LINKS),
    .GROUPS (GROUPS)
  ) dut (.*);

  // Both resets are asserted in the first cycle and may come again at any
  // time. The properties are the assertions under FORMAL in the side.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (rst && por);

endmodule
