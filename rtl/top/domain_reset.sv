// ============================================================================
// domain_reset.sv
// Power-up and domain resets of one clock domain
// ============================================================================

module domain_reset #(
    parameter int SOFT_STAGES = 2
) (
    input  logic clk,
    input  logic power_up,
    input  logic clock_bad,
    input  logic soft_request,
    output logic por,
    output logic rst
);

    if (SOFT_STAGES == 1 || SOFT_STAGES < 0) begin : stages_check
        $error("domain_reset SOFT_STAGES must be 0 or at least 2");
    end

    reset_sync #(
        .SOURCES (1)
    ) power_up_sync (
        .clk       (clk),
        .reset_in  (power_up),
        .reset_out (por)
    );

    // ------------------------------------------------------------------------
    // Soft request on this clock
    // ------------------------------------------------------------------------

    // The soft reset sets the domain reset on an edge of this clock, so the
    // registers it clears change at a known point of the cycle. Power-up and
    // a clock loss still set it at once.

    logic soft_seen;

    if (SOFT_STAGES > 0) begin : soft_sync
        (* async_reg = "true" *)
        logic [SOFT_STAGES-1:0] sync_soft;

        always_ff @(posedge clk or posedge power_up)
            if (power_up) sync_soft <= '0;
            else          sync_soft <= {sync_soft[SOFT_STAGES-2:0], soft_request};

        assign soft_seen = sync_soft[SOFT_STAGES-1];
    end else begin : soft_direct
        assign soft_seen = soft_request;
    end

    // ------------------------------------------------------------------------
    // Domain reset
    // ------------------------------------------------------------------------

    (* keep *)
    logic [1:0] sync_reset_stages;
    logic       hard_reset;

    assign hard_reset = power_up || clock_bad;

    always_ff @(posedge clk or posedge hard_reset)
        if (hard_reset)     sync_reset_stages <= '1;
        else if (soft_seen) sync_reset_stages <= '1;
        else                sync_reset_stages <= {sync_reset_stages[0], 1'b0};

    assign rst = sync_reset_stages[1];

endmodule
