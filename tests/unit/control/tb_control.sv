// ============================================================================
// tb_control.sv
// SPI register access across four domain targets
// ============================================================================

`timescale 1ns / 1ps

module tb_control;

    import tb_control_pkg::*;

    // ------------------------------------------------------------------------
    // ref_clk domain
    // ------------------------------------------------------------------------

    logic ref_clk = 1'b0;
    logic por     = 1'b1;
    logic force_ref_reset = 1'b0;
    logic ref_rst;

    always #4 ref_clk = !ref_clk;

    logic [4:0] soft_reset;

    reset_sync #(.SOURCES(3)) ref_reset_sync (
        .clk       (ref_clk),
        .reset_in  ({por, soft_reset[0], force_ref_reset}),
        .reset_out (ref_rst)
    );

    logic rc_bit;

    tb_rc_driver driver (.clk(ref_clk), .rc_bit(rc_bit));

    // ------------------------------------------------------------------------
    // Domain clocks and resets
    // ------------------------------------------------------------------------

    // Channel 0 rx_l, 1 rx_r, 2 sort, 3 tx. The tx clock can be slowed or
    // stopped to make a slow or a dead target.

    real  half_period [4] = '{5.0, 5.15, 6.0, 4.05};
    bit   clock_stopped [4] = '{0, 0, 0, 0};
    logic domain_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    logic force_domain_reset [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    logic domain_rst [4];

    for (genvar channel = 0; channel < 4; channel++) begin : clocks
        always begin
            #(half_period[channel]);
            if (!clock_stopped[channel]) domain_clk[channel] = !domain_clk[channel];
        end

        reset_sync #(.SOURCES(3)) domain_reset_sync (
            .clk       (domain_clk[channel]),
            .reset_in  ({por, soft_reset[channel+1], force_domain_reset[channel]}),
            .reset_out (domain_rst[channel])
        );
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic             spi_sck  = 1'b0;
    logic             spi_cs_n = 1'b1;
    logic             spi_mosi = 1'b0;
    logic             spi_miso;
    logic [47:0]      time_gray;
    logic             time_hold;
    logic             time_epoch;
    logic             time_young;
    logic             snapshot_toggle;
    logic [2:0]       pll_locked = 3'b101;
    logic [3:0][1:0]  request_tag;
    logic [3:0]       request_write;
    logic [3:0][14:0] request_address;
    logic [3:0][31:0] request_write_data;
    logic [3:0][1:0]  answer_tag;
    logic [3:0][31:0] answer_read_data;
    logic [3:0][1:0]  answer_error;

    // Identification values with every bit position of each byte used
    localparam logic [31:0] BUILD_ID    = 32'hA5C30F96;
    localparam logic [1:0]  BUILD_STATE = 2'd2;

    control #(
        .BUILD_ID    (BUILD_ID),
        .BUILD_STATE (BUILD_STATE)
    ) dut (
        .clk                (ref_clk),
        .rst                (ref_rst),
        .por                (por),
        .rc_bit             (rc_bit),
        .spi_sck            (spi_sck),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .time_gray          (time_gray),
        .time_hold          (time_hold),
        .time_epoch         (time_epoch),
        .time_young         (time_young),
        .snapshot_toggle    (snapshot_toggle),
        .soft_reset         (soft_reset),
        .domain_in_reset    ({domain_rst[3], domain_rst[2], domain_rst[1], domain_rst[0]}),
        .pll_locked         (pll_locked),
        .request_tag        (request_tag),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .answer_tag         (answer_tag),
        .answer_read_data   (answer_read_data),
        .answer_error       (answer_error)
    );

    // ------------------------------------------------------------------------
    // Targets and register blocks
    // ------------------------------------------------------------------------

    localparam int BLOCK_LATENCY [4] = '{1, 6, 2, 1};

    for (genvar channel = 0; channel < 4; channel++) begin : domains
        logic        bus_request;
        logic        bus_write;
        logic [14:0] bus_address;
        logic [31:0] bus_write_data;
        logic        bus_done;
        logic [31:0] bus_read_data;

        bus_target target (
            .clk                (domain_clk[channel]),
            .por                (por),
            .rst                (domain_rst[channel]),
            .request_tag        (request_tag[channel]),
            .request_write      (request_write[channel]),
            .request_address    (request_address[channel]),
            .request_write_data (request_write_data[channel]),
            .answer_tag         (answer_tag[channel]),
            .answer_read_data   (answer_read_data[channel]),
            .answer_error       (answer_error[channel]),
            .bus_request        (bus_request),
            .bus_write          (bus_write),
            .bus_address        (bus_address),
            .bus_write_data     (bus_write_data),
            .bus_done           (bus_done),
            .bus_read_data      (bus_read_data)
        );

        tb_register_block #(.LATENCY(BLOCK_LATENCY[channel])) block (
            .clk            (domain_clk[channel]),
            .rst            (domain_rst[channel]),
            .bus_request    (bus_request),
            .bus_write      (bus_write),
            .bus_address    (bus_address),
            .bus_write_data (bus_write_data),
            .bus_done       (bus_done),
            .bus_read_data  (bus_read_data)
        );
    end

    function automatic int performed(input int channel);
        case (channel)
            0:       return domains[0].block.performed;
            1:       return domains[1].block.performed;
            2:       return domains[2].block.performed;
            default: return domains[3].block.performed;
        endcase
    endfunction

    function automatic int performed_all();
        return performed(0) + performed(1) + performed(2) + performed(3);
    endfunction

    function automatic logic [31:0] register_value(input int channel, input int index);
        case (channel)
            0:       return domains[0].block.registers[index];
            1:       return domains[1].block.registers[index];
            2:       return domains[2].block.registers[index];
            default: return domains[3].block.registers[index];
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // SPI master at 12.5 MHz
    // ------------------------------------------------------------------------

    // MOSI changes on the falling edge. MISO is sampled 13 ns before the
    // rising edge, which leaves the 8 ns pad and 5 ns setup of the budget.

    localparam real HALF = 40.0;

    int  spi_edge = 0;
    int  frames = 0;
    int  error_frames = 0;

    task automatic spi_frame(input bit read, input logic [14:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic [7:0] status,
                             input int cut = 64);
        logic [63:0] mosi_bits;
        logic [63:0] miso_bits;
        mosi_bits = read ? {1'b1, address, 48'h0} : {1'b0, address, data, 16'h0};
        miso_bits = '0;
        #($urandom_range(8000, 0) / 1000.0);
        spi_cs_n = 1'b0;
        spi_edge = 0;
        for (int k = 1; k <= cut; k++) begin
            spi_mosi = mosi_bits[64-k];
            #(HALF - 13.0);
            miso_bits[64-k] = spi_miso;
            #13.0;
            spi_sck  = 1'b1;
            spi_edge = k;
            #(HALF);
            spi_sck  = 1'b0;
        end
        #(HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2 * HALF);
        read_data = miso_bits[39:8];
        status    = miso_bits[7:0];
        frames++;
        if (cut == 64 && status[3:0] != 0) error_frames++;
    endtask

    task automatic spi_write(input logic [14:0] address, input logic [31:0] data, output logic [7:0] status);
        logic [31:0] unused;
        spi_frame(0, address, data, unused, status);
    endtask

    task automatic spi_read(input logic [14:0] address, output logic [31:0] data, output logic [7:0] status);
        spi_frame(1, address, '0, data, status);
    endtask

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    realtime last_sck_fall = 0;
    realtime last_cs_rise  = 0;
    realtime miso_worst    = 0;
    int      miso_high_deselected = 0;
    int      issues = 0;

    always @(negedge spi_sck) last_sck_fall = $realtime;
    always @(posedge spi_cs_n) last_cs_rise = $realtime;

    always @(spi_miso) begin
        realtime delay;
        delay = (last_cs_rise > last_sck_fall) ? $realtime - last_cs_rise : $realtime - last_sck_fall;
        if (delay > miso_worst) miso_worst = delay;
    end

    always @(negedge ref_clk) begin
        if (spi_cs_n && $realtime - last_cs_rise > 24.0 && spi_miso !== 1'b0)
            miso_high_deselected++;
        if (dut.spi_slave.access_request) issues++;
    end

    // ------------------------------------------------------------------------
    // Sequence helpers
    // ------------------------------------------------------------------------

    logic [31:0] value;
    logic [7:0]  status;
    int          seed;
    bit          plant_tag_reset = 0;
    bit          plant_target_reset = 0;
    bit          plant_address_late = 0;

    task automatic expect_read(input logic [14:0] address, input logic [31:0] expected,
                               input logic [7:0] expected_status, input string name);
        spi_read(address, value, status);
        check(value == expected && status == expected_status,
              $sformatf("%s: read 0x%04h = 0x%08h status 0x%02h (expected 0x%08h, 0x%02h)",
                        name, address, value, status, expected, expected_status));
    endtask

    task automatic expect_write(input logic [14:0] address, input logic [31:0] data,
                                input logic [7:0] expected_status, input string name);
        spi_write(address, data, status);
        check(status == expected_status,
              $sformatf("%s: write 0x%04h = 0x%08h status 0x%02h (expected 0x%02h)",
                        name, address, data, status, expected_status));
    endtask

    localparam logic [14:0] CHANNEL_BASE [4] = '{15'h1000, 15'h2000, 15'h3000, 15'h4000};

    // The address shows another global register in the cycle before
    // bus_request (DISPATCH, state 1) and the right one in the request cycle
    task automatic plant_late_address();
        logic [14:0] address;
        do @(negedge ref_clk);
        while (!(dut.bus_master.state == 3'd1 && dut.bus_master.decoded_local));
        address = dut.bus_master.local_address;
        force dut.bus_master.local_address = address ^ 15'h0001;
        @(negedge ref_clk);
        force dut.bus_master.local_address = address;
        @(negedge ref_clk);
        release dut.bus_master.local_address;
    endtask

    // ------------------------------------------------------------------------
    // Target reset around the issue
    // ------------------------------------------------------------------------

    // A write to register 5 of rx_l is issued after SCK 48. The domain reset
    // is released (release sweep) or asserted for 300 ns (assert sweep) at a
    // swept time around that edge. The outcome must match the status.

    int outcome_ok = 0;
    int outcome_reset = 0;
    int outcome_unknown = 0;
    int outcome_bad = 0;
    int unknown_performed = 0;

    task automatic reset_sweep(input bit release_sweep, input real offset);
        int          count_before;
        int          after;
        int          later;
        logic [31:0] data;
        logic [31:0] old_value;
        string       sweep_name;
        sweep_name = release_sweep ? "release" : "assert";
        data      = $urandom;
        old_value = register_value(0, 5);
        if (release_sweep) force_domain_reset[0] = 1'b1;
        #500;
        count_before = performed(0);
        fork
            spi_write(CHANNEL_BASE[0] + 15'd5, data, status);
            begin
                wait (spi_edge == 46);
                #(4 * HALF + offset);
                if (release_sweep) begin
                    force_domain_reset[0] = 1'b0;
                end else begin
                    force_domain_reset[0] = 1'b1;
                    if (plant_target_reset) begin
                        force domains[0].target.sync_tag_meta = '0;
                        force domains[0].target.sync_tag = '0;
                    end
                    #300;
                    force_domain_reset[0] = 1'b0;
                    if (plant_target_reset) begin
                        release domains[0].target.sync_tag_meta;
                        release domains[0].target.sync_tag;
                    end
                end
            end
        join
        #1000;
        after = performed(0) - count_before;
        if (status == 8'h80 && after == 1 && register_value(0, 5) == data) outcome_ok++;
        else if (status == 8'h81 && after == 0 && register_value(0, 5) == old_value) outcome_reset++;
        else if (status == 8'h82 && after <= 1) begin
            outcome_unknown++;
            unknown_performed += after;
        end
        else begin
            outcome_bad++;
            check(0, $sformatf("%s sweep offset %0.1f ns: status 0x%02h, performed %0d times",
                               sweep_name, offset, status, after));
        end
        spi_read(CHANNEL_BASE[0] + 15'd5, value, status);
        later = performed(0) - count_before;
        if (status != 8'h80 || value != register_value(0, 5) || later != after + 1) begin
            outcome_bad++;
            check(0, $sformatf("%s sweep offset %0.1f ns: read back 0x%08h status 0x%02h, performed %0d",
                               sweep_name, offset, value, status, later));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int count_before;
        int issues_before;
        int count;
        logic [31:0] commands_before;
        logic [31:0] errors_before;
        logic [31:0] resets_before;
        logic [47:0] time_before;
        logic        toggle_before;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        // Planted hazard: the ref_clk reset clears the request tags
        if ($test$plusargs("plant_tag_reset")) plant_tag_reset = 1;
        // Planted hazard: the domain reset clears the target's tag synchronizer
        if ($test$plusargs("plant_target_reset")) plant_target_reset = 1;
        // Planted hazard: the first local access moves its address with
        // bus_request instead of a cycle before
        if ($test$plusargs("plant_address_late")) plant_address_late = 1;
        $display("seed %0d, plant_tag_reset %0d, plant_target_reset %0d, plant_address_late %0d", seed,
                 plant_tag_reset, plant_target_reset, plant_address_late);
        if (plant_address_late)
            fork
                plant_late_address();
            join_none

        driver.push_idles(3);
        repeat (8) @(posedge ref_clk);
        #1 por = 1'b0;
        #2000;

        // --------------------------------------------------------------------
        // Global registers
        // --------------------------------------------------------------------

        expect_read(15'h0000, 32'h52444F31, 8'h80, "ID");
        expect_read(15'h0001, 32'h00020006, 8'h80, "VERSION");
        expect_read(15'h0009, BUILD_ID, 8'h80, "BUILD_ID");
        expect_read(15'h000A, 32'(BUILD_STATE), 8'h80, "BUILD_STATE");
        expect_write(15'h0009, 32'h0, 8'h88, "write to read-only BUILD_ID");
        expect_write(15'h000A, 32'h1, 8'h88, "write to read-only BUILD_STATE");
        expect_read(15'h0009, BUILD_ID, 8'h80, "BUILD_ID unchanged by the write");
        expect_read(15'h000A, 32'(BUILD_STATE), 8'h80, "BUILD_STATE unchanged by the write");
        expect_read(15'h000B, 32'h0, 8'h88, "offset after BUILD_STATE not decoded");
        expect_write(15'h0006, 32'hCAFE1234, 8'h80, "SCRATCH");
        expect_read(15'h0006, 32'hCAFE1234, 8'h80, "SCRATCH");
        expect_read(15'h0002, 32'h00000005, 8'h80, "STATUS with PLL_RX_L and PLL_CORE locked");

        void'(driver.push_command(8'h12));
        driver.drain();
        #500;
        expect_read(15'h0002, 32'h00000805, 8'h80, "STATUS run state RUNNING");

        spi_read(15'h0004, value, status);
        check(status == 8'h80 && value > 32'd100, $sformatf("TIME_LOW reads 0x%08h", value));
        begin
            logic [31:0] first;
            first = value;
            spi_read(15'h0004, value, status);
            count = int'(value - first);
            check(status == 8'h80 && count > 64 * 10 && count < 64 * 10 + 200,
                  $sformatf("TIME_LOW advances %0d ref_clk cycles between two frames", count));
        end
        expect_read(15'h0005, 32'h0, 8'h80, "TIME_HIGH latched with TIME_LOW");

        // Not decoded and wrong direction
        expect_read(15'h00FF, 32'h0, 8'h88, "undecoded global offset");
        expect_write(15'h0000, 32'h1, 8'h88, "write to read-only ID");
        expect_read(15'h0000, 32'h52444F31, 8'h80, "ID unchanged by the write");
        expect_read(15'h0007, 32'h0, 8'h88, "read of write-only SNAPSHOT");
        expect_read(15'h6000, 32'h0, 8'h88, "domain 6 not decoded");
        expect_write(15'h7123, 32'h1, 8'h88, "domain 7 not decoded");

        // BUS_ERRORS and CLEAR
        spi_read(15'h0013, value, status);
        check(value == 32'(error_frames) && status == 8'h80,
              $sformatf("BUS_ERRORS %0d after %0d error frames", value, error_frames));
        expect_write(15'h0008, 32'h0, 8'h80, "CLEAR");
        error_frames = 0;
        expect_read(15'h0013, 32'h0, 8'h80, "BUS_ERRORS cleared");

        // SNAPSHOT register and snapshot copies
        spi_read(15'h0010, commands_before, status);
        spi_read(15'h0011, errors_before, status);
        spi_read(15'h0012, resets_before, status);
        toggle_before = snapshot_toggle;
        expect_write(15'h0007, 32'h0, 8'h80, "SNAPSHOT");
        check(snapshot_toggle != toggle_before, "SNAPSHOT write toggles snapshot_toggle");
        expect_read(15'h0030, commands_before, 8'h80, "RC_COMMANDS snapshot copy");
        void'(driver.push_command(8'h40));
        driver.drain();
        #500;
        expect_read(15'h0010, commands_before + 1, 8'h80, "RC_COMMANDS counts the SNAPSHOT command");
        expect_read(15'h0030, commands_before, 8'h80, "RC_COMMANDS snapshot taken by the command");
        expect_read(15'h0033, 32'h0, 8'h80, "BUS_ERRORS snapshot copy");
        expect_read(15'h0031, errors_before, 8'h80, "RC_ERRORS snapshot copy");
        expect_read(15'h0032, resets_before, 8'h80, "RC_RESETS snapshot copy");

        // --------------------------------------------------------------------
        // Remote domains
        // --------------------------------------------------------------------

        for (int channel = 0; channel < 4; channel++) begin
            count_before = performed(channel);
            expect_write(CHANNEL_BASE[channel] + 15'd3, 32'h1000_0000 * (channel + 1) + 32'h55,
                         8'h80, $sformatf("channel %0d", channel));
            expect_read(CHANNEL_BASE[channel] + 15'd3, 32'h1000_0000 * (channel + 1) + 32'h55,
                        8'h80, $sformatf("channel %0d", channel));
            expect_read(CHANNEL_BASE[channel] + 15'h123, 32'h0000_0123 | 32'(CHANNEL_BASE[channel]),
                        8'h80, $sformatf("channel %0d address echo", channel));
            check(performed(channel) - count_before == 3,
                  $sformatf("channel %0d performed each access once", channel));
        end
        expect_read(15'h5042, 32'h5042, 8'h80, "histogram space reaches the sort target");
        count_before = performed(1);
        expect_read(15'h27F3, 32'h0, 8'h88, "rx_r offset 0x7F3 never answered: decode error");
        expect_write(15'h27F3, 32'h1, 8'h88, "rx_r write to 0x7F3: decode error");
        check(performed(1) == count_before, "undecoded rx_r accesses performed nothing");

        // --------------------------------------------------------------------
        // Remote domain in reset
        // --------------------------------------------------------------------

        expect_write(15'h0003, 32'h4, 8'h80, "SOFT_RESET rx_r level");
        #300;
        expect_read(15'h0002, 32'h00000825, 8'h80, "STATUS shows rx_r in reset");
        count_before = performed(1);
        expect_read(15'h2003, 32'h0, 8'h81, "read of rx_r in reset");
        expect_write(15'h2003, 32'h77, 8'h81, "write of rx_r in reset");
        check(performed(1) == count_before, "nothing performed in rx_r while in reset");
        expect_write(15'h0003, 32'h0, 8'h80, "SOFT_RESET cleared");
        #300;
        expect_read(15'h2003, 32'h2000_0055, 8'h80, "rx_r after its reset keeps its register");
        check(performed(1) == count_before + 1, "rx_r performed the read after its reset once");

        // --------------------------------------------------------------------
        // Slow and dead target
        // --------------------------------------------------------------------

        half_period[3] = 50.0;
        #1000;
        count_before = performed(3);
        expect_write(15'h4006, 32'h0BAD_5106, 8'h82, "slow tx target times out inside the frame");
        #3000;
        check(performed(3) == count_before + 1, "slow tx target performs the write once, after the timeout");
        expect_read(15'h4006, 32'h0, 8'h82, "slow tx read times out with data 0");
        #3000;
        half_period[3] = 4.05;
        #1000;
        expect_read(15'h4006, 32'h0BAD_5106, 8'h80, "tx at full speed reads the value back");

        clock_stopped[3] = 1;
        count_before = performed(3);
        expect_write(15'h4007, 32'hDEAD_0007, 8'h82, "dead tx target times out");
        expect_write(15'h4008, 32'hDEAD_0008, 8'h84, "access to dead tx target not issued");
        expect_read(15'h4007, 32'h0, 8'h84, "read of dead tx target not issued");
        check(performed(3) == count_before, "dead tx target performed nothing");

        // The ref_clk soft reset while the tx request is outstanding
        force_ref_reset = 1'b1;
        #200;
        force_ref_reset = 1'b0;
        #500;
        expect_read(15'h4007, 32'h0, 8'h84, "tx request still outstanding after a ref_clk reset");
        clock_stopped[3] = 0;
        #2000;
        check(performed(3) == count_before + 1, "restarted tx target performs the outstanding write once");
        expect_read(15'h4007, 32'hDEAD_0007, 8'h80, "tx register holds the outstanding write");
        expect_read(15'h4008, 32'hA500_0008, 8'h80, "write refused with bit 2 was never performed");
        #2000;
        check(performed(3) == count_before + 3, "no replay at the tx target");

        // --------------------------------------------------------------------
        // ref_clk soft reset after an odd number of accesses
        // --------------------------------------------------------------------

        // One write, then every round ends with one read, so the four resets
        // meet the four tag values. Even rounds use SOFT_RESET, odd ones a
        // direct reset.
        time_before = dut.time_count;
        expect_write(CHANNEL_BASE[0] + 15'd9, 32'h0DD0_0009, 8'h80, "rx_l write before the ref_clk resets");
        for (int round = 0; round < 4; round++) begin
            count_before = performed_all();
            check(request_tag[0] != domains[0].target.answer_tag ? 0 : 1,
                  $sformatf("rx_l idle with tag %b before ref_clk reset %0d", request_tag[0], round));
            if (round % 2 == 0) begin
                expect_write(15'h0003, 32'h1, 8'h80, "SOFT_RESET ref_clk pulse returns its status");
            end else begin
                force_ref_reset = 1'b1;
                #100;
                force_ref_reset = 1'b0;
            end
            if (plant_tag_reset) begin
                force dut.bus_master.issued_tag = '0;
                @(posedge ref_clk);
                release dut.bus_master.issued_tag;
            end
            #3000;
            check(performed_all() == count_before,
                  $sformatf("no false access after ref_clk reset %0d with rx_l tag %b", round, request_tag[0]));
            expect_read(CHANNEL_BASE[0] + 15'd9, 32'h0DD0_0009, 8'h80,
                        "rx_l reads back the last write after the ref_clk reset");
            check(performed_all() == count_before + 1, "one access performed after the ref_clk reset");
        end
        check(dut.time_count > time_before + 48'd4000, "timestamp kept running through the ref_clk resets");

        // --------------------------------------------------------------------
        // Frames ended early and a reset in mid-frame
        // --------------------------------------------------------------------

        count_before = performed_all();
        issues_before = issues;
        spi_frame(0, CHANNEL_BASE[2] + 15'd4, 32'h1111_2222, value, status, 40);
        spi_frame(0, CHANNEL_BASE[2] + 15'd4, 32'h1111_2222, value, status, 47);
        spi_frame(1, CHANNEL_BASE[2] + 15'd4, 32'h0, value, status, 10);
        spi_frame(1, CHANNEL_BASE[2] + 15'd4, 32'h0, value, status, 15);
        check(performed_all() == count_before && issues == issues_before, "frames ended before their issue point issue nothing");

        fork
            spi_write(CHANNEL_BASE[2] + 15'd4, 32'h3333_4444, status);
            begin
                wait (spi_edge == 30);
                force_ref_reset = 1'b1;
                #100;
                force_ref_reset = 1'b0;
            end
        join
        check(status == 8'h00 && performed_all() == count_before && issues == issues_before,
              $sformatf("frame cut by a ref_clk reset is abandoned (status 0x%02h)", status));
        expect_read(CHANNEL_BASE[2] + 15'd4, 32'hA500_0004, 8'h80, "sort register unchanged by the abandoned frame");

        // --------------------------------------------------------------------
        // Access around the end and the start of a target reset
        // --------------------------------------------------------------------

        for (real offset = -120.0; offset <= 40.0; offset += 2.5)
            reset_sweep(1, offset);
        check(outcome_bad == 0, $sformatf("release sweep: %0d performed 0x80, %0d not performed 0x81, %0d timeout 0x82, %0d wrong",
                                          outcome_ok, outcome_reset, outcome_unknown, outcome_bad));
        check(outcome_ok > 0 && outcome_reset > 0, "release sweep reaches both outcomes");
        outcome_ok = 0;
        outcome_reset = 0;
        outcome_unknown = 0;
        outcome_bad = 0;
        for (real offset = -60.0; offset <= 120.0; offset += 2.5)
            reset_sweep(0, offset);
        check(outcome_bad == 0, $sformatf("assert sweep: %0d performed 0x80, %0d not performed 0x81, %0d no answer 0x82 (%0d of them performed), %0d wrong",
                                          outcome_ok, outcome_reset, outcome_unknown, unknown_performed, outcome_bad));
        check(outcome_ok > 0 && outcome_reset + outcome_unknown > 0, "assert sweep reaches both outcomes");

        // --------------------------------------------------------------------
        // Bus error count and SPI pins
        // --------------------------------------------------------------------

        spi_read(15'h0013, value, status);
        check(value == 32'(error_frames), $sformatf("BUS_ERRORS %0d equals %0d error frames since CLEAR", value, error_frames));
        check(miso_worst <= 24.0 + 0.01, $sformatf("MISO changes at most %0.1f ns after the SCK or CS_N edge", miso_worst));
        check(miso_high_deselected == 0, "MISO low while SPI_CS_N is high");
        $display("%0d frames", frames);

        if (report() != 0) $fatal(1, "control testbench failed");
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL time-out");
        $fatal(1, "time-out");
    end

endmodule
