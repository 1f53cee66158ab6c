// ============================================================================
// clock_reset.sv
// Reference buffer, PLLs, edge clocks and start-up resets
// ============================================================================

module clock_reset #(
    parameter int POWER_UP_CYCLES = 1024
) (
    input  logic ref_clk_pad,

    output logic ref_clk,
    output logic power_up_reset,
    output logic power_up_reset_ref,

    output logic rx_eclk_l,
    output logic rx_clk_l,
    output logic rx_lock_l,
    output logic rx_ddr_reset_l,

    output logic rx_eclk_r_bank2,
    output logic rx_eclk_r_bank3,
    output logic rx_clk_r,
    output logic rx_lock_r,
    output logic rx_ddr_reset_r,

    output logic sort_clk,
    output logic tx_eclk,
    output logic tx_clk,
    output logic core_lock,
    output logic tx_ddr_reset
);

    // ------------------------------------------------------------------------
    // Reference input
    // ------------------------------------------------------------------------

    DCCA ref_global (
        .CLKI (ref_clk_pad),
        .CE   (1'b1),
        .CLKO (ref_clk)
    );

    // ------------------------------------------------------------------------
    // Power-up reset
    // ------------------------------------------------------------------------

    localparam int POWER_UP_BITS = $clog2(POWER_UP_CYCLES + 1);

    // The initial values come from configuration, as the image has no reset pin.
    // The hold starts low and rises on the first ref_clk edge, so that every
    // reset synchronizer sees an asserting edge in simulation as well. In the
    // device the synchronizers already start set from configuration.
    /* verilator lint_off PROCASSINIT */
    logic [POWER_UP_BITS-1:0] power_up_count = '0;
    logic                     power_up_hold  = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge ref_clk) begin
        if (power_up_count != POWER_UP_BITS'(POWER_UP_CYCLES))
            power_up_count <= power_up_count + 1'b1;
        power_up_hold <= (power_up_count != POWER_UP_BITS'(POWER_UP_CYCLES));
    end

    assign power_up_reset = power_up_hold;

    // The ref_clk domain's resets take their own counter and hold, equal to
    // the shared one cycle for cycle. The shared hold also drives the PLLs and
    // start sequencers at the device edges, and its route back to the ref_clk
    // reset synchronizer was timed as a ref_clk path of 5.5 ns.

    /* verilator lint_off PROCASSINIT */
    logic [POWER_UP_BITS-1:0] ref_hold_count = '0;
    logic                     ref_hold       = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge ref_clk) begin
        if (ref_hold_count != POWER_UP_BITS'(POWER_UP_CYCLES))
            ref_hold_count <= ref_hold_count + 1'b1;
        ref_hold <= (ref_hold_count != POWER_UP_BITS'(POWER_UP_CYCLES));
    end

    assign power_up_reset_ref = ref_hold;

    // Each start-up sequencer takes its own counter and hold as well, equal
    // to the shared one cycle for cycle, so that the placer can keep them
    // beside the sequencer at its edge clock. With the shared hold, the route
    // across the device to the tx sequencer's reset was timed as a ref_clk
    // path of 8.52 ns at speed grade 7. The I/O testbench checks every copy
    // against the shared hold in every cycle.
    localparam int STARTS = 3;

    logic [STARTS-1:0] start_hold;

    for (genvar k = 0; k < STARTS; k++) begin : start_power_up
        /* verilator lint_off PROCASSINIT */
        (* keep *) logic [POWER_UP_BITS-1:0] count = '0;
        (* keep *) logic                     hold  = 1'b0;
        /* verilator lint_on PROCASSINIT */

        always_ff @(posedge ref_clk) begin
            if (count != POWER_UP_BITS'(POWER_UP_CYCLES))
                count <= count + 1'b1;
            hold <= (count != POWER_UP_BITS'(POWER_UP_CYCLES));
        end

        assign start_hold[k] = hold;
    end

    // ------------------------------------------------------------------------
    // PLLs
    // ------------------------------------------------------------------------

    logic rx_pll_l;
    logic rx_pll_r;
    logic tx_pll;
    logic feedback_l;
    logic feedback_r;
    logic feedback_core;
    logic [4:0] unused_rx_l;
    logic [4:0] unused_rx_r;
    logic [3:0] unused_core;

    // Sites are fixed so that each PLL reaches the ECLKSYNCB of its own side
    // over dedicated wires, and PLL_CORE takes ref_clk straight from its PCLK
    // pin. The loop-filter attributes are the values the vendor tools write,
    // because nextpnr leaves them at zero otherwise.
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (8),
        .CLKOP_DIV    (4),
        .CLKOP_CPHASE (3),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("INT_OP"),
        .PLLRST_ENA   ("ENABLED")
    ) pll_rx_l (
        .CLKI         (ref_clk),
        .CLKFB        (feedback_l),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (power_up_hold),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (rx_pll_l),
        .CLKOS        (unused_rx_l[0]),
        .CLKOS2       (unused_rx_l[1]),
        .CLKOS3       (unused_rx_l[2]),
        .LOCK         (rx_lock_l),
        .INTLOCK      (unused_rx_l[3]),
        .REFCLK       (unused_rx_l[4]),
        .CLKINTFB     (feedback_l)
    );

    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (8),
        .CLKOP_DIV    (4),
        .CLKOP_CPHASE (3),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("INT_OP"),
        .PLLRST_ENA   ("ENABLED")
    ) pll_rx_r (
        .CLKI         (ref_clk),
        .CLKFB        (feedback_r),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (power_up_hold),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (rx_pll_r),
        .CLKOS        (unused_rx_r[0]),
        .CLKOS2       (unused_rx_r[1]),
        .CLKOS3       (unused_rx_r[2]),
        .LOCK         (rx_lock_r),
        .INTLOCK      (unused_rx_r[3]),
        .REFCLK       (unused_rx_r[4]),
        .CLKINTFB     (feedback_r)
    );

    logic sort_pll;

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (2),
        .CLKOP_DIV    (3),
        .CLKOS_DIV    (9),
        .CLKOP_CPHASE (2),
        .CLKOP_FPHASE (0),
        .CLKOS_CPHASE (8),
        .CLKOS_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("INT_OP"),
        .PLLRST_ENA   ("ENABLED")
    ) pll_core (
        .CLKI         (ref_clk_pad),
        .CLKFB        (feedback_core),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (power_up_hold),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (tx_pll),
        .CLKOS        (sort_pll),
        .CLKOS2       (unused_core[0]),
        .CLKOS3       (unused_core[1]),
        .LOCK         (core_lock),
        .INTLOCK      (unused_core[2]),
        .REFCLK       (unused_core[3]),
        .CLKINTFB     (feedback_core)
    );

    DCCA sort_global (
        .CLKI (sort_pll),
        .CE   (1'b1),
        .CLKO (sort_clk)
    );

    // ------------------------------------------------------------------------
    // Edge clocks and dividers
    // ------------------------------------------------------------------------

    logic rx_stop_l;
    logic rx_stop_r;
    logic tx_stop;

    // One ECLKSYNCB in bank 7 drives banks 7 and 6 over the neighbour edge
    // clock, so both left banks and the divider see the same edge clock.
    ECLKSYNCB rx_sync_l (
        .ECLKI (rx_pll_l),
        .STOP  (rx_stop_l),
        .ECLKO (rx_eclk_l)
    );

    CLKDIVF #(
        .DIV ("2.0"),
        .GSR ("DISABLED")
    ) rx_divider_l (
        .CLKI    (rx_eclk_l),
        .RST     (rx_ddr_reset_l),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_clk_l)
    );

    // The right side needs one ECLKSYNCB per bank. tx_eclk takes ECLK0 of
    // bank 3 first, so the receive clock lands on ECLK0 in bank 2 and ECLK1 in
    // bank 3, and one buffer cannot drive both. The divider divides the bank 3
    // copy to keep its index free of the transmit divider in either order.
    ECLKSYNCB rx_sync_r_bank2 (
        .ECLKI (rx_pll_r),
        .STOP  (rx_stop_r),
        .ECLKO (rx_eclk_r_bank2)
    );

    ECLKSYNCB rx_sync_r_bank3 (
        .ECLKI (rx_pll_r),
        .STOP  (rx_stop_r),
        .ECLKO (rx_eclk_r_bank3)
    );

    CLKDIVF #(
        .DIV ("2.0"),
        .GSR ("DISABLED")
    ) rx_divider_r (
        .CLKI    (rx_eclk_r_bank3),
        .RST     (rx_ddr_reset_r),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_clk_r)
    );

    ECLKSYNCB tx_sync (
        .ECLKI (tx_pll),
        .STOP  (tx_stop),
        .ECLKO (tx_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0"),
        .GSR ("DISABLED")
    ) tx_divider (
        .CLKI    (tx_eclk),
        .RST     (tx_ddr_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (tx_clk)
    );

    // ------------------------------------------------------------------------
    // Start-up sequencers
    // ------------------------------------------------------------------------

    edge_clock_start rx_start_l (
        .clock     (ref_clk),
        .reset     (start_hold[0]),
        .pll_lock  (rx_lock_l),
        .eclk_stop (rx_stop_l),
        .ddr_reset (rx_ddr_reset_l)
    );

    edge_clock_start rx_start_r (
        .clock     (ref_clk),
        .reset     (start_hold[1]),
        .pll_lock  (rx_lock_r),
        .eclk_stop (rx_stop_r),
        .ddr_reset (rx_ddr_reset_r)
    );

    edge_clock_start tx_start (
        .clock     (ref_clk),
        .reset     (start_hold[2]),
        .pll_lock  (core_lock),
        .eclk_stop (tx_stop),
        .ddr_reset (tx_ddr_reset)
    );

endmodule
