// ============================================================================
// place_top.sv
// Placement test top for the I/O and clock cells
// ============================================================================

module place_top (
    input  logic        ref_clk,
    input  logic [35:0] link_rx,
    output logic [2:0]  out_tx,
    input  logic        rc_in,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso
);

    logic clock;
    logic unused_power_up_reset;
    logic unused_power_up_reset_ref;
    logic rx_eclk_l, rx_clk_l, rx_lock_l, rx_ddr_reset_l;
    logic rx_eclk_r_bank2, rx_eclk_r_bank3, rx_clk_r, rx_lock_r, rx_ddr_reset_r;
    logic sort_clk, tx_eclk, tx_clk, core_lock, tx_ddr_reset;

    clock_reset clocks (
        .ref_clk_pad    (ref_clk),
        .ref_clk        (clock),
        .power_up_reset (unused_power_up_reset),
        .power_up_reset_ref (unused_power_up_reset_ref),
        .rx_eclk_l      (rx_eclk_l),
        .rx_clk_l       (rx_clk_l),
        .rx_lock_l      (rx_lock_l),
        .rx_ddr_reset_l (rx_ddr_reset_l),
        .rx_eclk_r_bank2 (rx_eclk_r_bank2),
        .rx_eclk_r_bank3 (rx_eclk_r_bank3),
        .rx_clk_r       (rx_clk_r),
        .rx_lock_r      (rx_lock_r),
        .rx_ddr_reset_r (rx_ddr_reset_r),
        .sort_clk       (sort_clk),
        .tx_eclk        (tx_eclk),
        .tx_clk         (tx_clk),
        .core_lock      (core_lock),
        .tx_ddr_reset   (tx_ddr_reset)
    );

    // ------------------------------------------------------------------------
    // Link inputs
    // ------------------------------------------------------------------------

    logic [3:0] data      [36];
    logic       limit     [36];
    logic [2:0] control_l;
    logic [2:0] control_r;
    logic [3:0] signature_l;
    logic [3:0] signature_r;

    always_ff @(posedge rx_clk_l)
        control_l <= control_l + 3'd1;

    always_ff @(posedge rx_clk_r)
        control_r <= control_r + 3'd3;

    for (genvar link = 0; link < 36; link++) begin : links
        logic [2:0] control;

        if (link < 18) begin : left
            always_ff @(posedge rx_clk_l)
                control <= control_l ^ 3'(link);

            link_input receiver (
                .pad             (link_rx[link]),
                .eclk            (rx_eclk_l),
                .sclk            (rx_clk_l),
                .ddr_reset       (rx_ddr_reset_l),
                .delay_load_n    (control[0]),
                .delay_move      (control[1]),
                .delay_direction (control[2]),
                .delay_limit     (limit[link]),
                .data            (data[link])
            );
        end else begin : right
            always_ff @(posedge rx_clk_r)
                control <= control_r ^ 3'(link);

            link_input receiver (
                .pad             (link_rx[link]),
                .eclk            (link < 28 ? rx_eclk_r_bank2 : rx_eclk_r_bank3),
                .sclk            (rx_clk_r),
                .ddr_reset       (rx_ddr_reset_r),
                .delay_load_n    (control[0]),
                .delay_move      (control[1]),
                .delay_direction (control[2]),
                .delay_limit     (limit[link]),
                .data            (data[link])
            );
        end
    end

    always_ff @(posedge rx_clk_l) begin
        logic [3:0] fold;
        fold = '0;
        for (int link = 0; link < 18; link++)
            fold ^= data[link] ^ {3'b000, limit[link]};
        signature_l <= fold;
    end

    always_ff @(posedge rx_clk_r) begin
        logic [3:0] fold;
        fold = '0;
        for (int link = 18; link < 36; link++)
            fold ^= data[link] ^ {3'b000, limit[link]};
        signature_r <= fold;
    end

    // ------------------------------------------------------------------------
    // Output lanes
    // ------------------------------------------------------------------------

    logic [15:0] pattern;
    logic [1:0]  tx_reset;

    always_ff @(posedge tx_clk or posedge tx_ddr_reset)
        if (tx_ddr_reset)
            tx_reset <= 2'b11;
        else
            tx_reset <= {tx_reset[0], 1'b0};

    always_ff @(posedge tx_clk)
        if (tx_reset[1])
            pattern <= 16'h0001;
        else
            pattern <= {pattern[14:0], pattern[15] ^ pattern[14] ^ pattern[12] ^ pattern[3]};

    for (genvar lane = 0; lane < 3; lane++) begin : lanes
        lane_output transmitter (
            .eclk      (tx_eclk),
            .sclk      (tx_clk),
            .ddr_reset (tx_ddr_reset),
            .data      (pattern[4*lane +: 4]),
            .pad       (out_tx[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Observation on ref_clk
    // ------------------------------------------------------------------------

    logic [3:0] sync_l [2];
    logic [3:0] sync_r [2];
    logic [1:0] lock_sync;
    logic [3:0] sort_count;
    logic       rc_bit;
    logic       miso;

    always_ff @(posedge sort_clk)
        sort_count <= sort_count + 4'd1;

    always_ff @(posedge clock) begin
        sync_l[0] <= signature_l;
        sync_l[1] <= sync_l[0];
        sync_r[0] <= signature_r;
        sync_r[1] <= sync_r[0];
        lock_sync <= {lock_sync[0], rx_lock_l & rx_lock_r & core_lock};
        rc_bit    <= rc_in;
        miso      <= ^{sync_l[1], sync_r[1], lock_sync[1], rc_bit, spi_sck, spi_cs_n, spi_mosi,
                       sort_count[3]};
    end

    assign spi_miso = miso;

endmodule
