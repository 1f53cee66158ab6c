// ============================================================================
// region_probe.v
// Block RAMs in a region beside free edge RAMs
// ============================================================================

// FEED=1 writes the region's RAMs from the free RAMs, which pulls the free
// RAMs towards the region and the region's RAMs towards the pins.
module region_probe #(
    parameter FEED = 0
) (
    input            clk,
    input      [3:0] din,
    input            we,
    output reg       q,
    output reg       edge_q
);

    reg  [35:0] pipe [0:7];
    reg  [8:0]  addr;
    wire [15:0] folded [0:16];
    wire [15:0] edge_folded [0:12];
    wire [35:0] edge_data [0:11];
    integer k;

    assign folded[0]      = 16'd0;
    assign edge_folded[0] = 16'd0;

    // Write data and address
    always @(posedge clk) begin
        addr    <= addr + 1;
        pipe[0] <= {9{din}};
        for (k = 1; k < 8; k = k + 1)
            pipe[k] <= pipe[k-1] ^ {pipe[k-1][34:0], we};
    end

    // Free RAMs
    genvar i;
    for (i = 0; i < 12; i = i + 1) begin : edge_bank
        reg [35:0] memory [0:511];
        reg [35:0] data;
        always @(posedge clk) begin
            if (we) memory[addr ^ (i + 5)] <= {9{din}} ^ i;
            data <= memory[addr ^ 3];
        end
        assign edge_data[i]      = data;
        assign edge_folded[i+1]  = edge_folded[i] ^ data[15:0] ^ data[35:20];
    end

    // RAMs of the region
    for (i = 0; i < 16; i = i + 1) begin : bank
        reg [35:0] memory [0:511];
        reg [35:0] data;
        always @(posedge clk) begin
            if (we) memory[addr ^ i] <= FEED ? (edge_data[i % 12] ^ pipe[i % 8]) : pipe[i % 8];
            data <= memory[addr];
        end
        assign folded[i+1] = folded[i] ^ data[15:0] ^ data[35:20];
    end

    always @(posedge clk) begin
        q      <= ^folded[16];
        edge_q <= ^edge_folded[12];
    end

endmodule
