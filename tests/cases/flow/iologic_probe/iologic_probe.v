// ============================================================================
// iologic_probe.v
// Input cell to output cell through a LUT chain
// ============================================================================

module iologic_probe (
    input  clk,
    input  d,
    output q
);

    wire [1:0] sample;

    IDDRX1F capture (
        .D (d), .SCLK (clk), .RST (1'b0), .Q0 (sample[0]), .Q1 (sample[1])
    );

    // LUT chain, so that the path between the cells is the critical one
    (* keep *) wire [6:0] chain;
    assign chain[0] = sample[0] ^ sample[1];

    genvar i;
    for (i = 0; i < 6; i = i + 1) begin : stage
        (* keep *) LUT4 #(.INIT(16'h6666)) gate (
            .A (chain[i]), .B (sample[i % 2]), .C (1'b0), .D (1'b0), .Z (chain[i+1])
        );
    end

    ODDRX1F drive (
        .D0 (chain[6]), .D1 (chain[3]), .SCLK (clk), .RST (1'b0), .Q (q)
    );

endmodule
