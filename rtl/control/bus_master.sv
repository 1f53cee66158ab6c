// ============================================================================
// bus_master.sv
// Register bus master with tagged domain channels
// ============================================================================

module bus_master (
    input  logic             clk,
    input  logic             por,
    input  logic             reset_synced,

    input  logic             access_request,
    input  logic             access_write,
    input  logic [14:0]      access_address,
    input  logic [31:0]      access_write_data,
    output logic             access_done,
    output logic [31:0]      access_read_data,
    output logic [7:0]       access_status,
    output logic             bus_error,

    output logic             local_request,
    output logic             local_write,
    output logic [14:0]      local_address,
    output logic [31:0]      local_write_data,
    input  logic             local_done,
    input  logic [31:0]      local_read_data,

    input  logic [3:0]       domain_in_reset,

    output logic [3:0][1:0]  request_tag,
    output logic [3:0]       request_write,
    output logic [3:0][14:0] request_address,
    output logic [3:0][31:0] request_write_data,
    input  logic [3:0][1:0]  answer_tag,
    input  logic [3:0][31:0] answer_read_data,
    input  logic [3:0][1:0]  answer_error
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int LOCAL_WINDOW   = 8;
    localparam int REMOTE_TIMEOUT = 50;

    localparam logic [7:0] STATUS_OK          = 8'h80;
    localparam logic [7:0] STATUS_IN_RESET    = 8'h01;
    localparam logic [7:0] STATUS_TIMEOUT     = 8'h02;
    localparam logic [7:0] STATUS_OUTSTANDING = 8'h04;
    localparam logic [7:0] STATUS_UNDECODED   = 8'h08;

    typedef enum logic [2:0] {
        IDLE,
        DISPATCH,
        ISSUE,
        LOCAL_WAIT,
        REMOTE_WAIT
    } state_t;

    function automatic logic [1:0] gray_next(input logic [1:0] tag);
        case (tag)
            2'b00:   return 2'b01;
            2'b01:   return 2'b11;
            2'b11:   return 2'b10;
            default: return 2'b00;
        endcase
    endfunction

    function automatic logic [7:0] answer_status(input logic [1:0] code);
        case (code)
            2'b00:   return STATUS_OK;
            2'b01:   return STATUS_OK | STATUS_UNDECODED;
            2'b10:   return STATUS_OK | STATUS_IN_RESET;
            default: return STATUS_OK | STATUS_TIMEOUT;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Answer tag synchronizers
    // ------------------------------------------------------------------------

    (* async_reg = "true" *) logic [3:0][1:0] sync_answer_meta;
    (* async_reg = "true" *) logic [3:0][1:0] sync_answer;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            sync_answer_meta <= '0;
            sync_answer      <= '0;
        end else begin
            sync_answer_meta <= answer_tag;
            sync_answer      <= sync_answer_meta;
        end

    // ------------------------------------------------------------------------
    // Held answers
    // ------------------------------------------------------------------------

    // Each channel's answer is taken into its own registers on the cycle
    // after its synchronized tag moves, and only these registers are selected
    // by channel afterwards. A mux or status decode ahead of them would put
    // logic of four clocks in front of one register.

    logic [3:0][1:0]  answer_seen;
    logic [3:0]       answer_arrived;
    logic [3:0][31:0] held_read_data;
    logic [3:0][1:0]  held_error;

    always_comb
        for (int index = 0; index < 4; index++)
            answer_arrived[index] = sync_answer[index] != answer_seen[index];

    always_ff @(posedge clk or posedge por)
        if (por) answer_seen <= '0;
        else     answer_seen <= sync_answer;

    for (genvar index = 0; index < 4; index++) begin : hold
        always_ff @(posedge clk or posedge por)
            if (por) begin
                held_read_data[index] <= '0;
                held_error[index]     <= '0;
            end else if (answer_arrived[index]) begin
                held_read_data[index] <= answer_read_data[index];
                held_error[index]     <= answer_error[index];
            end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic       target_local;
    logic       target_remote;
    logic [1:0] target_channel;

    always_comb begin
        target_local   = 1'b0;
        target_remote  = 1'b1;
        target_channel = 2'd0;
        case (access_address[14:12])
            3'd0:    begin target_local = 1'b1; target_remote = 1'b0; end
            3'd1:    target_channel = 2'd0;
            3'd2:    target_channel = 2'd1;
            3'd3:    target_channel = 2'd2;
            3'd4:    target_channel = 2'd3;
            3'd5:    target_channel = 2'd2;
            default: target_remote  = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Outstanding requests
    // ------------------------------------------------------------------------

    // The flag is registered and so lags the tags by a cycle, which puts its
    // fall on the edge that fills the held answer. The first wait cycle after
    // an issue therefore never takes an answer, which cannot arrive that soon
    // anyway.

    logic [3:0][1:0] issued_tag;
    logic [3:0]      outstanding_next;
    logic [3:0]      outstanding;

    always_comb
        for (int index = 0; index < 4; index++)
            outstanding_next[index] = issued_tag[index] != sync_answer[index];

    always_ff @(posedge clk or posedge por)
        if (por) outstanding <= '0;
        else     outstanding <= outstanding_next;

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    // All state here is cleared by power-up alone, and the ref_clk soft reset
    // arrives synchronized. The tags and request registers are written from
    // this sequence, so an asynchronous reset of the sequence could land in
    // the middle of a tag update and send a false request.

    // The channel is held one-hot (selected), and each channel decides its
    // own issue into a register in DISPATCH. The request registers of a
    // channel are placed near its target, far from the master, so their
    // enable must come straight from a register and not from logic shared
    // with the master's state.

    state_t     state;
    logic [5:0] timer;
    logic       decoded_local;
    logic       decoded_remote;
    logic [3:0] selected;
    logic [3:0] issue;
    logic       refused_in_reset;
    logic       refused_outstanding;

    logic        selected_outstanding;
    logic [1:0]  selected_error;
    logic [31:0] selected_read_data;

    // The selected channel's flag has its own register beside the wait
    // decision. It is built from the flags' next values and the present
    // channel, which stays fixed from ISSUE on, so in REMOTE_WAIT it equals
    // the selected bit of outstanding.

    always_ff @(posedge clk or posedge por)
        if (por) selected_outstanding <= 1'b0;
        else     selected_outstanding <= |(selected & outstanding_next);

    always_comb begin
        selected_error       = '0;
        selected_read_data   = '0;
        for (int index = 0; index < 4; index++)
            if (selected[index]) begin
                selected_error     = selected_error | held_error[index];
                selected_read_data = selected_read_data | held_read_data[index];
            end
    end

    always_ff @(posedge clk or posedge por)
        if (por) begin
            issue               <= '0;
            refused_in_reset    <= 1'b0;
            refused_outstanding <= 1'b0;
        end else begin
            for (int index = 0; index < 4; index++)
                issue[index] <= state == DISPATCH && !reset_synced && selected[index]
                                && !domain_in_reset[index] && !outstanding[index];
            refused_in_reset    <= |(selected & domain_in_reset);
            refused_outstanding <= |(selected & outstanding);
        end

    always_ff @(posedge clk or posedge por)
        if (por) begin
            state              <= IDLE;
            timer              <= '0;
            selected           <= '0;
            decoded_local      <= 1'b0;
            decoded_remote     <= 1'b0;
            access_done        <= 1'b0;
            bus_error          <= 1'b0;
            local_request      <= 1'b0;
            local_write        <= 1'b0;
            local_address      <= '0;
            local_write_data   <= '0;
        end else begin
            access_done   <= 1'b0;
            bus_error     <= 1'b0;
            local_request <= 1'b0;

            if (reset_synced) begin
                state <= IDLE;

            end else begin
                case (state)
                    // The local bus takes its address and data here, one
                    // cycle ahead of local_request, because the global
                    // registers decode them in that cycle.
                    IDLE:
                        if (access_request) begin
                            local_write      <= access_write;
                            local_address    <= access_address;
                            local_write_data <= access_write_data;
                            timer            <= '0;
                            decoded_local    <= target_local;
                            decoded_remote   <= target_remote;
                            for (int index = 0; index < 4; index++)
                                selected[index] <= target_remote && target_channel == 2'(index);
                            state            <= DISPATCH;
                        end

                    DISPATCH:
                        if (decoded_local) begin
                            local_request <= 1'b1;
                            state         <= LOCAL_WAIT;
                        end else begin
                            state <= ISSUE;
                        end

                    // The request registers and the tag of the channel are
                    // written at the end of this cycle, from issue
                    ISSUE:
                        if (issue == '0) begin
                            access_done <= 1'b1;
                            bus_error   <= 1'b1;
                            state       <= IDLE;
                        end else begin
                            state <= REMOTE_WAIT;
                        end

                    LOCAL_WAIT:
                        if (local_done || timer == 6'(LOCAL_WINDOW)) begin
                            access_done <= 1'b1;
                            bus_error   <= !local_done;
                            state       <= IDLE;
                        end else begin
                            timer <= timer + 6'd1;
                        end

                    REMOTE_WAIT:
                        if ((timer != '0 && !selected_outstanding) || timer == 6'(REMOTE_TIMEOUT - 1)) begin
                            access_done <= 1'b1;
                            bus_error   <= selected_outstanding || selected_error != 2'b00;
                            state       <= IDLE;
                        end else begin
                            timer <= timer + 6'd1;
                        end

                    default:
                        state <= IDLE;
                endcase
            end
        end

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------

    // Each channel's registers are loaded by its own issue flop, even in the
    // cycle in which a soft reset arrives. That is harmless, because a
    // channel is issued only while it has nothing outstanding, so its target
    // is not reading them. Only the tag, next to the master, is held back by
    // the reset.

    for (genvar index = 0; index < 4; index++) begin : request
        always_ff @(posedge clk or posedge por)
            if (por) begin
                request_write[index]      <= 1'b0;
                request_address[index]    <= '0;
                request_write_data[index] <= '0;
            end else if (issue[index]) begin
                request_write[index]      <= access_write;
                request_address[index]    <= access_address;
                request_write_data[index] <= access_write_data;
            end

        always_ff @(posedge clk or posedge por)
            if (por)                                issued_tag[index] <= '0;
            else if (issue[index] && !reset_synced) issued_tag[index] <= gray_next(issued_tag[index]);
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    // Data and status follow the state every cycle and are taken by the SPI
    // slave only with access_done, so they need no enable.

    logic [31:0] next_read_data;
    logic [7:0]  next_status;

    always_comb
        case (state)
            LOCAL_WAIT: begin
                next_read_data = local_read_data;
                next_status    = local_done ? STATUS_OK : (STATUS_OK | STATUS_UNDECODED);
            end
            REMOTE_WAIT: begin
                next_read_data = selected_outstanding ? '0 : selected_read_data;
                next_status    = selected_outstanding ? (STATUS_OK | STATUS_TIMEOUT)
                                                      : answer_status(selected_error);
            end
            default: begin
                next_read_data = '0;
                next_status    = !decoded_remote ? (STATUS_OK | STATUS_UNDECODED)
                               : STATUS_OK
                                 | (refused_in_reset    ? STATUS_IN_RESET    : 8'h00)
                                 | (refused_outstanding ? STATUS_OUTSTANDING : 8'h00);
            end
        endcase

    always_ff @(posedge clk or posedge por)
        if (por) begin
            access_read_data <= '0;
            access_status    <= '0;
        end else begin
            access_read_data <= next_read_data;
            access_status    <= next_status;
        end

    // ------------------------------------------------------------------------
    // Request tags
    // ------------------------------------------------------------------------

    // The tag follows the request registers by one cycle, so they have
    // settled for a full cycle before the target can see the new tag.

    always_ff @(posedge clk or posedge por)
        if (por) request_tag <= '0;
        else     request_tag <= issued_tag;

endmodule
