// ============================================================================
// reset_case.sv
// One domain for the soft-reset netlist check
// ============================================================================

// KEPT_UNMASKED lets a kept counter read a cleared register directly, and
// SOFT_ASYNC sets the domain reset from the soft level asynchronously.
module reset_case (
    input  logic       clk,
    input  logic       ref_clk,
    input  logic       power_up,
    input  logic       soft_in,
    input  logic       event_in,
    output logic [7:0] count_out
);

    logic soft_level;

    always_ff @(posedge ref_clk or posedge power_up)
        if (power_up) soft_level <= 1'b0;
        else          soft_level <= soft_in;

    logic por_tx;
    logic rst_tx;

`ifdef SOFT_ASYNC
    reset_sync #(.SOURCES (1)) power_up_sync (.clk (clk), .reset_in (power_up), .reset_out (por_tx));
    reset_sync #(.SOURCES (2)) tx_reset (.clk (clk), .reset_in ({power_up, soft_level}), .reset_out (rst_tx));
`else
    domain_reset tx_reset (
        .clk          (clk),
        .power_up     (power_up),
        .clock_bad    (1'b0),
        .soft_request (soft_level),
        .por          (por_tx),
        .rst          (rst_tx)
    );
`endif

    logic event_held;

    always_ff @(posedge clk or posedge rst_tx)
        if (rst_tx) event_held <= 1'b0;
        else        event_held <= event_in;

    logic count_enable;
    logic [7:0] count;

`ifdef KEPT_UNMASKED
    assign count_enable = event_held;
`else
    assign count_enable = event_held && !rst_tx;
`endif

    always_ff @(posedge clk or posedge por_tx)
        if (por_tx)            count <= '0;
        else if (count_enable) count <= count + 8'd1;

    assign count_out = count;

endmodule
