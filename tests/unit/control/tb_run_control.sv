// ============================================================================
// tb_run_control.sv
// Run-control latency, hold window and counter testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_run_control;

    import tb_control_pkg::*;

    // ------------------------------------------------------------------------
    // Clock and device
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic por = 1'b1;
    logic rc_bit = 1'b0;
    logic snapshot_request = 1'b0;
    logic counter_clear = 1'b0;

    always #4 clk = !clk;

    logic [47:0] time_gray;
    logic        time_hold;
    logic        time_epoch;
    logic        time_young;
    logic        snapshot_toggle;
    logic [47:0] time_count;
    logic [1:0]  run_state;
    logic        snapshot_now;
    logic [31:0] rc_commands;
    logic [31:0] rc_errors;
    logic [31:0] rc_resets;
    logic [31:0] rc_commands_snapshot;
    logic [31:0] rc_errors_snapshot;
    logic [31:0] rc_resets_snapshot;

    run_control dut (.*);

    // ------------------------------------------------------------------------
    // Line driver
    // ------------------------------------------------------------------------

    // rc_bit models the input register: the bit it takes on posedge e was
    // captured on edge e. A symbol id is attached to the last bit of a
    // command, and the driver records that edge as n. The plusarg
    // edge_shift moves the recorded n, which every exact check must catch.

    typedef struct {
        bit         value;
        int         symbol;
    } line_bit_t;

    line_bit_t   line_queue [$];
    bit          disparity = 0;
    longint      edge_number = 0;
    longint      last_edge [int];
    logic [7:0]  symbol_code [int];
    int          next_symbol = 1;
    int          edge_shift = 0;

    function automatic void push_code(input logic [9:0] code, input int symbol);
        for (int i = 9; i >= 0; i--)
            line_queue.push_back('{code[i], (i == 0) ? symbol : 0});
        disparity = disparity_after(code, disparity);
    endfunction

    function automatic void push_idle();
        push_code(encode_k28(K28_5_LINE, disparity), 0);
    endfunction

    function automatic int push_command(input logic [7:0] code);
        int symbol = next_symbol++;
        symbol_code[symbol] = code;
        push_code(encode_data(code, disparity), symbol);
        return symbol;
    endfunction

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    longint     model_time;
    bit         model_epoch;
    bit         model_toggle;
    logic [1:0] model_state;
    int         model_commands;
    int         model_resets;
    longint     reset_ns [$];
    longint     apply_edge [longint];
    bit         model_active = 0;
    bit         toggle_checked = 1;

    function automatic bit model_hold(input longint e);
        foreach (reset_ns[i])
            if (e >= reset_ns[i] + 16 && e < reset_ns[i] + 48) return 1;
        return 0;
    endfunction

    // RESETs in one hold give the destinations one new run, so only a zero
    // with no earlier zero in the same unbroken hold toggles the epoch
    function automatic bit model_first_in_hold(input longint n);
        foreach (reset_ns[i]) begin
            bit unbroken;
            if (reset_ns[i] >= n) continue;
            unbroken = 1;
            for (longint e = reset_ns[i] + 32; e <= n + 32; e++)
                if (!model_hold(e - 1)) unbroken = 0;
            if (unbroken) return 0;
        end
        return 1;
    endfunction

    always @(posedge clk) begin
        line_bit_t next;
        edge_number <= edge_number + 1;
        if (line_queue.size() == 0) push_idle();
        next = line_queue.pop_front();
        rc_bit <= next.value;
        if (next.symbol != 0) begin
            logic [7:0] code;
            code = symbol_code[next.symbol];
            last_edge[next.symbol] = edge_number + 1 + edge_shift;
            if (code == 8'h10 || code == 8'h12 || code == 8'h13 || code == 8'h30 || code == 8'h40)
                apply_edge[edge_number + 1 + edge_shift + 32] = longint'(code);
            if (code == 8'h30)
                reset_ns.push_back(edge_number + 1 + edge_shift);
        end
    end

    // Compare at every falling edge with the state after the last rising edge
    logic [31:0] previous_commands;
    logic [31:0] previous_errors;
    logic [31:0] previous_resets;
    logic        previous_toggle;
    logic        clear_taken = 1'b0;
    bit          step_skip = 0;
    int          cycle_failures = 0;
    int          counter_failures = 0;

    always @(posedge clk) clear_taken = counter_clear;

    // A counter steps by at most one per edge and only CLEAR takes it back,
    // and its saturation flag is set exactly while it reads the maximum
    function automatic bit counter_step_ok(input logic [31:0] now_value, input logic [31:0] last_value,
                                           input logic full);
        if (full != (now_value == 32'hFFFF_FFFF)) return 0;
        if (clear_taken) return now_value == 0;
        if (step_skip) return 1;
        return now_value == last_value || {1'b0, now_value} == {1'b0, last_value} + 33'd1;
    endfunction

    always @(negedge clk) begin
        if (model_active) begin
            longint e;
            e = edge_number;
            if (apply_edge.exists(e)) begin
                case (apply_edge[e])
                    8'h10: model_state = 2'd1;
                    8'h12: model_state = 2'd2;
                    8'h13: model_state = 2'd3;
                    8'h30: begin
                        model_time = -1;
                        if (model_first_in_hold(e - 32)) model_epoch = !model_epoch;
                        model_resets++;
                    end
                    8'h40: model_toggle = !model_toggle;
                    default: ;
                endcase
                model_commands++;
            end
            model_time++;

            if (time_count != 48'(model_time) || time_gray != 48'(model_time ^ (model_time >> 1))
                || time_young != (model_time < 32768) || time_epoch != model_epoch
                || time_hold != model_hold(e) || run_state != model_state
                || (toggle_checked && snapshot_toggle != model_toggle)) begin
                cycle_failures++;
                check_quiet(0, $sformatf("cycle edge %0d time %0d/%0d hold %b/%b epoch %b/%b state %0d/%0d toggle %b/%b",
                    e, time_count, model_time, time_hold, model_hold(e), time_epoch, model_epoch,
                    run_state, model_state, snapshot_toggle, model_toggle));
            end

            if (snapshot_toggle != previous_toggle)
                check_quiet(rc_commands_snapshot == previous_commands && rc_errors_snapshot == previous_errors
                            && rc_resets_snapshot == previous_resets,
                            $sformatf("snapshot copies at edge %0d", e));

            if (!counter_step_ok(rc_commands, previous_commands, dut.commands_full)
                || !counter_step_ok(rc_errors, previous_errors, dut.errors_full)
                || !counter_step_ok(rc_resets, previous_resets, dut.resets_full)) begin
                counter_failures++;
                check_quiet(0, $sformatf("counters at edge %0d: commands 0x%08h after 0x%08h full %b, errors 0x%08h after 0x%08h full %b, resets 0x%08h after 0x%08h full %b, clear %b",
                    e, rc_commands, previous_commands, dut.commands_full, rc_errors, previous_errors,
                    dut.errors_full, rc_resets, previous_resets, dut.resets_full, clear_taken));
            end
            step_skip = 0;
        end
        previous_commands = rc_commands;
        previous_errors   = rc_errors;
        previous_resets   = rc_resets;
        previous_toggle   = snapshot_toggle;
    end

    // ------------------------------------------------------------------------
    // Explicit edge checks
    // ------------------------------------------------------------------------

    task automatic wait_edge(input longint e);
        while (edge_number < e) @(negedge clk);
        if (edge_number != e) $display("FAIL wait_edge passed %0d", e);
    endtask

    // Samples the state after edges n + 15, 16, 31, 32, 47 and 48 of a RESET
    task automatic check_reset_edges(input int symbol, input bit overlapped_before, input bit overlapped_after);
        longint n;
        logic [47:0] time_31;
        logic        epoch_31;
        while (!last_edge.exists(symbol)) @(negedge clk);
        n = last_edge[symbol];
        wait_edge(n + 15);
        if (!overlapped_before) check(time_hold == 0, $sformatf("RESET n=%0d hold low after n+15", n));
        wait_edge(n + 16);
        check(time_hold == 1, $sformatf("RESET n=%0d hold high after n+16", n));
        wait_edge(n + 31);
        time_31 = time_count;
        epoch_31 = time_epoch;
        check(time_31 != 0 && time_hold == 1, $sformatf("RESET n=%0d time %0d before the zero", n, time_31));
        wait_edge(n + 32);
        check(time_count == 0 && time_gray == 0, $sformatf("RESET n=%0d time 0 after n+32", n));
        if (overlapped_before)
            check(time_epoch == epoch_31, $sformatf("RESET n=%0d in a running hold keeps the epoch on n+32", n));
        else
            check(time_epoch == !epoch_31, $sformatf("RESET n=%0d epoch toggles on n+32", n));
        check(time_young == 1, $sformatf("RESET n=%0d young after the zero", n));
        wait_edge(n + 33);
        check(time_count == 1, $sformatf("RESET n=%0d time 1 after n+33", n));
        wait_edge(n + 47);
        check(time_hold == 1, $sformatf("RESET n=%0d hold high after n+47", n));
        wait_edge(n + 48);
        if (!overlapped_after) check(time_hold == 0, $sformatf("RESET n=%0d hold low after n+48", n));
    endtask

    // Samples the bus once the hold of the last RESET has fallen
    task automatic check_after_hold(input int symbol, input bit epoch_before, input int toggles);
        longint n;
        n = last_edge[symbol];
        wait_edge(n + 48);
        check(time_hold == 0 && time_count == 16 && time_epoch == (epoch_before ^ 1'(toggles)),
              $sformatf("RESET n=%0d after the hold: hold %b time %0d epoch %b, expected time 16 and %0d epoch change%s",
                        n, time_hold, time_count, time_epoch, toggles, toggles == 1 ? "" : "s"));
    endtask

    task automatic check_state_edge(input int symbol, input logic [1:0] state);
        longint n;
        while (!last_edge.exists(symbol)) @(negedge clk);
        n = last_edge[symbol];
        wait_edge(n + 31);
        check(run_state != state, $sformatf("command 0x%02h n=%0d state unchanged after n+31", symbol_code[symbol], n));
        wait_edge(n + 32);
        check(run_state == state, $sformatf("command 0x%02h n=%0d state %0d after n+32", symbol_code[symbol], n, state));
    endtask

    task automatic check_snapshot_edge(input int symbol);
        longint n;
        logic   toggle;
        while (!last_edge.exists(symbol)) @(negedge clk);
        n = last_edge[symbol];
        wait_edge(n + 31);
        toggle = snapshot_toggle;
        wait_edge(n + 32);
        check(snapshot_toggle == !toggle, $sformatf("SNAPSHOT n=%0d toggles on n+32", n));
    endtask

    task automatic idles(input int count);
        for (int i = 0; i < count; i++) push_idle();
    endtask

    task automatic drain();
        while (line_queue.size() != 0) @(negedge clk);
        repeat (60) @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int         seed;
    bit         plant_flag_stuck;
    int         offset_bits;
    int         symbol;
    int         first_reset;
    int         second_reset;
    int         third_reset;
    bit         epoch_before;
    int         errors_expected;
    int         commands_expected;
    int         resets_expected;
    longint     toggle_edges [$];

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("edge_shift=%d", edge_shift)) edge_shift = 0;
        // Planted fault: the saturation flags never set, so the counters wrap
        plant_flag_stuck = $test$plusargs("plant_flag_stuck");
        void'($urandom(seed));
        $display("seed %0d, edge shift %0d, plant_flag_stuck %0d", seed, edge_shift, plant_flag_stuck);

        // Random bit offset before the first comma
        offset_bits = int'($urandom_range(13, 0));
        $display("offset %0d bits", offset_bits);
        for (int i = 0; i < offset_bits; i++)
            line_queue.push_back('{1'($urandom), 0});
        idles(4);

        repeat (5) @(posedge clk);
        por = 1'b0;
        @(negedge clk);
        #1;
        model_time   = longint'(time_count);
        model_epoch  = time_epoch;
        model_state  = run_state;
        model_toggle = snapshot_toggle;
        model_active = 1;

        // Power-up state
        check(time_epoch == 0 && run_state == 0 && time_hold == 0 && time_young == 1,
              "power-up state: epoch 0, idle, no hold, young");
        drain();

        // --------------------------------------------------------------------
        // Commands at random gaps
        // --------------------------------------------------------------------

        for (int round = 0; round < 4; round++) begin
            idles(int'($urandom_range(3, 0)));
            symbol = push_command(8'h10);
            check_state_edge(symbol, 2'd1);
            idles(int'($urandom_range(3, 0)));
            symbol = push_command(8'h12);
            check_state_edge(symbol, 2'd2);
            idles(int'($urandom_range(5, 0)));
            symbol = push_command(8'h30);
            check_reset_edges(symbol, 0, 0);
            drain();
            idles(int'($urandom_range(3, 0)));
            symbol = push_command(8'h40);
            check_snapshot_edge(symbol);
            idles(int'($urandom_range(3, 0)));
            symbol = push_command(8'h13);
            check_state_edge(symbol, 2'd3);
            drain();
        end

        // --------------------------------------------------------------------
        // Two RESETs inside one hold window
        // --------------------------------------------------------------------

        // The pairs lie 10, 20 and 30 edges apart. The destinations take the
        // time only outside hold, so they must see one epoch change and the
        // time counted from the second zero.

        for (int gap = 0; gap < 3; gap++) begin
            idles(int'($urandom_range(2, 0)));
            epoch_before = time_epoch;
            first_reset = push_command(8'h30);
            idles(gap);
            second_reset = push_command(8'h30);
            fork
                check_reset_edges(first_reset, 0, 1);
                check_reset_edges(second_reset, 1, 0);
            join
            check_after_hold(second_reset, epoch_before, 1);
            drain();
        end

        // --------------------------------------------------------------------
        // Three RESETs back to back
        // --------------------------------------------------------------------

        idles(int'($urandom_range(2, 0)));
        epoch_before = time_epoch;
        first_reset = push_command(8'h30);
        second_reset = push_command(8'h30);
        third_reset = push_command(8'h30);
        fork
            check_reset_edges(first_reset, 0, 1);
            check_reset_edges(second_reset, 1, 1);
            check_reset_edges(third_reset, 1, 0);
        join
        check_after_hold(third_reset, epoch_before, 1);
        drain();

        // --------------------------------------------------------------------
        // Two RESETs 40 edges apart
        // --------------------------------------------------------------------

        // The first hold falls on n + 48, eight edges before the second
        // rises, so each hold carries its own epoch change.

        idles(int'($urandom_range(2, 0)));
        epoch_before = time_epoch;
        first_reset = push_command(8'h30);
        idles(3);
        second_reset = push_command(8'h30);
        fork
            check_reset_edges(first_reset, 0, 0);
            check_reset_edges(second_reset, 0, 0);
        join
        check(last_edge[second_reset] - last_edge[first_reset] == 40,
              $sformatf("separate RESETs %0d edges apart", last_edge[second_reset] - last_edge[first_reset]));
        check_after_hold(second_reset, epoch_before, 2);
        drain();

        // --------------------------------------------------------------------
        // Bit slip and realignment
        // --------------------------------------------------------------------

        line_queue.push_back('{1'b1, 0});
        idles(6);
        drain();
        symbol = push_command(8'h30);
        check_reset_edges(symbol, 0, 0);
        drain();

        // --------------------------------------------------------------------
        // Counters from a cleared state
        // --------------------------------------------------------------------

        @(negedge clk);
        counter_clear = 1'b1;
        @(negedge clk);
        counter_clear = 1'b0;
        check(rc_commands == 0 && rc_errors == 0 && rc_resets == 0, "CLEAR zeros the rc counters");

        errors_expected   = 0;
        commands_expected = 0;
        resets_expected   = 0;

        // Unknown data, another K code, a code error and a disparity error
        void'(push_command(8'h55));
        errors_expected++;
        idles(1);
        push_code(encode_k28(K28_1_LINE, disparity), 0);
        errors_expected++;
        idles(1);
        push_code(10'b1111110000, 0);
        errors_expected++;
        idles(2);
        push_code(encode_data(8'h10, !disparity), 0);
        errors_expected++;
        idles(2);
        drain();
        check(rc_errors == 32'(errors_expected), $sformatf("RC_ERRORS %0d, expected %0d", rc_errors, errors_expected));
        check(run_state == 2'd3, "symbol with a disparity error does not act");

        for (int i = 0; i < 6; i++) begin
            logic [7:0] codes [5];
            logic [7:0] code;
            codes = '{8'h10, 8'h12, 8'h13, 8'h30, 8'h40};
            code  = codes[$urandom_range(4, 0)];
            void'(push_command(code));
            commands_expected++;
            if (code == 8'h30) resets_expected++;
            idles(int'($urandom_range(2, 0)));
        end
        drain();
        check(rc_commands == 32'(commands_expected), $sformatf("RC_COMMANDS %0d, expected %0d", rc_commands, commands_expected));
        check(rc_resets == 32'(resets_expected), $sformatf("RC_RESETS %0d, expected %0d", rc_resets, resets_expected));
        check(rc_errors == 32'(errors_expected), "RC_ERRORS unchanged by valid commands");

        // --------------------------------------------------------------------
        // Every data byte and K28.y in both disparity columns
        // --------------------------------------------------------------------

        // An idle before a group flips the disparity, so one is added when
        // the disparity is not the one wanted for the pass.

        check(encode_k28_y(5, 0) == K28_5_LINE && encode_k28_y(1, 0) == K28_1_LINE,
              "testbench K28.y forms agree with K28.5 and K28.1");
        for (int pass = 0; pass < 2; pass++) begin
            drain();
            @(negedge clk);
            counter_clear = 1'b1;
            @(negedge clk);
            counter_clear = 1'b0;
            errors_expected   = 0;
            commands_expected = 0;
            for (int value = 0; value < 256; value++) begin
                logic [7:0] code;
                code = 8'(value);
                idles(1);
                if (disparity != 1'(pass)) idles(1);
                if (code == 8'h10 || code == 8'h12 || code == 8'h13 || code == 8'h30 || code == 8'h40) begin
                    void'(push_command(code));
                    commands_expected++;
                end else begin
                    push_code(encode_data(code, disparity), 0);
                    errors_expected++;
                end
            end
            for (int y = 0; y < 7; y++) begin
                if (y == 5) continue;
                idles(1);
                if (disparity != 1'(pass)) idles(1);
                push_code(encode_k28_y(y, disparity), 0);
                errors_expected++;
            end
            drain();
            check(rc_errors == 32'(errors_expected) && rc_commands == 32'(commands_expected),
                  $sformatf("all bytes at disparity %0d: %0d errors for %0d, %0d commands for %0d",
                            pass, rc_errors, errors_expected, rc_commands, commands_expected));
        end

        // --------------------------------------------------------------------
        // Register snapshot around a command snapshot
        // --------------------------------------------------------------------

        // The request pulse is swept from 12 edges before to 4 after the
        // command's n + 32. Every toggle must be four edges from the next,
        // and the command toggle stays on n + 32.

        for (int offset = -12; offset <= 4; offset++) begin
            longint n;
            longint request_edge;
            int     toggles;
            toggle_checked = 0;
            toggle_edges.delete();
            symbol = push_command(8'h40);
            while (!last_edge.exists(symbol)) @(negedge clk);
            n = last_edge[symbol];
            request_edge = n + 32 + offset;
            fork
                begin
                    wait_edge(request_edge - 1);
                    snapshot_request = 1'b1;
                    @(negedge clk);
                    snapshot_request = 1'b0;
                end
                while (edge_number < n + 60) begin
                    logic toggle_before;
                    toggle_before = snapshot_toggle;
                    @(negedge clk);
                    if (snapshot_toggle != toggle_before) toggle_edges.push_back(edge_number);
                end
            join
            toggles = toggle_edges.size();
            check(toggles >= 1 && toggles <= 2, $sformatf("snapshot request at offset %0d: %0d toggles", offset, toggles));
            check(toggle_edges.size() > 0 && (toggle_edges[0] == n + 32 || toggle_edges[$] == n + 32),
                  $sformatf("snapshot request at offset %0d: command toggle on n+32", offset));
            if (toggles == 2)
                check(toggle_edges[1] - toggle_edges[0] >= 4,
                      $sformatf("snapshot request at offset %0d: toggles %0d apart", offset, toggle_edges[1] - toggle_edges[0]));
            check(toggle_edges[$] >= request_edge,
                  $sformatf("snapshot request at offset %0d: served at or after the request", offset));
            model_toggle = snapshot_toggle;
            toggle_checked = 1;
            drain();
        end

        // --------------------------------------------------------------------
        // Young flag at 2^15
        // --------------------------------------------------------------------

        symbol = push_command(8'h30);
        check_reset_edges(symbol, 0, 0);
        while (time_count < 48'd32766) @(negedge clk);
        check(time_young == 1, "young at time 32766");
        @(negedge clk);
        check(time_count == 48'd32767 && time_young == 1, "young at time 32767");
        @(negedge clk);
        check(time_count == 48'd32768 && time_young == 0, "not young at time 32768");

        // --------------------------------------------------------------------
        // Counter saturation
        // --------------------------------------------------------------------

        // 2^32 events cannot be simulated, so each counter is forced to three
        // below its maximum for one cycle and released, which it keeps until
        // its next increment. Its flag stays clear, as after 2^32 - 3
        // increments. The per-edge comparison above checks every step.

        drain();
        @(negedge clk);
        #1;
        step_skip = 1;
        force dut.rc_commands = 32'hFFFF_FFFC;
        force dut.rc_errors   = 32'hFFFF_FFFC;
        force dut.rc_resets   = 32'hFFFF_FFFC;
        @(negedge clk);
        #1;
        release dut.rc_commands;
        release dut.rc_errors;
        release dut.rc_resets;
        if (plant_flag_stuck) begin
            force dut.commands_full = 1'b0;
            force dut.errors_full   = 1'b0;
            force dut.resets_full   = 1'b0;
        end
        repeat (3) @(negedge clk);
        check(rc_commands == 32'hFFFF_FFFC && rc_errors == 32'hFFFF_FFFC && rc_resets == 32'hFFFF_FFFC
              && !dut.commands_full && !dut.errors_full && !dut.resets_full,
              "counters preloaded to 0xFFFFFFFC with their flags clear");

        // A RESET counts in RC_COMMANDS and RC_RESETS, the unknown byte in
        // RC_ERRORS
        for (int step = 1; step <= 5; step++) begin
            logic [31:0] expected;
            expected = (step >= 3) ? 32'hFFFF_FFFF : 32'hFFFF_FFFC + 32'(step);
            symbol = push_command(8'h30);
            idles(1);
            void'(push_command(8'h55));
            drain();
            check(rc_commands == expected && rc_errors == expected && rc_resets == expected,
                  $sformatf("saturation step %0d: RC_COMMANDS 0x%08h, RC_ERRORS 0x%08h, RC_RESETS 0x%08h, expected 0x%08h",
                            step, rc_commands, rc_errors, rc_resets, expected));
            check(dut.commands_full == (step >= 3) && dut.errors_full == (step >= 3) && dut.resets_full == (step >= 3),
                  $sformatf("saturation step %0d: flags %b%b%b", step, dut.commands_full, dut.errors_full,
                            dut.resets_full));
        end

        // Snapshot of the saturated counters
        toggle_checked = 0;
        @(negedge clk);
        snapshot_request = 1'b1;
        @(negedge clk);
        snapshot_request = 1'b0;
        repeat (8) @(negedge clk);
        model_toggle = snapshot_toggle;
        toggle_checked = 1;
        check(rc_commands_snapshot == 32'hFFFF_FFFF && rc_errors_snapshot == 32'hFFFF_FFFF
              && rc_resets_snapshot == 32'hFFFF_FFFF, "snapshot copies hold the saturated counters");

        // CLEAR takes the counters and flags to zero, and they count again
        @(negedge clk);
        counter_clear = 1'b1;
        @(negedge clk);
        counter_clear = 1'b0;
        check(rc_commands == 0 && rc_errors == 0 && rc_resets == 0
              && !dut.commands_full && !dut.errors_full && !dut.resets_full,
              "CLEAR zeros the saturated counters and their flags");
        symbol = push_command(8'h30);
        idles(1);
        void'(push_command(8'h55));
        drain();
        check(rc_commands == 1 && rc_errors == 1 && rc_resets == 1,
              $sformatf("counting resumes after CLEAR: %0d %0d %0d", rc_commands, rc_errors, rc_resets));
        check(rc_commands_snapshot == 32'hFFFF_FFFF, "CLEAR leaves the snapshot copies");
        if (plant_flag_stuck) begin
            release dut.commands_full;
            release dut.errors_full;
            release dut.resets_full;
        end

        // --------------------------------------------------------------------
        // Result
        // --------------------------------------------------------------------

        drain();
        check(counter_failures == 0, $sformatf("per-edge counter and flag comparison, %0d mismatching edges",
                                               counter_failures));
        check(cycle_failures == 0, $sformatf("per-cycle model comparison, %0d mismatching cycles", cycle_failures));
        check(quiet_failed == 0, $sformatf("per-cycle snapshot copy checks, %0d failures", quiet_failed));
        if (report() != 0) $fatal(1, "run_control testbench failed");
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL time-out");
        $fatal(1, "time-out");
    end

endmodule
