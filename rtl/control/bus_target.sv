// ============================================================================
// bus_target.sv
// Register bus target of one clock domain
// ============================================================================

module bus_target (
    input  logic        clk,
    input  logic        por,
    input  logic        rst,

    input  logic [1:0]  request_tag,
    input  logic        request_write,
    input  logic [14:0] request_address,
    input  logic [31:0] request_write_data,

    output logic [1:0]  answer_tag,
    output logic [31:0] answer_read_data,
    output logic [1:0]  answer_error,

    output logic        bus_request,
    output logic        bus_write,
    output logic [14:0] bus_address,
    output logic [31:0] bus_write_data,
    input  logic        bus_done,
    input  logic [31:0] bus_read_data
);

    // ------------------------------------------------------------------------
    // Answer codes
    // ------------------------------------------------------------------------

    localparam logic [1:0] ANSWER_DONE        = 2'b00;
    localparam logic [1:0] ANSWER_UNDECODED   = 2'b01;
    localparam logic [1:0] ANSWER_SKIPPED     = 2'b10;
    localparam logic [1:0] ANSWER_INTERRUPTED = 2'b11;

    // A block answers within eight cycles of its strobe, and its answer
    // reaches the sequence through one more register
    localparam int DONE_WINDOW = 9;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    // Every flop here is cleared by power-up only. The domain reset is
    // asserted asynchronously (a PLL losing lock is one source), so it is
    // synchronized and acts synchronously: the tag registers then never
    // capture a value while a reset edge is in flight.

    (* async_reg = "true" *) logic [1:0] sync_tag_meta;
    (* async_reg = "true" *) logic [1:0] sync_tag;
    (* async_reg = "true" *) logic [1:0] sync_reset;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            sync_tag_meta <= '0;
            sync_tag      <= '0;
            sync_reset    <= 2'b11;
        end else begin
            sync_tag_meta <= request_tag;
            sync_tag      <= sync_tag_meta;
            sync_reset    <= {sync_reset[0], rst};
        end

    logic in_reset;

    assign in_reset = sync_reset[1];

    // ------------------------------------------------------------------------
    // Local answer
    // ------------------------------------------------------------------------

    // The register blocks of a domain can sit far from its target, so their
    // answer is registered here before it reaches the tag logic. The domain
    // reset clears the blocks through a path that is not timed, so the answer
    // is taken through the reset itself while it is set.

    logic        local_done;
    logic [31:0] local_read_data;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            local_done      <= 1'b0;
            local_read_data <= '0;
        end else begin
            local_done      <= bus_done && !rst;
            local_read_data <= rst ? '0 : bus_read_data;
        end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    // taken_tag is the tag of the last access strobed on the local bus and
    // finished_tag that of the last access answered. A tag that differs from
    // finished_tag is pending. In reset a pending tag is answered at once
    // without being performed, interrupted when it had already been strobed.

    logic [1:0]  taken_tag;
    logic [1:0]  finished_tag;
    logic        busy;
    logic [3:0]  wait_count;
    logic        pending;

    assign pending = sync_tag != finished_tag;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            taken_tag        <= '0;
            finished_tag     <= '0;
            busy             <= 1'b0;
            wait_count       <= '0;
            bus_request      <= 1'b0;
            bus_write        <= 1'b0;
            bus_address      <= '0;
            bus_write_data   <= '0;
            answer_read_data <= '0;
            answer_error     <= ANSWER_DONE;
        end else begin
            bus_request <= 1'b0;

            if (in_reset) begin
                busy <= 1'b0;
                if (pending) begin
                    taken_tag        <= sync_tag;
                    finished_tag     <= sync_tag;
                    answer_read_data <= '0;
                    answer_error     <= (taken_tag == sync_tag) ? ANSWER_INTERRUPTED
                                                                : ANSWER_SKIPPED;
                end

            end else if (!busy) begin
                if (pending) begin
                    taken_tag      <= sync_tag;
                    busy           <= 1'b1;
                    wait_count     <= '0;
                    bus_request    <= 1'b1;
                    bus_write      <= request_write;
                    bus_address    <= request_address;
                    bus_write_data <= request_write_data;
                end

            end else if (local_done) begin
                busy             <= 1'b0;
                finished_tag     <= taken_tag;
                answer_read_data <= bus_write ? '0 : local_read_data;
                answer_error     <= ANSWER_DONE;

            end else if (wait_count == 4'(DONE_WINDOW)) begin
                busy             <= 1'b0;
                finished_tag     <= taken_tag;
                answer_read_data <= '0;
                answer_error     <= ANSWER_UNDECODED;

            end else begin
                wait_count <= wait_count + 4'd1;
            end
        end

    // ------------------------------------------------------------------------
    // Answer tag
    // ------------------------------------------------------------------------

    // The tag follows the answer data by one cycle, so the data has settled
    // for a full cycle before the master can see the new tag.

    always_ff @(posedge clk or posedge por)
        if (por) answer_tag <= '0;
        else     answer_tag <= finished_tag;

endmodule
