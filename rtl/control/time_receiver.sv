// ============================================================================
// time_receiver.sv
// Destination copy of the Gray timestamp bus
// ============================================================================

module time_receiver #(
    parameter int WIDTH  = 48,
    parameter int COPIES = 1
) (
    input  logic             clk,
    input  logic             rst,

    input  logic [47:0]      time_gray,
    input  logic             time_hold,
    input  logic             time_epoch,
    input  logic             time_young,
    input  logic             snapshot_toggle,

    output logic [COPIES-1:0][WIDTH-1:0] now,
    output logic [COPIES-1:0]            now_epoch,
    output logic [COPIES-1:0]            now_young,
    output logic [COPIES-1:0]            now_valid,
    output logic                         snapshot
);

    if (WIDTH < 1 || WIDTH > 48) begin : width_check
        $error("time_receiver WIDTH must be 1 to 48");
    end

    if (COPIES < 1) begin : copies_check
        $error("time_receiver COPIES must be at least 1");
    end

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    (* async_reg = "true" *) logic [47:0] sync_gray_meta;
    (* async_reg = "true" *) logic [47:0] sync_gray;
    (* async_reg = "true" *) logic [1:0]  sync_hold;
    (* async_reg = "true" *) logic [1:0]  sync_epoch;
    (* async_reg = "true" *) logic [1:0]  sync_snapshot;

    // time_young changes at 2^15 without hold, so a synchronized copy could
    // disagree with the time for a cycle. The flag is derived instead from
    // the captured Gray value, whose bits 47:15 are all zero exactly when the
    // time is below 2^15.

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_young;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_young = time_young;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            sync_gray_meta <= '0;
            sync_gray      <= '0;
            sync_hold      <= 2'b11;
            sync_epoch     <= '0;
            sync_snapshot  <= '0;
        end else begin
            sync_gray_meta <= time_gray;
            sync_gray      <= sync_gray_meta;
            sync_hold      <= {sync_hold[0],     time_hold};
            sync_epoch     <= {sync_epoch[0],    time_epoch};
            sync_snapshot  <= {sync_snapshot[0], snapshot_toggle};
        end

    // ------------------------------------------------------------------------
    // Snapshot edge
    // ------------------------------------------------------------------------

    // The history flop starts from the synchronized toggle once the chain is
    // filled, so leaving reset never shows a snapshot.

    logic [1:0] fill_count;
    logic       snapshot_history;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            fill_count       <= '0;
            snapshot_history <= 1'b0;
            snapshot         <= 1'b0;
        end else begin
            snapshot_history <= sync_snapshot[1];
            if (fill_count != 2'd3) begin
                fill_count <= fill_count + 2'd1;
                snapshot   <= 1'b0;
            end else begin
                snapshot   <= sync_snapshot[1] ^ snapshot_history;
            end
        end

    // ------------------------------------------------------------------------
    // Capture outside hold
    // ------------------------------------------------------------------------

    // The bus is taken only when hold is clear in this and the previous
    // synchronized sample. The reset value of the hold chain is set, so the
    // first sample after reset is never taken alone.

    logic        hold_previous;
    logic        take;
    logic [47:0] held_gray;
    logic        held_epoch;
    logic        held_valid;

    assign take = !sync_hold[1] && !hold_previous;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            hold_previous <= 1'b1;
            held_gray     <= '0;
            held_epoch    <= 1'b0;
            held_valid    <= 1'b0;
        end else begin
            hold_previous <= sync_hold[1];
            if (take) begin
                held_gray  <= sync_gray;
                held_epoch <= sync_epoch[1];
                held_valid <= 1'b1;
            end
        end

    // ------------------------------------------------------------------------
    // Gray to binary, stage 1
    // ------------------------------------------------------------------------

    // Bit i of the binary value is the XOR of Gray bits 47 down to i. Stage 1
    // forms that XOR inside each 12-bit chunk, stage 2 adds the parity of
    // every higher chunk, so no cycle holds more than two LUT levels.

    localparam int CHUNK  = 12;
    localparam int CHUNKS = 48 / CHUNK;

    logic [47:0] chunk_prefix;
    logic        stage_epoch;
    logic        stage_young;
    logic        stage_valid;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            chunk_prefix <= '0;
            stage_epoch  <= 1'b0;
            stage_young  <= 1'b0;
            stage_valid  <= 1'b0;
        end else begin
            for (int chunk = 0; chunk < CHUNKS; chunk++)
                for (int bit_index = 0; bit_index < CHUNK; bit_index++)
                    chunk_prefix[chunk*CHUNK + bit_index] <=
                        ^(held_gray[chunk*CHUNK +: CHUNK] >> bit_index);
            stage_epoch <= held_epoch;
            stage_young <= held_gray[47:15] == '0;
            stage_valid <= held_valid;
        end

    // ------------------------------------------------------------------------
    // Gray to binary, stage 2
    // ------------------------------------------------------------------------

    logic [47:0] binary;

    always_comb
        for (int bit_index = 0; bit_index < 48; bit_index++) begin
            binary[bit_index] = chunk_prefix[bit_index];
            for (int chunk = 0; chunk < CHUNKS; chunk++)
                if (chunk > bit_index / CHUNK)
                    binary[bit_index] = binary[bit_index] ^ chunk_prefix[chunk*CHUNK];
        end

    // Each copy of the output stage feeds its own group of destinations, so
    // the placer can put it beside them. keep stops synthesis from merging
    // copies that share their input.
    for (genvar copy = 0; copy < COPIES; copy++) begin : output_copy
        logic [WIDTH-1:0] value;
        logic             epoch;
        logic             young;
        logic             valid;

        (* keep *)
        always_ff @(posedge clk or posedge rst)
            if (rst) begin
                value <= '0;
                epoch <= 1'b0;
                young <= 1'b0;
                valid <= 1'b0;
            end else begin
                value <= binary[WIDTH-1:0];
                epoch <= stage_epoch;
                young <= stage_young;
                valid <= stage_valid;
            end

        assign now[copy]       = value;
        assign now_epoch[copy] = epoch;
        assign now_young[copy] = young;
        assign now_valid[copy] = valid;
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        for (int copy = 1; copy < COPIES; copy++)
            assert (now[copy] == now[0] && now_epoch[copy] == now_epoch[0]
                    && now_young[copy] == now_young[0] && now_valid[copy] == now_valid[0])
                else $error("time_receiver output copy %0d differs from copy 0", copy);
`endif

    // The copies are also proved equal for any inputs
`ifdef FORMAL
    always_ff @(posedge clk)
        assert (now == {COPIES{now[0]}} && now_epoch == {COPIES{now_epoch[0]}}
                && now_young == {COPIES{now_young[0]}} && now_valid == {COPIES{now_valid[0]}});
`endif

endmodule
