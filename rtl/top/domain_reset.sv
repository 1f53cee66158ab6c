// ============================================================================
// domain_reset.sv
// Power-up and domain resets of one clock domain
// ============================================================================

module domain_reset #(
    parameter int SOFT_STAGES = 2,
    // Identical copies of each reset, so that no one net reaches every
    // register of the domain
    parameter int POR_COPIES  = 1,
    parameter int RST_COPIES  = 1
) (
    input  logic                  clk,
    input  logic                  power_up,
    input  logic                  clock_bad,
    input  logic                  soft_request,
    output logic [POR_COPIES-1:0] por,
    output logic [RST_COPIES-1:0] rst
);

    if (SOFT_STAGES == 1 || SOFT_STAGES < 0) begin : stages_check
        $error("domain_reset SOFT_STAGES must be 0 or at least 2");
    end
    if (POR_COPIES < 1 || RST_COPIES < 1) begin : copies_check
        $error("domain_reset needs at least one copy of each reset");
    end

    reset_sync #(
        .SOURCES (1),
        .COPIES  (POR_COPIES)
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
    logic                  sync_reset_stages;
    (* keep *)
    logic [RST_COPIES-1:0] sync_reset_stages_last;
    logic                  hard_reset;

    assign hard_reset = power_up || clock_bad;

    always_ff @(posedge clk or posedge hard_reset)
        if (hard_reset)     sync_reset_stages <= 1'b1;
        else if (soft_seen) sync_reset_stages <= 1'b1;
        else                sync_reset_stages <= 1'b0;

    // The second stage is copied, each copy kept apart in synthesis
    for (genvar k = 0; k < RST_COPIES; k++) begin : last
        (* keep *)
        always_ff @(posedge clk or posedge hard_reset)
            if (hard_reset)     sync_reset_stages_last[k] <= 1'b1;
            else if (soft_seen) sync_reset_stages_last[k] <= 1'b1;
            else                sync_reset_stages_last[k] <= sync_reset_stages;
    end

    assign rst = sync_reset_stages_last;

`ifndef SYNTHESIS
    // Every copy is the same register
    always_ff @(posedge clk)
        assert (rst == {RST_COPIES{rst[0]}} && por == {POR_COPIES{por[0]}})
            else $error("domain_reset copies disagree: por %b rst %b", por, rst);
`endif

endmodule
