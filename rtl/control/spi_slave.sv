// ============================================================================
// spi_slave.sv
// Oversampled SPI mode 0 register port
// ============================================================================

module spi_slave (
    input  logic        clk,
    input  logic        por,
    input  logic        reset_synced,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        frame_active,

    output logic        access_request,
    output logic        access_write,
    output logic [14:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic [31:0] access_read_data,
    input  logic [7:0]  access_status
);

    // ------------------------------------------------------------------------
    // Frame positions
    // ------------------------------------------------------------------------

    localparam int FRAME_BITS   = 64;
    localparam int ADDRESS_LAST = 16;
    localparam int WRITE_LAST   = 48;
    localparam int READ_LOAD    = 24;
    localparam int WRITE_LOAD   = 56;

    localparam logic [7:0] STATUS_LATE = 8'h82;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    (* async_reg = "true" *) logic [1:0] sync_sck;
    (* async_reg = "true" *) logic [1:0] sync_cs_n;
    (* async_reg = "true" *) logic [1:0] sync_mosi;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            sync_sck  <= '0;
            sync_cs_n <= 2'b11;
            sync_mosi <= '0;
        end else begin
            sync_sck  <= {sync_sck[0],  spi_sck};
            sync_cs_n <= {sync_cs_n[0], spi_cs_n};
            sync_mosi <= {sync_mosi[0], spi_mosi};
        end

    logic sck_previous;
    logic sck_fall;
    logic selected;

    always_ff @(posedge clk or posedge por)
        if (por) sck_previous <= 1'b0;
        else     sck_previous <= sync_sck[1];

    assign sck_fall = !sync_sck[1] && sck_previous;
    assign selected = !sync_cs_n[1];

    assign frame_active = selected;

    // The MOSI bit is registered once more, so it lines up with the step
    // flag of its rising edge below. Only the falling edge, which moves MISO,
    // is used straight from the synchronizer.

    logic mosi;

    always_ff @(posedge clk or posedge por)
        if (por) mosi <= 1'b0;
        else     mosi <= sync_mosi[1];

    // ------------------------------------------------------------------------
    // Receive and issue
    // ------------------------------------------------------------------------

    // A frame starts only from a select seen after SPI_CS_N was high, so a
    // frame cut by the ref_clk reset is abandoned until its end.

    logic        armed;
    logic        in_frame;
    logic [6:0]  bit_count;
    logic        read_frame;
    logic [30:0] shift_in;

    // The flags of each registered SCK rise are decided one cycle ahead from
    // the frame state, so the shift and capture enables are flops next to
    // their registers. Only the reset and select of the rise cycle itself
    // still gate the step and the request.

    logic       rise_next;
    logic       rise_kept;
    logic       rise_fresh;

    logic       step;
    logic       first_bit;
    logic       capture_address;
    logic       capture_data;
    logic       capture_write;
    logic       take;

    // A rise either continues the frame (rise_kept, count unchanged) or
    // follows a deselect that clears the count (rise_fresh). A count other
    // than zero implies in_frame, so the capture points need no frame term.

    assign rise_next  = sync_sck[1] && !sck_previous && !reset_synced;
    assign rise_kept  = rise_next && selected;
    assign rise_fresh = rise_next && !selected;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            step            <= 1'b0;
            first_bit       <= 1'b0;
            capture_address <= 1'b0;
            capture_data    <= 1'b0;
            capture_write   <= 1'b0;
        end else begin
            step            <= rise_fresh || (rise_kept && (armed || in_frame) && bit_count != 7'(FRAME_BITS));
            first_bit       <= rise_fresh || (rise_kept && (armed || in_frame) && bit_count == 7'd0);
            capture_address <= rise_kept && bit_count == 7'(ADDRESS_LAST - 1);
            capture_data    <= rise_kept && bit_count == 7'(WRITE_LAST - 1) && !read_frame;
            capture_write   <= rise_kept && (read_frame ? bit_count == 7'(ADDRESS_LAST - 1)
                                                        : bit_count == 7'(WRITE_LAST - 1));
        end

    assign take = step && selected && !reset_synced;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            armed      <= 1'b0;
            in_frame   <= 1'b0;
            bit_count  <= '0;
            read_frame <= 1'b0;
            shift_in   <= '0;
        end else if (reset_synced) begin
            armed     <= 1'b0;
            in_frame  <= 1'b0;
            bit_count <= '0;
        end else if (!selected) begin
            armed     <= 1'b1;
            in_frame  <= 1'b0;
            bit_count <= '0;
        end else if (armed || in_frame) begin
            armed    <= 1'b0;
            in_frame <= 1'b1;
            if (step) begin
                bit_count <= bit_count + 7'd1;
                shift_in  <= {shift_in[29:0], mosi};
                if (first_bit)
                    read_frame <= mosi;
            end
        end

    // The access registers load on their flag alone, even in a rise cycle
    // that a reset or deselect cuts. No request follows such a load, and
    // every request loads the registers that its access uses.

    always_ff @(posedge clk or posedge por)
        if (por) begin
            access_request    <= 1'b0;
            access_write      <= 1'b0;
            access_address    <= '0;
            access_write_data <= '0;
        end else begin
            access_request <= capture_write && take;
            if (capture_address)
                access_address <= {shift_in[13:0], mosi};
            if (capture_data)
                access_write_data <= {shift_in, mosi};
            if (capture_write)
                access_write <= !read_frame;
        end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    logic        result_valid;
    logic [31:0] result_data;
    logic [7:0]  result_status;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            result_valid  <= 1'b0;
            result_data   <= '0;
            result_status <= '0;
        end else if (access_request) begin
            result_valid  <= 1'b0;
        end else if (access_done) begin
            result_valid  <= 1'b1;
            result_data   <= access_read_data;
            result_status <= access_status;
        end

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------

    // MISO changes on the edge after a falling SCK is seen, three ref_clk
    // cycles after the pin at most. An answer missing at load time can only
    // follow an SCK above 12.5 MHz and is sent as a timeout.

    logic [38:0] shift_out;
    logic [39:0] load_word;
    logic        load_point;
    logic        send_phase;

    // Both flags follow bit_count one cycle late, long before the falling
    // edge that half an SCK period later uses them.

    always_ff @(posedge clk or posedge por)
        if (por) begin
            load_point <= 1'b0;
            send_phase <= 1'b0;
        end else begin
            load_point <= read_frame ? (bit_count == 7'(READ_LOAD)) : (bit_count == 7'(WRITE_LOAD));
            send_phase <= bit_count != 7'(FRAME_BITS)
                       && (read_frame ? (bit_count > 7'(READ_LOAD)) : (bit_count > 7'(WRITE_LOAD)));
        end

    always_comb
        if (result_valid)
            load_word = read_frame ? {result_data, result_status} : {result_status, 32'h0};
        else
            load_word = read_frame ? {32'h0, STATUS_LATE} : {STATUS_LATE, 32'h0};

    always_ff @(posedge clk or posedge por)
        if (por) begin
            shift_out <= '0;
            spi_miso  <= 1'b0;
        end else if (reset_synced || !selected || !in_frame) begin
            shift_out <= '0;
            spi_miso  <= 1'b0;
        end else if (sck_fall) begin
            if (load_point) begin
                shift_out <= load_word[38:0];
                spi_miso  <= load_word[39];
            end else if (send_phase) begin
                shift_out <= {shift_out[37:0], 1'b0};
                spi_miso  <= shift_out[38];
            end else begin
                spi_miso  <= 1'b0;
            end
        end

endmodule
