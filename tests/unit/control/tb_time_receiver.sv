// ============================================================================
// tb_time_receiver.sv
// Timestamp receivers across RESET with skewed Gray bits
// ============================================================================

`timescale 1ns / 1ps

module tb_time_receiver;

    import tb_control_pkg::*;

    // ------------------------------------------------------------------------
    // Source
    // ------------------------------------------------------------------------

    logic ref_clk = 1'b0;
    logic por     = 1'b1;
    logic rc_bit;

    always #4 ref_clk = !ref_clk;

    logic [47:0] time_gray;
    logic        time_hold;
    logic        time_epoch;
    logic        time_young;
    logic        snapshot_toggle;
    logic [47:0] time_count;

    tb_rc_driver driver (.clk(ref_clk), .rc_bit(rc_bit));

    run_control source (
        .clk                  (ref_clk),
        .por                  (por),
        .rc_bit               (rc_bit),
        .snapshot_request     (1'b0),
        .counter_clear        (1'b0),
        .time_gray            (time_gray),
        .time_hold            (time_hold),
        .time_epoch           (time_epoch),
        .time_young           (time_young),
        .snapshot_toggle      (snapshot_toggle),
        .time_count           (time_count),
        .run_state            (),
        .snapshot_now         (),
        .rc_commands          (),
        .rc_errors            (),
        .rc_resets            (),
        .rc_commands_snapshot (),
        .rc_errors_snapshot   (),
        .rc_resets_snapshot   ()
    );

    // ------------------------------------------------------------------------
    // Source history
    // ------------------------------------------------------------------------

    // Entry k holds the state after the k-th rising edge of ref_clk, taken at
    // the falling edge that follows.

    longint history_time  [$];
    bit     history_epoch [$];
    bit     history_young [$];
    bit     history_hold  [$];
    int     toggles = 0;
    logic   toggle_previous = 1'b0;

    always @(negedge ref_clk) begin
        history_time.push_back(longint'(time_count));
        history_epoch.push_back(time_epoch);
        history_young.push_back(time_young);
        history_hold.push_back(time_hold);
        if (snapshot_toggle != toggle_previous) toggles++;
        toggle_previous = snapshot_toggle;
    end

    // ------------------------------------------------------------------------
    // Receivers
    // ------------------------------------------------------------------------

    // Every Gray bit reaches each receiver through its own delay of 0 to 6 ns,
    // below the 8 ns bound on the routed skew. With +ignore_hold the receivers
    // never see hold, and the checks must then report mixed codes.

    localparam int LANES = 4;
    localparam int PERIOD_PS [LANES] = '{10000, 12000, 8013, 10007};
    localparam int LANE_WIDTH [LANES] = '{48, 48, 48, 15};
    localparam int LANE_COPIES [LANES] = '{6, 1, 1, 3};

    bit     ignore_hold = 0;
    logic   lane_reset [LANES];
    int     lane_failures [LANES];
    int     lane_checks [LANES];
    int     lane_max_lag [LANES];
    int     lane_pulses [LANES];
    int     lane_valid_in_reset [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        localparam int WIDTH  = LANE_WIDTH[lane];
        localparam int COPIES = LANE_COPIES[lane];

        logic clk = 1'b0;
        always #(PERIOD_PS[lane] / 2.0 / 1000.0) clk = !clk;

        logic [47:0] skew_gray;
        logic        skew_hold;
        logic        skew_epoch;
        logic        skew_young;
        logic        skew_toggle;

        for (genvar b = 0; b < 48; b++) begin : bits
            localparam real SKEW = ((b * 7 + lane * 5) % 13) * 0.5;
            assign #(SKEW) skew_gray[b] = time_gray[b];
        end
        assign #(((lane * 3 + 1) % 13) * 0.5) skew_hold   = time_hold;
        assign #(((lane * 3 + 5) % 13) * 0.5) skew_epoch  = time_epoch;
        assign #(((lane * 3 + 9) % 13) * 0.5) skew_young  = time_young;
        assign #(((lane * 3 + 2) % 13) * 0.5) skew_toggle = snapshot_toggle;

        logic [COPIES-1:0][WIDTH-1:0] now_copies;
        logic [COPIES-1:0]            epoch_copies;
        logic [COPIES-1:0]            young_copies;
        logic [COPIES-1:0]            valid_copies;
        logic [WIDTH-1:0]             now;
        logic                         now_epoch;
        logic                         now_young;
        logic                         now_valid;
        logic                         snapshot;

        // Copy 0 is checked here, and the receiver asserts that every other
        // copy equals it
        assign now       = now_copies[0];
        assign now_epoch = epoch_copies[0];
        assign now_young = young_copies[0];
        assign now_valid = valid_copies[0];

        time_receiver #(.WIDTH(WIDTH), .COPIES(COPIES)) receiver (
            .clk             (clk),
            .rst             (lane_reset[lane]),
            .time_gray       (skew_gray),
            .time_hold       (ignore_hold ? 1'b0 : skew_hold),
            .time_epoch      (skew_epoch),
            .time_young      (skew_young),
            .snapshot_toggle (skew_toggle),
            .now             (now_copies),
            .now_epoch       (epoch_copies),
            .now_young       (young_copies),
            .now_valid       (valid_copies),
            .snapshot        (snapshot)
        );

        // Every value shown must be a state the source held, at or after the
        // last one shown, with its epoch and young flag. The lag is measured
        // to the newest source state when no hold lies between them.
        longint last_index = 0;

        always @(negedge clk) begin
            if (lane_reset[lane]) begin
                if (now_valid) lane_valid_in_reset[lane]++;
            end else begin
                if (snapshot) lane_pulses[lane]++;
                if (now_valid) begin
                    longint index;
                    bit     found;
                    index = last_index;
                    found = 0;
                    while (index < history_time.size()) begin
                        if (WIDTH'(history_time[index]) == now && history_epoch[index] == now_epoch
                            && history_young[index] == now_young) begin
                            found = 1;
                            break;
                        end
                        index++;
                    end
                    lane_checks[lane]++;
                    if (!found) begin
                        lane_failures[lane]++;
                        check_quiet(0, $sformatf("lane %0d at %0t shows %0d epoch %b, not a source state since entry %0d (time %0d)",
                                                 lane, $time, now, now_epoch, last_index, history_time[last_index]));
                    end else begin
                        bit held;
                        last_index = index;
                        held = 0;
                        for (longint entry = index; entry < history_hold.size(); entry++)
                            if (history_hold[entry]) held = 1;
                        if (!held && history_time.size() - 1 - index > lane_max_lag[lane])
                            lane_max_lag[lane] = int'(history_time.size() - 1 - index);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int seed;
    int symbol;
    int resets_sent = 0;
    int snapshots_sent = 0;

    task automatic pulse_lane_reset(input int lane);
        #($urandom_range(20000, 0) / 1000.0);
        lane_reset[lane] = 1'b1;
        #($urandom_range(200000, 1000) / 1000.0);
        lane_reset[lane] = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        if ($test$plusargs("ignore_hold")) ignore_hold = 1;
        $display("seed %0d, ignore_hold %0d", seed, ignore_hold);

        for (int lane = 0; lane < LANES; lane++) begin
            lane_reset[lane]          = 1'b1;
            lane_failures[lane]       = 0;
            lane_checks[lane]         = 0;
            lane_max_lag[lane]        = 0;
            lane_pulses[lane]         = 0;
            lane_valid_in_reset[lane] = 0;
        end

        driver.push_junk(int'($urandom_range(9, 0)));
        driver.push_idles(3);
        repeat (4) @(posedge ref_clk);
        por = 1'b0;
        #37;
        for (int lane = 0; lane < LANES; lane++) lane_reset[lane] = 1'b0;

        // Let the count grow so the first zero flips many Gray bits
        repeat (70000) @(posedge ref_clk);

        // RESETs at random counts, some back to back, with snapshots between
        for (int round = 0; round < 24; round++) begin
            driver.push_idles(int'($urandom_range(3, 0)));
            symbol = driver.push_command(8'h30);
            resets_sent++;
            if (round % 4 == 3) begin
                driver.push_idles(int'($urandom_range(1, 0)));
                void'(driver.push_command(8'h30));
                resets_sent++;
            end
            driver.push_idles(int'($urandom_range(8, 2)));
            void'(driver.push_command(8'h40));
            snapshots_sent++;
            driver.drain();
            repeat (int'($urandom_range(6000, 300))) @(posedge ref_clk);
        end
        repeat (100) @(posedge ref_clk);

        for (int lane = 0; lane < LANES; lane++) begin
            check(lane_failures[lane] == 0,
                  $sformatf("lane %0d (%0d ps, %0d bits): %0d values checked, %0d not a source state",
                            lane, PERIOD_PS[lane], LANE_WIDTH[lane], lane_checks[lane], lane_failures[lane]));
            check(lane_max_lag[lane] <= 12,
                  $sformatf("lane %0d: largest lag outside hold %0d ref_clk cycles", lane, lane_max_lag[lane]));
            check(lane_pulses[lane] == toggles,
                  $sformatf("lane %0d: %0d snapshot pulses for %0d toggles", lane, lane_pulses[lane], toggles));
        end
        check(toggles == snapshots_sent, $sformatf("%0d snapshot toggles for %0d commands", toggles, snapshots_sent));

        // Receiver resets in mid-run, asynchronous to every clock
        for (int round = 0; round < 12; round++) begin
            fork
                pulse_lane_reset(0);
                pulse_lane_reset(1);
                pulse_lane_reset(2);
                pulse_lane_reset(3);
            join
            if (round % 3 == 0) begin
                void'(driver.push_command(8'h30));
                resets_sent++;
            end
            repeat (int'($urandom_range(400, 50))) @(posedge ref_clk);
        end
        repeat (200) @(posedge ref_clk);

        for (int lane = 0; lane < LANES; lane++) begin
            check(lane_failures[lane] == 0,
                  $sformatf("lane %0d after receiver resets: %0d values checked, %0d not a source state",
                            lane, lane_checks[lane], lane_failures[lane]));
            check(lane_valid_in_reset[lane] == 0,
                  $sformatf("lane %0d: now_valid low in reset (%0d cycles high)", lane, lane_valid_in_reset[lane]));
            check(lane_pulses[lane] == toggles,
                  $sformatf("lane %0d: no snapshot pulse from its reset, %0d pulses for %0d toggles",
                            lane, lane_pulses[lane], toggles));
        end
        $display("%0d RESET commands sent", resets_sent);

        if (report() != 0) $fatal(1, "time_receiver testbench failed");
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL time-out");
        $fatal(1, "time-out");
    end

endmodule
