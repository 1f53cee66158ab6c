// ============================================================================
// EHXPLLL.sv
// Behavioural model of the ECP5 PLL with ideal outputs
// ============================================================================

`timescale 1ps / 1ps

// The model measures the phase-detector period (CLKI_DIV input cycles) and
// spreads 2 x CLKFB_DIV x (divider of FEEDBK_PATH) half VCO periods evenly over
// each detector period, so the outputs stay locked to CLKI without drift.
// Each output toggles every DIV half periods. CPHASE = DIV - 1 is zero phase,
// and every CPHASE step beyond that delays the output by one VCO period.
// SIM_PHASE_PS or +pll_phase_ps=N delays every output by N ps. LOCK rises
// SIM_LOCK_NS (or +pll_lock_ns=N) after the outputs start, and the outputs
// stop and LOCK falls when CLKI stops for three input periods or RST is
// high with PLLRST_ENA "ENABLED". A testbench can drive lock_loss high,
// through a bound module, to hold LOCK low while the outputs keep running,
// as a loss of lock that the image must treat as a reset of the domains
// behind the PLL. Undriven, it leaves LOCK alone. CLKFB, the dynamic phase
// ports, STDBY and the ENCLKx ports are not modelled, and CLKFB is assumed
// to be connected as FEEDBK_PATH names it.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED",
    parameter SIM_PHASE_PS     = 0,
    parameter SIM_LOCK_NS      = 5000
) (
    input      CLKI,
    input      CLKFB,
    input      PHASESEL1,
    input      PHASESEL0,
    input      PHASEDIR,
    input      PHASESTEP,
    input      PHASELOADREG,
    input      STDBY,
    input      PLLWAKESYNC,
    input      RST,
    input      ENCLKOP,
    input      ENCLKOS,
    input      ENCLKOS2,
    input      ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output     LOCK,
    output     INTLOCK,
    output     REFCLK,
    output     CLKINTFB
);

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    integer divider   [0:3];
    integer phase     [0:3];
    integer enabled   [0:3];
    integer feedback;
    integer half_steps;
    integer phase_ps;
    integer lock_ps;
    integer index;

    wire reset_active = (PLLRST_ENA == "ENABLED") && (RST === 1'b1);

    // Lock loss driven by a testbench
    reg  locked;
    /* verilator lint_off UNDRIVEN */
    wire lock_loss;
    /* verilator lint_on UNDRIVEN */

    assign LOCK = locked && lock_loss !== 1'b1;

    function automatic integer zero_phase(input integer cphase, input integer fphase, input integer div);
        zero_phase = 2 * (cphase - (div - 1)) + (fphase + 2) / 4;
    endfunction

    initial begin
        divider[0] = CLKOP_DIV;
        divider[1] = CLKOS_DIV;
        divider[2] = CLKOS2_DIV;
        divider[3] = CLKOS3_DIV;
        phase[0]   = zero_phase(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV);
        phase[1]   = zero_phase(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV);
        phase[2]   = zero_phase(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV);
        phase[3]   = zero_phase(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV);
        enabled[0] = (CLKOP_ENABLE == "ENABLED");
        enabled[1] = (CLKOS_ENABLE == "ENABLED");
        enabled[2] = (CLKOS2_ENABLE == "ENABLED");
        enabled[3] = (CLKOS3_ENABLE == "ENABLED");

        if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP")
            feedback = CLKOP_DIV;
        else if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
            feedback = CLKOS_DIV;
        else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
            feedback = CLKOS2_DIV;
        else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
            feedback = CLKOS3_DIV;
        else begin
            feedback = 1;
            $fatal(1, "%m: FEEDBK_PATH \"%0s\" is not modelled", FEEDBK_PATH);
        end
        half_steps = 2 * CLKFB_DIV * feedback;

        for (index = 0; index < 4; index = index + 1)
            if (divider[index] < 1 || divider[index] > 128)
                $fatal(1, "%m: output divider %0d out of range", divider[index]);
        if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
            $fatal(1, "%m: CLKI_DIV or CLKFB_DIV out of range");

        if (!$value$plusargs("pll_phase_ps=%d", phase_ps))
            phase_ps = SIM_PHASE_PS;
        if ($value$plusargs("pll_lock_ns=%d", lock_ps))
            lock_ps = lock_ps * 1000;
        else
            lock_ps = SIM_LOCK_NS * 1000;

        {CLKOP, CLKOS, CLKOS2, CLKOS3, locked} = 5'b00000;
    end

    // ------------------------------------------------------------------------
    // Phase detector period
    // ------------------------------------------------------------------------

    integer input_count;
    integer detector_count;
    time    input_edge;
    time    input_period;
    time    detector_edge;
    time    detector_period;

    initial begin
        input_count     = 0;
        detector_count  = 0;
        input_edge      = 0;
        input_period    = 0;
        detector_edge   = 0;
        detector_period = 0;
    end

    // Blocking updates, so the divider process sees the edge time and the
    // period before it sees the new count.
    always @(posedge CLKI or posedge reset_active) begin
        if (reset_active) begin
            input_count     = 0;
            input_edge      = 0;
            input_period    = 0;
            detector_edge   = 0;
            detector_period = 0;
        end else begin
            // A gap of more than three periods restarts the measurement
            if (input_edge != 0 && input_period != 0 && ($time - input_edge) > 3 * input_period) begin
                input_count     = 0;
                input_period    = 0;
                detector_edge   = 0;
                detector_period = 0;
            end else if (input_edge != 0) begin
                input_period = $time - input_edge;
            end
            input_edge = $time;
            if (input_count % CLKI_DIV == 0) begin
                if (detector_edge != 0) begin
                    detector_period = $time - detector_edge;
                    detector_edge   = $time;
                    detector_count  = detector_count + 1;
                end else begin
                    detector_edge = $time;
                end
            end
            input_count = input_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // VCO and output dividers
    // ------------------------------------------------------------------------

    reg     [3:0] outputs;
    reg           running;
    integer       served;
    integer       step;
    integer       total_steps;
    time          start;
    time          period;
    time          target;
    time          run_start;
    real          vco_mhz;

    initial begin
        outputs     = 4'b0000;
        running     = 1'b0;
        served      = 0;
        total_steps = 0;
        run_start   = 0;
    end

    // Input watchdog
    reg lost;

    initial lost = 1'b0;

    always begin
        #(1000);
        lost = reset_active || input_period == 0 || ($time - input_edge) > 3 * input_period;
    end

    task automatic stop;
        begin
            outputs = 4'b0000;
            running = 1'b0;
            locked  = 1'b0;
        end
    endtask

    initial begin
        forever begin
            wait (detector_count != served || ((lost || reset_active) && running));
            if (reset_active || (lost && detector_count == served)) begin
                stop();
            end else begin
                served = detector_count;
                start  = detector_edge;
                period = detector_period;
                if (!running) begin
                    running     = 1'b1;
                    run_start   = $time;
                    total_steps = 0;
                    vco_mhz     = 1.0e6 * half_steps / (2.0 * period);
                    if (vco_mhz < 400.0 || vco_mhz > 800.0)
                        $error("%m: VCO at %0.1f MHz, outside 400 to 800 MHz", vco_mhz);
                end
                for (step = 0; step < half_steps; step = step + 1) begin
                    target = start + (step * period) / half_steps;
                    if (target > $time)
                        #(target - $time);
                    if (reset_active || detector_count != served)
                        break;
                    for (index = 0; index < 4; index = index + 1)
                        if (enabled[index] != 0 &&
                            ((total_steps - phase[index]) % divider[index] + divider[index]) % divider[index] == 0)
                            outputs[index] = ~outputs[index];
                    total_steps = total_steps + 1;
                    if (!locked && ($time - run_start) >= lock_ps)
                        locked = 1'b1;
                end
            end
        end
    end

    // Output phase offset, as transport delay
    always @(outputs[0]) CLKOP  <= #(phase_ps) outputs[0];
    always @(outputs[1]) CLKOS  <= #(phase_ps) outputs[1];
    always @(outputs[2]) CLKOS2 <= #(phase_ps) outputs[2];
    always @(outputs[3]) CLKOS3 <= #(phase_ps) outputs[3];

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = (FEEDBK_PATH == "INT_OS")  ? outputs[1] :
                      (FEEDBK_PATH == "INT_OS2") ? outputs[2] :
                      (FEEDBK_PATH == "INT_OS3") ? outputs[3] : outputs[0];

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
