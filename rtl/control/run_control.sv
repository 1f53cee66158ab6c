// ============================================================================
// run_control.sv
// Run-control receiver, timestamp and snapshot toggle
// ============================================================================

module run_control (
    input  logic        clk,
    input  logic        por,

    input  logic        rc_bit,
    input  logic        snapshot_request,
    input  logic        counter_clear,

    output logic [47:0] time_gray,
    output logic        time_hold,
    output logic        time_epoch,
    output logic        time_young,
    output logic        snapshot_toggle,

    output logic [47:0] time_count,
    output logic [1:0]  run_state,
    output logic        snapshot_now,

    output logic [31:0] rc_commands,
    output logic [31:0] rc_errors,
    output logic [31:0] rc_resets,
    output logic [31:0] rc_commands_snapshot,
    output logic [31:0] rc_errors_snapshot,
    output logic [31:0] rc_resets_snapshot
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        ACTION_NONE,
        ACTION_PREPARE,
        ACTION_START,
        ACTION_END,
        ACTION_RESET,
        ACTION_SNAPSHOT
    } action_t;

    localparam logic [1:0] STATE_PREPARED = 2'd1;
    localparam logic [1:0] STATE_RUNNING  = 2'd2;
    localparam logic [1:0] STATE_ENDED    = 2'd3;

    // Accepted code groups in line order, abcdei fghj with a in bit 9, for
    // running disparity negative and positive. Every other group is an
    // error, whether it is a code error, a disparity error, another K code
    // or another data byte. Form i stands for action i of action_t.

    localparam int SYMBOLS = 6;

    localparam logic [SYMBOLS*10-1:0] FORM_NEGATIVE = {
        10'b100111_0101,        // D0.2,  0x40 SNAPSHOT
        10'b011011_1001,        // D16.1, 0x30 RESET
        10'b110010_1011,        // D19.0, 0x13 RUN_END
        10'b010011_1011,        // D18.0, 0x12 RUN_START
        10'b011011_0100,        // D16.0, 0x10 RUN_PREPARE
        10'b001111_1010         // K28.5
    };

    localparam logic [SYMBOLS*10-1:0] FORM_POSITIVE = {
        10'b011000_0101,
        10'b100100_1001,
        10'b110010_0100,
        10'b010011_0100,
        10'b100100_1011,
        10'b110000_0101
    };

    // Edge n captures the last bit of a symbol. Edge n + 1 shifts it in, edge
    // n + 2 registers the form matches, edge n + 3 the action and edge n + 4
    // loads delay stage 0, so a command sits in stage k during the cycle
    // before edge n + 5 + k.

    localparam int DECODE_EDGES     = 4;
    localparam int COMMAND_EDGES    = 32;
    localparam int HOLD_EDGES       = 16;
    localparam int HOLD_CYCLES      = 32;
    localparam int APPLY_STAGE      = COMMAND_EDGES - DECODE_EDGES - 1;
    localparam int HOLD_STAGE       = HOLD_EDGES - DECODE_EDGES - 1;
    localparam int SNAPSHOT_SPACING = 4;

    // ------------------------------------------------------------------------
    // Symbol alignment
    // ------------------------------------------------------------------------

    logic [9:0] shift;
    logic [3:0] bit_phase;
    logic       aligned;
    logic       is_comma;
    logic       symbol_strobe;

    assign is_comma      = shift == FORM_NEGATIVE[9:0] || shift == FORM_POSITIVE[9:0];
    assign symbol_strobe = is_comma || (aligned && bit_phase == 4'd9);

    always_ff @(posedge clk or posedge por)
        if (por) begin
            shift     <= '0;
            bit_phase <= '0;
            aligned   <= 1'b0;
        end else begin
            shift <= {shift[8:0], rc_bit};
            if (is_comma) begin
                bit_phase <= '0;
                aligned   <= 1'b1;
            end else begin
                bit_phase <= (bit_phase == 4'd9) ? 4'd0 : bit_phase + 4'd1;
            end
        end

    // ------------------------------------------------------------------------
    // Symbol match
    // ------------------------------------------------------------------------

    // A full decoder would be about ten LUT levels deep here, so the group is
    // matched against the six accepted forms of each disparity instead. The
    // matches and the sub-block classes are registered at the strobe, and the
    // current disparity picks among them one cycle later. The disparity then
    // follows the sub-block rule for every group, valid or not: more ones,
    // 000111 or 0011 end positive, more zeros, 111000 or 1100 end negative,
    // and any other keeps the value.

    logic [SYMBOLS-1:0] hit_negative;
    logic [SYMBOLS-1:0] hit_positive;
    logic               six_high;
    logic               six_low;
    logic               four_high;
    logic               four_low;
    logic               decode_strobe;
    logic               decode_aligned;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            hit_negative   <= '0;
            hit_positive   <= '0;
            six_high       <= 1'b0;
            six_low        <= 1'b0;
            four_high      <= 1'b0;
            four_low       <= 1'b0;
            decode_strobe  <= 1'b0;
            decode_aligned <= 1'b0;
        end else begin
            for (int index = 0; index < SYMBOLS; index++) begin
                hit_negative[index] <= shift == FORM_NEGATIVE[index*10 +: 10];
                hit_positive[index] <= shift == FORM_POSITIVE[index*10 +: 10];
            end
            six_high       <= $countones(shift[9:4]) > 3 || shift[9:4] == 6'b000111;
            six_low        <= $countones(shift[9:4]) < 3 || shift[9:4] == 6'b111000;
            four_high      <= $countones(shift[3:0]) > 2 || shift[3:0] == 4'b0011;
            four_low       <= $countones(shift[3:0]) < 2 || shift[3:0] == 4'b1100;
            decode_strobe  <= symbol_strobe;
            decode_aligned <= aligned;
        end

    logic    disparity;
    logic    disparity_6b;
    logic    disparity_4b;
    action_t match_action;
    logic    match_found;

    always_comb begin
        match_action = ACTION_NONE;
        match_found  = 1'b0;
        for (int index = 0; index < SYMBOLS; index++)
            if (disparity ? hit_positive[index] : hit_negative[index]) begin
                match_action = action_t'(index);
                match_found  = 1'b1;
            end
    end

    always_comb begin
        if (six_high)
            disparity_6b = 1'b1;
        else if (six_low)
            disparity_6b = 1'b0;
        else
            disparity_6b = disparity;

        if (four_high)
            disparity_4b = 1'b1;
        else if (four_low)
            disparity_4b = 1'b0;
        else
            disparity_4b = disparity_6b;
    end

    // The comma that first sets the alignment settles the disparity and is
    // not checked.

    action_t symbol_action;
    logic    symbol_error;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            disparity     <= 1'b0;
            symbol_action <= ACTION_NONE;
            symbol_error  <= 1'b0;
        end else begin
            symbol_action <= ACTION_NONE;
            symbol_error  <= 1'b0;
            if (decode_strobe) begin
                disparity <= disparity_4b;
                if (decode_aligned) begin
                    symbol_action <= match_action;
                    symbol_error  <= !match_found;
                end
            end
        end

    // ------------------------------------------------------------------------
    // Fixed-latency delay
    // ------------------------------------------------------------------------

    action_t stage [APPLY_STAGE+1];

    always_ff @(posedge clk or posedge por)
        if (por) begin
            for (int index = 0; index <= APPLY_STAGE; index++)
                stage[index] <= ACTION_NONE;
        end else begin
            stage[0] <= symbol_action;
            for (int index = 1; index <= APPLY_STAGE; index++)
                stage[index] <= stage[index-1];
        end

    // Each flag below is decoded from the stage before its own and
    // registered, so it is a flop that acts on the same edge as that stage
    // would.

    action_t apply_action;
    logic    hold_start;
    logic    zero_now;
    logic    command_applied;
    logic    command_snapshot;
    logic    snapshot_due;

    assign apply_action = stage[APPLY_STAGE];

    always_ff @(posedge clk or posedge por)
        if (por) begin
            hold_start       <= 1'b0;
            zero_now         <= 1'b0;
            command_applied  <= 1'b0;
            command_snapshot <= 1'b0;
            snapshot_due     <= 1'b0;
        end else begin
            hold_start       <= stage[HOLD_STAGE-1] == ACTION_RESET;
            zero_now         <= stage[APPLY_STAGE-1] == ACTION_RESET;
            command_applied  <= stage[APPLY_STAGE-1] != ACTION_NONE;
            command_snapshot <= stage[APPLY_STAGE-1] == ACTION_SNAPSHOT;
            snapshot_due     <= 1'b0;
            for (int index = APPLY_STAGE - SNAPSHOT_SPACING; index < APPLY_STAGE - 1; index++)
                if (stage[index] == ACTION_SNAPSHOT)
                    snapshot_due <= 1'b1;
        end

    // ------------------------------------------------------------------------
    // Timestamp
    // ------------------------------------------------------------------------

    logic [48:0] time_increment;
    logic [47:0] time_next;
    logic        hold_zeroed;
    logic        new_epoch;

    assign time_increment = {1'b0, time_count} + 49'd1;
    assign time_next      = zero_now ? 48'd0 : time_increment[47:0];

    // The destinations take the bus only outside hold, so a hold that holds
    // several zeros must show them one new epoch. Only the first zero of a
    // hold toggles it, because a second toggle would give the old epoch back.
    assign new_epoch      = zero_now && !hold_zeroed;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            time_count  <= '0;
            time_gray   <= '0;
            time_young  <= 1'b1;
            time_epoch  <= 1'b0;
            hold_zeroed <= 1'b0;
        end else begin
            time_count  <= time_next;
            time_gray   <= time_next ^ (time_next >> 1);
            time_young  <= zero_now || time_increment[48]
                        || (time_young && time_count[14:0] != 15'h7FFF);
            time_epoch  <= time_epoch ^ new_epoch;
            hold_zeroed <= time_hold && (hold_zeroed || zero_now);
        end

    // ------------------------------------------------------------------------
    // Hold flag
    // ------------------------------------------------------------------------

    logic [5:0] hold_count;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            hold_count <= '0;
            time_hold  <= 1'b0;
        end else if (hold_start) begin
            hold_count <= 6'(HOLD_CYCLES);
            time_hold  <= 1'b1;
        end else if (hold_count != '0) begin
            hold_count <= hold_count - 6'd1;
            time_hold  <= hold_count != 6'd1;
        end

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or posedge por)
        if (por) run_state <= '0;
        else
            case (apply_action)
                ACTION_PREPARE: run_state <= STATE_PREPARED;
                ACTION_START:   run_state <= STATE_RUNNING;
                ACTION_END:     run_state <= STATE_ENDED;
                default:        ;
            endcase

    // ------------------------------------------------------------------------
    // Snapshot toggle
    // ------------------------------------------------------------------------

    // Successive toggles are kept at least four cycles apart so that every
    // destination clock sees each one. A register request waits for that gap
    // and for any command snapshot due within it, and a command snapshot
    // that comes first serves the request too.

    logic       snapshot_pending;
    logic [1:0] quiet_count;
    logic       register_fire;

    assign register_fire = snapshot_pending && quiet_count == '0 && !snapshot_due;
    assign snapshot_now  = command_snapshot || register_fire;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            snapshot_toggle  <= 1'b0;
            snapshot_pending <= 1'b0;
            quiet_count      <= '0;
        end else begin
            snapshot_pending <= (snapshot_pending || snapshot_request) && !snapshot_now;
            if (snapshot_now) begin
                snapshot_toggle <= !snapshot_toggle;
                quiet_count     <= 2'(SNAPSHOT_SPACING - 1);
            end else if (quiet_count != '0) begin
                quiet_count     <= quiet_count - 2'd1;
            end
        end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Each counter keeps a registered flag for its saturation, so the
    // enable of its 32 flops does not wait on a 32-bit compare. The flag is
    // set by the increment that reaches the maximum and cleared with the
    // counter.

    logic count_reset;
    logic commands_full;
    logic errors_full;
    logic resets_full;

    assign count_reset = zero_now;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            rc_commands          <= '0;
            rc_errors            <= '0;
            rc_resets            <= '0;
            rc_commands_snapshot <= '0;
            rc_errors_snapshot   <= '0;
            rc_resets_snapshot   <= '0;
            commands_full        <= 1'b0;
            errors_full          <= 1'b0;
            resets_full          <= 1'b0;
        end else begin
            if (snapshot_now) begin
                rc_commands_snapshot <= rc_commands;
                rc_errors_snapshot   <= rc_errors;
                rc_resets_snapshot   <= rc_resets;
            end

            if (counter_clear) begin
                rc_commands   <= '0;
                rc_errors     <= '0;
                rc_resets     <= '0;
                commands_full <= 1'b0;
                errors_full   <= 1'b0;
                resets_full   <= 1'b0;
            end else begin
                if (command_applied && !commands_full) begin
                    rc_commands   <= rc_commands + 32'd1;
                    commands_full <= rc_commands == 32'hFFFF_FFFE;
                end
                if (symbol_error && !errors_full) begin
                    rc_errors   <= rc_errors + 32'd1;
                    errors_full <= rc_errors == 32'hFFFF_FFFE;
                end
                if (count_reset && !resets_full) begin
                    rc_resets   <= rc_resets + 32'd1;
                    resets_full <= rc_resets == 32'hFFFF_FFFE;
                end
            end
        end

endmodule
