// ============================================================================
// tb_io.sv
// Self-checking testbench of the I/O and clock cells
// ============================================================================

`timescale 1ps / 1ps

// Tasks drive the delay controls with non-blocking assignments, as logic on
// rx_clk would.
/* verilator lint_off INITIALDLY */
module tb_io;

    localparam longint REF_HALF_PS   = 4000;
    localparam longint BIT_PS        = 2500;
    localparam longint LANE_BIT_PS   = 2000;
    localparam longint LANE_WORD_PS  = 8000;
    localparam longint OFFSET_PS     = 1237;
    localparam longint TAP_PS        = 25;
    localparam int     LAST_TAP      = 127;
    localparam int     PATTERN_BITS  = 32767;
    localparam int     WORDS_CHECKED = 64;

    // Word timing of the models: logic on rx_clk takes at edge P the word
    // whose bit j was sampled at P - 20 ns + j x 2.5 ns, and a word that
    // logic on tx_clk sets at edge P is on the pin from P + 12 ns, 2 ns a bit.
    localparam longint RX_WORD_LAG_PS = 20000;
    localparam longint TX_WORD_LAG_PS = 12000;

    int passed = 0;
    int hold_copy_cycles = 0;
    int hold_copy_errors = 0;
    int start_copy_errors = 0;
    int failed = 0;

    task automatic report(input string name, input bit ok, input string detail);
        if (ok) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks under test
    // ------------------------------------------------------------------------

    logic ref_clk_pad = 1'b0;

    always #(REF_HALF_PS) ref_clk_pad = ~ref_clk_pad;

    logic ref_clk, power_up_reset, power_up_reset_ref;
    logic rx_eclk_l, rx_clk_l, rx_lock_l, rx_ddr_reset_l;
    logic rx_eclk_r_bank2, rx_eclk_r_bank3, rx_clk_r, rx_lock_r, rx_ddr_reset_r;
    logic sort_clk, tx_eclk, tx_clk, core_lock, tx_ddr_reset;

    clock_reset #(
        .POWER_UP_CYCLES (64)
    ) clocks (
        .ref_clk_pad     (ref_clk_pad),
        .ref_clk         (ref_clk),
        .power_up_reset  (power_up_reset),
        .power_up_reset_ref (power_up_reset_ref),
        .rx_eclk_l       (rx_eclk_l),
        .rx_clk_l        (rx_clk_l),
        .rx_lock_l       (rx_lock_l),
        .rx_ddr_reset_l  (rx_ddr_reset_l),
        .rx_eclk_r_bank2 (rx_eclk_r_bank2),
        .rx_eclk_r_bank3 (rx_eclk_r_bank3),
        .rx_clk_r        (rx_clk_r),
        .rx_lock_r       (rx_lock_r),
        .rx_ddr_reset_r  (rx_ddr_reset_r),
        .sort_clk        (sort_clk),
        .tx_eclk         (tx_eclk),
        .tx_clk          (tx_clk),
        .core_lock       (core_lock),
        .tx_ddr_reset    (tx_ddr_reset)
    );

    // ------------------------------------------------------------------------
    // Serial pattern, PRBS15 at 400 Mb/s
    // ------------------------------------------------------------------------

    bit   pattern [PATTERN_BITS];
    logic serial = 1'b0;

    initial begin
        logic [14:0] state;
        state = 15'h7FFF;
        for (int index = 0; index < PATTERN_BITS; index++) begin
            pattern[index] = state[14];
            state = {state[13:0], state[14] ^ state[13]};
        end
    end

    initial begin
        #(OFFSET_PS);
        for (int index = 0; ; index++) begin
            serial = pattern[index % PATTERN_BITS];
            #(BIT_PS);
        end
    end

    function automatic bit line_at(input longint when_ps);
        if (when_ps < OFFSET_PS)
            return 1'b0;
        return pattern[int'(((when_ps - OFFSET_PS) / BIT_PS) % longint'(PATTERN_BITS))];
    endfunction

    // ------------------------------------------------------------------------
    // Links under test
    // ------------------------------------------------------------------------

    logic       load_n    = 1'b1;
    logic       move      = 1'b0;
    logic       direction = 1'b0;
    logic       limit;
    logic       limit_preset;
    logic [3:0] data;
    logic [3:0] data_preset;

    link_input link (
        .pad             (serial),
        .eclk            (rx_eclk_l),
        .sclk            (rx_clk_l),
        .ddr_reset       (rx_ddr_reset_l),
        .delay_load_n    (load_n),
        .delay_move      (move),
        .delay_direction (direction),
        .delay_limit     (limit),
        .data            (data)
    );

    link_input #(
        .DELAY_INITIAL (40)
    ) link_preset (
        .pad             (serial),
        .eclk            (rx_eclk_r_bank2),
        .sclk            (rx_clk_r),
        .ddr_reset       (rx_ddr_reset_r),
        .delay_load_n    (load_n),
        .delay_move      (1'b0),
        .delay_direction (1'b0),
        .delay_limit     (limit_preset),
        .data            (data_preset)
    );

    // Expected tap count, kept apart from the model
    int tap = 0;

    task automatic load_delay();
        @(posedge rx_clk_l) load_n <= 1'b0;
        @(posedge rx_clk_l) load_n <= 1'b1;
        tap = 0;
    endtask

    task automatic move_delay(input int steps, input bit down);
        for (int step = 0; step < steps; step++) begin
            @(posedge rx_clk_l) begin
                direction <= down;
                move      <= 1'b1;
            end
            @(posedge rx_clk_l) move <= 1'b0;
            if (!down && tap < LAST_TAP)
                tap++;
            else if (down && tap > 0)
                tap--;
        end
        @(posedge rx_clk_l);
    endtask

    logic check_preset = 1'b0;
    logic check_clock;

    assign check_clock = check_preset ? rx_clk_r : rx_clk_l;

    // Takes WORDS_CHECKED words as logic on rx_clk would and compares every
    // bit with the line at its sampling instant, delayed by the expected tap.
    task automatic check_words(input string name, input int expected_tap, input bit use_preset);
        int    errors;
        string detail;
        errors       = 0;
        detail       = "";
        check_preset = use_preset;
        repeat (4) @(posedge check_clock);
        for (int word = 0; word < WORDS_CHECKED; word++) begin
            logic [3:0] got;
            longint     edge_ps;
            @(posedge check_clock);
            edge_ps = $time;
            got     = use_preset ? data_preset : data;
            for (int position = 0; position < 4; position++) begin
                bit expected;
                expected = line_at(edge_ps - RX_WORD_LAG_PS + longint'(position) * BIT_PS - longint'(expected_tap) * TAP_PS);
                if (got[position] !== expected) begin
                    if (errors == 0)
                        detail = $sformatf("word %0d bit %0d is %b, expected %b", word, position,
                                           got[position], expected);
                    errors++;
                end
            end
        end
        report(name, errors == 0, $sformatf("%0d of %0d bits wrong, first: %s", errors, 4 * WORDS_CHECKED, detail));
    endtask

    // ------------------------------------------------------------------------
    // Lane under test
    // ------------------------------------------------------------------------

    logic [3:0]  lane_data = 4'h0;
    logic        lane_pin;
    logic [15:0] lane_state = 16'hACE1;
    localparam int LANE_WORDS = 65536;
    bit   [3:0]  lane_words [LANE_WORDS];
    longint      lane_start = 0;
    int          lane_cycle = 0;
    int          lane_errors = 0;
    int          lane_bits = 0;

    lane_output lane (
        .eclk      (tx_eclk),
        .sclk      (tx_clk),
        .ddr_reset (tx_ddr_reset),
        .data      (lane_data),
        .pad       (lane_pin)
    );

    // ref_clk copy of the power-up hold, and the copies of the start-up
    // sequencers
    always @(negedge ref_clk) begin
        hold_copy_cycles++;
        if (power_up_reset_ref !== power_up_reset)
            hold_copy_errors++;
        if (clocks.start_hold !== {3{power_up_reset}})
            start_copy_errors++;
    end

    always @(posedge tx_clk) begin
        if (!tx_ddr_reset) begin
            if (lane_start == 0)
                lane_start <= $time;
            if (lane_cycle < LANE_WORDS)
                lane_words[lane_cycle] = lane_state[3:0];
            lane_data  <= lane_state[3:0];
            lane_state <= {lane_state[14:0], lane_state[15] ^ lane_state[13] ^ lane_state[12] ^ lane_state[10]};
            lane_cycle <= lane_cycle + 1;
        end
    end

    // Samples the pin in the middle of every bit
    always @(posedge tx_eclk or negedge tx_eclk) begin
        longint when_ps, offset_ps;
        int     cycle, position;
        #(LANE_BIT_PS / 2);
        when_ps = $time;
        if (lane_start != 0 && when_ps > lane_start + TX_WORD_LAG_PS + LANE_WORD_PS) begin
            offset_ps = when_ps - lane_start - TX_WORD_LAG_PS;
            cycle     = int'(offset_ps / LANE_WORD_PS);
            position  = int'((offset_ps % LANE_WORD_PS) / LANE_BIT_PS);
            if (cycle < lane_cycle && cycle < LANE_WORDS) begin
                lane_bits++;
                if (lane_pin !== lane_words[cycle][position]) begin
                    if (lane_errors == 0)
                        $display("     lane bit at %0d ps is %b, expected word %0d bit %0d = %b", when_ps,
                                 lane_pin, cycle, position, lane_words[cycle][position]);
                    lane_errors++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock checks
    // ------------------------------------------------------------------------

    logic   measure = 1'b0;
    longint shortest [9];
    longint longest  [9];

    clock_meter meter_ref     (.clock(ref_clk),         .enable(measure), .shortest(shortest[0]), .longest(longest[0]));
    clock_meter meter_rx_eclk (.clock(rx_eclk_l),       .enable(measure), .shortest(shortest[1]), .longest(longest[1]));
    clock_meter meter_rx_clk  (.clock(rx_clk_l),        .enable(measure), .shortest(shortest[2]), .longest(longest[2]));
    clock_meter meter_bank2   (.clock(rx_eclk_r_bank2), .enable(measure), .shortest(shortest[3]), .longest(longest[3]));
    clock_meter meter_bank3   (.clock(rx_eclk_r_bank3), .enable(measure), .shortest(shortest[4]), .longest(longest[4]));
    clock_meter meter_rx_r    (.clock(rx_clk_r),        .enable(measure), .shortest(shortest[5]), .longest(longest[5]));
    clock_meter meter_tx_eclk (.clock(tx_eclk),         .enable(measure), .shortest(shortest[6]), .longest(longest[6]));
    clock_meter meter_tx_clk  (.clock(tx_clk),          .enable(measure), .shortest(shortest[7]), .longest(longest[7]));
    clock_meter meter_sort    (.clock(sort_clk),        .enable(measure), .shortest(shortest[8]), .longest(longest[8]));

    task automatic check_period(input string name, input int index, input longint expected_ps);
        report(name, shortest[index] == expected_ps && longest[index] == expected_ps,
               $sformatf("periods %0d to %0d ps, expected %0d", shortest[index], longest[index], expected_ps));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        fork
            begin
                #(2_000_000_000);
                $display("FAIL timeout");
                $fatal(1, "tb_io timed out");
            end
        join_none

        // Start-up
        wait (power_up_reset);
        report("power-up reset rises on the first reference edge", $time <= 2 * REF_HALF_PS,
               $sformatf("at %0d ps", $time));
        wait (!power_up_reset);
        report("power-up reset ends after 64 cycles", $time > 64 * 2 * REF_HALF_PS, $sformatf("at %0d ps", $time));
        wait (rx_lock_l && rx_lock_r && core_lock);
        report("three PLLs lock", 1'b1, "");
        wait (!rx_ddr_reset_l && !rx_ddr_reset_r && !tx_ddr_reset);
        wait (!clocks.rx_stop_l && !clocks.rx_stop_r && !clocks.tx_stop);
        report("edge-clock start sequence ends", 1'b1, "");

        // ECLKSYNCB takes two edge-clock cycles to act on STOP
        repeat (2) @(posedge ref_clk);

        measure = 1'b1;
        #(2_000_000);
        measure = 1'b0;
        check_period("ref_clk 125 MHz",    0, 8000);
        check_period("rx_eclk_l 200 MHz",  1, 5000);
        check_period("rx_clk_l 100 MHz",   2, 10000);
        check_period("rx_eclk_r bank 2",   3, 5000);
        check_period("rx_eclk_r bank 3",   4, 5000);
        check_period("rx_clk_r 100 MHz",   5, 10000);
        check_period("tx_eclk 250 MHz",    6, 4000);
        check_period("tx_clk 125 MHz",     7, 8000);
        check_period("sort_clk 83.33 MHz", 8, 12000);

        // Input delay settings
        // OFFSET_PS puts a delayed data edge on the sampling instants between
        // taps 10 and 11 and between taps 110 and 111, so a tap count or tap
        // step that is off by one shows as a one-bit shift.
        load_delay();
        check_words("link at tap 0", tap, 1'b0);
        report("CFLAG low at tap 0 moving up", limit === 1'b0, "high");
        move_delay(1, 1'b0);
        check_words("link at tap 1", tap, 1'b0);
        move_delay(9, 1'b0);
        check_words("link at tap 10", tap, 1'b0);
        move_delay(1, 1'b0);
        check_words("link at tap 11 (one bit earlier)", tap, 1'b0);
        move_delay(39, 1'b0);
        check_words("link at tap 50", tap, 1'b0);
        move_delay(58, 1'b0);
        check_words("link at tap 108", tap, 1'b0);
        move_delay(2, 1'b0);
        check_words("link at tap 110", tap, 1'b0);
        move_delay(1, 1'b0);
        check_words("link at tap 111 (one bit earlier)", tap, 1'b0);
        move_delay(30, 1'b0);
        report("count stops at tap 127", tap == LAST_TAP, $sformatf("tap %0d", tap));
        check_words("link at tap 127 after extra moves", tap, 1'b0);
        report("CFLAG high at tap 127 moving up", limit === 1'b1, "low");
        move_delay(63, 1'b1);
        check_words("link at tap 64 moving down", tap, 1'b0);
        report("CFLAG low at tap 64 moving down", limit === 1'b0, "high");
        move_delay(70, 1'b1);
        check_words("link at tap 0 after extra moves down", tap, 1'b0);
        report("CFLAG high at tap 0 moving down", limit === 1'b1, "low");
        move_delay(20, 1'b0);
        load_delay();
        check_words("LOADN returns to tap 0", tap, 1'b0);
        check_words("DEL_VALUE 40 after LOADN", 40, 1'b1);

        // Output lane
        wait (lane_bits >= 400);
        report("lane output, D0 first", lane_errors == 0 && lane_bits >= 400,
               $sformatf("%0d of %0d bits wrong", lane_errors, lane_bits));

        report("ref_clk power-up hold equals the shared one", hold_copy_cycles > 64 && hold_copy_errors == 0,
               $sformatf("%0d of %0d cycles differ", hold_copy_errors, hold_copy_cycles));
        report("start-up sequencer power-up holds equal the shared one",
               hold_copy_cycles > 64 && start_copy_errors == 0,
               $sformatf("%0d of %0d cycles differ", start_copy_errors, hold_copy_cycles));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_io failed");
        $finish;
    end

endmodule

module clock_meter (
    input  logic   clock,
    input  logic   enable,
    output longint shortest,
    output longint longest
);

    longint last = 0;

    initial begin
        shortest = 64'h7FFF_FFFF_FFFF_FFFF;
        longest  = 0;
    end

    always @(posedge clock) begin
        if (enable && last != 0) begin
            if ($time - last < shortest)
                shortest = $time - last;
            if ($time - last > longest)
                longest = $time - last;
        end
        last = $time;
    end

endmodule
