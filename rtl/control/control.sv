// ============================================================================
// control.sv
// Run control, timestamp and register bus of ref_clk
// ============================================================================

module control #(
    parameter logic [31:0] BUILD_ID    = '0,
    parameter logic [1:0]  BUILD_STATE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             por,

    input  logic             rc_bit,

    input  logic             spi_sck,
    input  logic             spi_cs_n,
    input  logic             spi_mosi,
    output logic             spi_miso,

    output logic [47:0]      time_gray,
    output logic             time_hold,
    output logic             time_epoch,
    output logic             time_young,
    output logic             snapshot_toggle,

    output logic [4:0]       soft_reset,
    input  logic [4:1]       domain_in_reset,
    input  logic [2:0]       pll_locked,

    // Register channels: 0 rx_l, 1 rx_r, 2 sort, 3 tx
    output logic [3:0][1:0]  request_tag,
    output logic [3:0]       request_write,
    output logic [3:0][14:0] request_address,
    output logic [3:0][31:0] request_write_data,
    input  logic [3:0][1:0]  answer_tag,
    input  logic [3:0][31:0] answer_read_data,
    input  logic [3:0][1:0]  answer_error
);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    // The ref_clk soft reset reaches the SPI slave and the bus master through
    // a synchronizer and acts synchronously, because their sequences write
    // the request tags, which only power-up may clear.

    logic       reset_synced;
    logic [3:0] domain_reset_synced;
    logic [2:0] pll_locked_synced;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_ref_reset (
        .clk      (clk),
        .reset    (por),
        .data_in  (rst),
        .data_out (reset_synced)
    );

    for (genvar domain = 0; domain < 4; domain++) begin : domain_sync
        sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_domain_reset (
            .clk      (clk),
            .reset    (por),
            .data_in  (domain_in_reset[domain+1]),
            .data_out (domain_reset_synced[domain])
        );
    end

    for (genvar pll = 0; pll < 3; pll++) begin : pll_sync
        sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) sync_pll_locked (
            .clk      (clk),
            .reset    (por),
            .data_in  (pll_locked[pll]),
            .data_out (pll_locked_synced[pll])
        );
    end

    // ------------------------------------------------------------------------
    // Run control and timestamp
    // ------------------------------------------------------------------------

    logic        snapshot_request;
    logic        counter_clear;
    logic [47:0] time_count;
    logic [1:0]  run_state;
    logic        snapshot_now;
    logic [31:0] rc_commands;
    logic [31:0] rc_errors;
    logic [31:0] rc_resets;
    logic [31:0] rc_commands_snapshot;
    logic [31:0] rc_errors_snapshot;
    logic [31:0] rc_resets_snapshot;

    run_control run_control (
        .clk                  (clk),
        .por                  (por),
        .rc_bit               (rc_bit),
        .snapshot_request     (snapshot_request),
        .counter_clear        (counter_clear),
        .time_gray            (time_gray),
        .time_hold            (time_hold),
        .time_epoch           (time_epoch),
        .time_young           (time_young),
        .snapshot_toggle      (snapshot_toggle),
        .time_count           (time_count),
        .run_state            (run_state),
        .snapshot_now         (snapshot_now),
        .rc_commands          (rc_commands),
        .rc_errors            (rc_errors),
        .rc_resets            (rc_resets),
        .rc_commands_snapshot (rc_commands_snapshot),
        .rc_errors_snapshot   (rc_errors_snapshot),
        .rc_resets_snapshot   (rc_resets_snapshot)
    );

    // ------------------------------------------------------------------------
    // SPI slave
    // ------------------------------------------------------------------------

    logic        frame_active;
    logic        access_request;
    logic        access_write;
    logic [14:0] access_address;
    logic [31:0] access_write_data;
    logic        access_done;
    logic [31:0] access_read_data;
    logic [7:0]  access_status;

    spi_slave spi_slave (
        .clk               (clk),
        .por               (por),
        .reset_synced      (reset_synced),
        .spi_sck           (spi_sck),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .frame_active      (frame_active),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_read_data  (access_read_data),
        .access_status     (access_status)
    );

    // ------------------------------------------------------------------------
    // Bus master
    // ------------------------------------------------------------------------

    logic        bus_error;
    logic        local_request;
    logic        local_write;
    logic [14:0] local_address;
    logic [31:0] local_write_data;
    logic        local_done;
    logic [31:0] local_read_data;

    bus_master bus_master (
        .clk                (clk),
        .por                (por),
        .reset_synced       (reset_synced),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_done        (access_done),
        .access_read_data   (access_read_data),
        .access_status      (access_status),
        .bus_error          (bus_error),
        .local_request      (local_request),
        .local_write        (local_write),
        .local_address      (local_address),
        .local_write_data   (local_write_data),
        .local_done         (local_done),
        .local_read_data    (local_read_data),
        .domain_in_reset    (domain_reset_synced),
        .request_tag        (request_tag),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .answer_tag         (answer_tag),
        .answer_read_data   (answer_read_data),
        .answer_error       (answer_error)
    );

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------

    global_registers #(
        .BUILD_ID    (BUILD_ID),
        .BUILD_STATE (BUILD_STATE)
    ) global_registers (
        .clk                  (clk),
        .por                  (por),
        .bus_request          (local_request),
        .bus_write            (local_write),
        .bus_address          (local_address),
        .bus_write_data       (local_write_data),
        .bus_done             (local_done),
        .bus_read_data        (local_read_data),
        .frame_active         (frame_active),
        .pll_locked           (pll_locked_synced),
        .domain_in_reset      (domain_reset_synced),
        .time_epoch           (time_epoch),
        .time_hold            (time_hold),
        .run_state            (run_state),
        .time_count           (time_count),
        .rc_commands          (rc_commands),
        .rc_errors            (rc_errors),
        .rc_resets            (rc_resets),
        .rc_commands_snapshot (rc_commands_snapshot),
        .rc_errors_snapshot   (rc_errors_snapshot),
        .rc_resets_snapshot   (rc_resets_snapshot),
        .snapshot_now         (snapshot_now),
        .bus_error            (bus_error),
        .soft_reset           (soft_reset),
        .snapshot_request     (snapshot_request),
        .counter_clear        (counter_clear)
    );

endmodule
