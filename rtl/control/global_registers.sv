// ============================================================================
// global_registers.sv
// Global registers of the ref_clk domain
// ============================================================================

module global_registers #(
    parameter logic [31:0] BUILD_ID    = '0,
    parameter logic [1:0]  BUILD_STATE = '0
) (
    input  logic        clk,
    input  logic        por,

    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [14:0] bus_address,
    input  logic [31:0] bus_write_data,
    output logic        bus_done,
    output logic [31:0] bus_read_data,

    input  logic        frame_active,
    input  logic [2:0]  pll_locked,
    input  logic [3:0]  domain_in_reset,
    input  logic        time_epoch,
    input  logic        time_hold,
    input  logic [1:0]  run_state,
    input  logic [47:0] time_count,

    input  logic [31:0] rc_commands,
    input  logic [31:0] rc_errors,
    input  logic [31:0] rc_resets,
    input  logic [31:0] rc_commands_snapshot,
    input  logic [31:0] rc_errors_snapshot,
    input  logic [31:0] rc_resets_snapshot,
    input  logic        snapshot_now,
    input  logic        bus_error,

    output logic [4:0]  soft_reset,
    output logic        snapshot_request,
    output logic        counter_clear
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] ADDRESS_ID          = 12'h000;
    localparam logic [11:0] ADDRESS_VERSION     = 12'h001;
    localparam logic [11:0] ADDRESS_STATUS      = 12'h002;
    localparam logic [11:0] ADDRESS_SOFT_RESET  = 12'h003;
    localparam logic [11:0] ADDRESS_TIME_LOW    = 12'h004;
    localparam logic [11:0] ADDRESS_TIME_HIGH   = 12'h005;
    localparam logic [11:0] ADDRESS_SCRATCH     = 12'h006;
    localparam logic [11:0] ADDRESS_SNAPSHOT    = 12'h007;
    localparam logic [11:0] ADDRESS_CLEAR       = 12'h008;
    localparam logic [11:0] ADDRESS_BUILD_ID    = 12'h009;
    localparam logic [11:0] ADDRESS_BUILD_STATE = 12'h00A;
    localparam logic [11:0] ADDRESS_RC_COMMANDS = 12'h010;
    localparam logic [11:0] ADDRESS_RC_ERRORS   = 12'h011;
    localparam logic [11:0] ADDRESS_RC_RESETS   = 12'h012;
    localparam logic [11:0] ADDRESS_BUS_ERRORS  = 12'h013;
    localparam logic [11:0] SNAPSHOT_OFFSET     = 12'h020;

    localparam logic [31:0] VALUE_ID      = 32'h52444F31;
    localparam logic [31:0] VALUE_VERSION = 32'h00020006;

    localparam int REF_RESET_CYCLES = 16;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    // The bus master sets the address and direction one cycle before
    // bus_request, so each write target and the read select are decoded
    // into flops ahead of the strobe, which then only gates them.

    logic [11:0] offset;
    logic        in_space;
    logic        write_soft_reset_hit;
    logic        write_scratch_hit;
    logic        write_snapshot_hit;
    logic        write_clear_hit;
    logic        write_any_hit;

    assign offset   = bus_address[11:0];
    assign in_space = bus_address[14:12] == 3'd0;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            write_soft_reset_hit <= 1'b0;
            write_scratch_hit    <= 1'b0;
            write_snapshot_hit   <= 1'b0;
            write_clear_hit      <= 1'b0;
            write_any_hit        <= 1'b0;
        end else begin
            write_soft_reset_hit <= bus_write && in_space && offset == ADDRESS_SOFT_RESET;
            write_scratch_hit    <= bus_write && in_space && offset == ADDRESS_SCRATCH;
            write_snapshot_hit   <= bus_write && in_space && offset == ADDRESS_SNAPSHOT;
            write_clear_hit      <= bus_write && in_space && offset == ADDRESS_CLEAR;
            write_any_hit        <= bus_write && in_space
                                 && (offset == ADDRESS_SOFT_RESET || offset == ADDRESS_SCRATCH
                                     || offset == ADDRESS_SNAPSHOT || offset == ADDRESS_CLEAR);
        end

    // ------------------------------------------------------------------------
    // BUS_ERRORS
    // ------------------------------------------------------------------------

    // The saturation flag is registered, as in the run-control counters

    logic [31:0] bus_errors;
    logic [31:0] bus_errors_snapshot;
    logic        bus_errors_full;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            bus_errors          <= '0;
            bus_errors_snapshot <= '0;
            bus_errors_full     <= 1'b0;
        end else begin
            if (snapshot_now)
                bus_errors_snapshot <= bus_errors;
            if (counter_clear) begin
                bus_errors      <= '0;
                bus_errors_full <= 1'b0;
            end else if (bus_error && !bus_errors_full) begin
                bus_errors      <= bus_errors + 32'd1;
                bus_errors_full <= bus_errors == 32'hFFFF_FFFE;
            end
        end

    // ------------------------------------------------------------------------
    // Writable registers
    // ------------------------------------------------------------------------

    // A write of SOFT_RESET bit 0 starts the 16-cycle ref_clk pulse only when
    // SPI_CS_N has gone high, so the frame that wrote it still returns its
    // status. The pulse counter is cleared by power-up alone because the
    // pulse resets the rest of the domain.

    logic [31:0] scratch;
    logic [3:0]  reset_levels;
    logic        ref_reset_pending;
    logic [4:0]  ref_reset_count;
    logic        ref_reset_pulse;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            scratch           <= '0;
            reset_levels      <= '0;
            ref_reset_pending <= 1'b0;
            ref_reset_count   <= '0;
            ref_reset_pulse   <= 1'b0;
            snapshot_request  <= 1'b0;
            counter_clear     <= 1'b0;
        end else begin
            snapshot_request <= bus_request && write_snapshot_hit;
            counter_clear    <= bus_request && write_clear_hit;

            if (bus_request && write_scratch_hit)
                scratch <= bus_write_data;

            if (ref_reset_count != '0) begin
                ref_reset_count <= ref_reset_count - 5'd1;
                ref_reset_pulse <= ref_reset_count != 5'd1;
            end else if (ref_reset_pending && !frame_active) begin
                ref_reset_pending <= 1'b0;
                ref_reset_count   <= 5'(REF_RESET_CYCLES);
                ref_reset_pulse   <= 1'b1;
            end

            if (bus_request && write_soft_reset_hit) begin
                reset_levels <= bus_write_data[4:1];
                if (bus_write_data[0])
                    ref_reset_pending <= 1'b1;
            end

        end

    // Every bit comes straight from a flop because it drives an asynchronous
    // reset.

    assign soft_reset = {reset_levels, ref_reset_pulse};

    // ------------------------------------------------------------------------
    // Read, stage 1
    // ------------------------------------------------------------------------

    // The offset is decoded into a one-hot select, and TIME_LOW captures all
    // 48 bits in the same cycle so that TIME_HIGH matches it. A write to a
    // read-only register and a read of a write-only one stay unanswered, and
    // the bus master reports them as not decoded.

    typedef enum int {
        READ_ID,
        READ_VERSION,
        READ_BUILD_ID,
        READ_BUILD_STATE,
        READ_STATUS,
        READ_SOFT_RESET,
        READ_TIME_LOW,
        READ_TIME_HIGH,
        READ_SCRATCH,
        READ_RC_COMMANDS,
        READ_RC_ERRORS,
        READ_RC_RESETS,
        READ_BUS_ERRORS,
        READ_RC_COMMANDS_SNAPSHOT,
        READ_RC_ERRORS_SNAPSHOT,
        READ_RC_RESETS_SNAPSHOT,
        READ_BUS_ERRORS_SNAPSHOT,
        READ_SOURCES
    } read_source_t;

    logic [READ_SOURCES-1:0] read_select;
    logic [READ_SOURCES-1:0] read_decode;
    logic [READ_SOURCES-1:0] read_hit;
    logic [31:0]             time_low_latch;
    logic [15:0]             time_high_latch;
    logic                    write_answer;

    always_comb begin
        read_decode = '0;
        case (offset)
            ADDRESS_ID:                            read_decode[READ_ID]                   = 1'b1;
            ADDRESS_VERSION:                       read_decode[READ_VERSION]              = 1'b1;
            ADDRESS_BUILD_ID:                      read_decode[READ_BUILD_ID]             = 1'b1;
            ADDRESS_BUILD_STATE:                   read_decode[READ_BUILD_STATE]          = 1'b1;
            ADDRESS_STATUS:                        read_decode[READ_STATUS]               = 1'b1;
            ADDRESS_SOFT_RESET:                    read_decode[READ_SOFT_RESET]           = 1'b1;
            ADDRESS_TIME_LOW:                      read_decode[READ_TIME_LOW]             = 1'b1;
            ADDRESS_TIME_HIGH:                     read_decode[READ_TIME_HIGH]            = 1'b1;
            ADDRESS_SCRATCH:                       read_decode[READ_SCRATCH]              = 1'b1;
            ADDRESS_RC_COMMANDS:                   read_decode[READ_RC_COMMANDS]          = 1'b1;
            ADDRESS_RC_ERRORS:                     read_decode[READ_RC_ERRORS]            = 1'b1;
            ADDRESS_RC_RESETS:                     read_decode[READ_RC_RESETS]            = 1'b1;
            ADDRESS_BUS_ERRORS:                    read_decode[READ_BUS_ERRORS]           = 1'b1;
            ADDRESS_RC_COMMANDS + SNAPSHOT_OFFSET: read_decode[READ_RC_COMMANDS_SNAPSHOT] = 1'b1;
            ADDRESS_RC_ERRORS + SNAPSHOT_OFFSET:   read_decode[READ_RC_ERRORS_SNAPSHOT]   = 1'b1;
            ADDRESS_RC_RESETS + SNAPSHOT_OFFSET:   read_decode[READ_RC_RESETS_SNAPSHOT]   = 1'b1;
            ADDRESS_BUS_ERRORS + SNAPSHOT_OFFSET:  read_decode[READ_BUS_ERRORS_SNAPSHOT]  = 1'b1;
            default:                               ;
        endcase
    end


    always_ff @(posedge clk or posedge por)
        if (por) read_hit <= '0;
        else     read_hit <= (!bus_write && in_space) ? read_decode : '0;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            read_select     <= '0;
            write_answer    <= 1'b0;
            time_low_latch  <= '0;
            time_high_latch <= '0;
        end else begin
            read_select  <= bus_request ? read_hit : '0;
            write_answer <= bus_request && write_any_hit;
            if (bus_request && read_hit[READ_TIME_LOW]) begin
                time_low_latch  <= time_count[31:0];
                time_high_latch <= time_count[47:32];
            end
        end

    // ------------------------------------------------------------------------
    // Read, stage 2
    // ------------------------------------------------------------------------

    logic [31:0] status_word;
    logic [31:0] read_value;

    assign status_word = {20'h0, run_state, time_hold, time_epoch,
                          domain_in_reset, 1'b0, pll_locked};

    always_comb begin
        read_value = '0;
        if (read_select[READ_ID])                   read_value |= VALUE_ID;
        if (read_select[READ_VERSION])              read_value |= VALUE_VERSION;
        if (read_select[READ_BUILD_ID])             read_value |= BUILD_ID;
        if (read_select[READ_BUILD_STATE])          read_value |= {30'h0, BUILD_STATE};
        if (read_select[READ_STATUS])               read_value |= status_word;
        if (read_select[READ_SOFT_RESET])           read_value |= {27'h0, soft_reset};
        if (read_select[READ_TIME_LOW])             read_value |= time_low_latch;
        if (read_select[READ_TIME_HIGH])            read_value |= {16'h0, time_high_latch};
        if (read_select[READ_SCRATCH])              read_value |= scratch;
        if (read_select[READ_RC_COMMANDS])          read_value |= rc_commands;
        if (read_select[READ_RC_ERRORS])            read_value |= rc_errors;
        if (read_select[READ_RC_RESETS])            read_value |= rc_resets;
        if (read_select[READ_BUS_ERRORS])           read_value |= bus_errors;
        if (read_select[READ_RC_COMMANDS_SNAPSHOT]) read_value |= rc_commands_snapshot;
        if (read_select[READ_RC_ERRORS_SNAPSHOT])   read_value |= rc_errors_snapshot;
        if (read_select[READ_RC_RESETS_SNAPSHOT])   read_value |= rc_resets_snapshot;
        if (read_select[READ_BUS_ERRORS_SNAPSHOT])  read_value |= bus_errors_snapshot;
    end

    always_ff @(posedge clk or posedge por)
        if (por) begin
            bus_done      <= 1'b0;
            bus_read_data <= '0;
        end else begin
            bus_done      <= read_select != '0 || write_answer;
            bus_read_data <= read_value;
        end

endmodule
