// ============================================================================
// readout_top.sv
// Front-end readout image top level
// ============================================================================

module readout_top #(
    parameter logic [31:0] BUILD_ID    = '0,
    parameter logic [1:0]  BUILD_STATE = '0
) (
    input  logic        ref_clk,
    input  logic [35:0] link_rx,
    output logic [2:0]  out_tx,
    input  logic        rc_in,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso
);

    localparam int LINKS      = 36;
    localparam int SIDE_LINKS = 18;
    localparam int RX_GROUPS  = 6;
    localparam int HIT_WIDTH  = 36;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clock_ref;
    logic power_up;
    logic power_up_ref;
    logic rx_eclk_l, rx_clk_l, rx_lock_l, rx_ddr_reset_l;
    logic rx_eclk_r_bank2, rx_eclk_r_bank3, rx_clk_r, rx_lock_r, rx_ddr_reset_r;
    logic sort_clk, tx_eclk, tx_clk, core_lock, tx_ddr_reset;

    clock_reset clocks (
        .ref_clk_pad        (ref_clk),
        .ref_clk            (clock_ref),
        .power_up_reset     (power_up),
        .power_up_reset_ref (power_up_ref),
        .rx_eclk_l          (rx_eclk_l),
        .rx_clk_l           (rx_clk_l),
        .rx_lock_l          (rx_lock_l),
        .rx_ddr_reset_l     (rx_ddr_reset_l),
        .rx_eclk_r_bank2    (rx_eclk_r_bank2),
        .rx_eclk_r_bank3    (rx_eclk_r_bank3),
        .rx_clk_r           (rx_clk_r),
        .rx_lock_r          (rx_lock_r),
        .rx_ddr_reset_r     (rx_ddr_reset_r),
        .sort_clk           (sort_clk),
        .tx_eclk            (tx_eclk),
        .tx_clk             (tx_clk),
        .core_lock          (core_lock),
        .tx_ddr_reset       (tx_ddr_reset)
    );

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------

    // The rx and sort resets come in identical copies, each register of a
    // copy on the same clock edge, so that no reset net has to reach every
    // register of its domain, and each copy can be placed near its loads.
    // Copy 0 keeps the plain name.
    logic [4:0]            soft_reset;
    logic                  por_ref,  rst_ref;
    logic                  por_rx_l, rst_rx_l;
    logic                  por_rx_r, rst_rx_r;
    logic                  por_sort, rst_sort;
    logic                  por_tx,   rst_tx;
    logic                  por_rx_l_side, por_rx_r_side;
    logic                  por_rx_l_fifos, por_rx_r_fifos;
    logic [RX_GROUPS-1:0]  por_rx_l_groups, por_rx_r_groups;
    logic [1:0]            por_sort_fifos;
    logic [SIDE_LINKS-1:0] rst_rx_l_links, rst_rx_r_links;
    logic                  rst_tx_transmit;

    // The ref_clk soft reset comes from a ref_clk register
    domain_reset #(
        .SOFT_STAGES (0)
    ) ref_reset (
        .clk          (clock_ref),
        .power_up     (power_up_ref),
        .clock_bad    (1'b0),
        .soft_request (soft_reset[0]),
        .por          (por_ref),
        .rst          (rst_ref)
    );

    domain_reset #(
        .POR_COPIES (RX_GROUPS + 3),
        .RST_COPIES (SIDE_LINKS + 1)
    ) rx_reset_l (
        .clk          (rx_clk_l),
        .power_up     (power_up),
        .clock_bad    (rx_ddr_reset_l),
        .soft_request (soft_reset[1]),
        .por          ({por_rx_l_groups, por_rx_l_fifos, por_rx_l_side, por_rx_l}),
        .rst          ({rst_rx_l_links, rst_rx_l})
    );

    domain_reset #(
        .POR_COPIES (RX_GROUPS + 3),
        .RST_COPIES (SIDE_LINKS + 1)
    ) rx_reset_r (
        .clk          (rx_clk_r),
        .power_up     (power_up),
        .clock_bad    (rx_ddr_reset_r),
        .soft_request (soft_reset[2]),
        .por          ({por_rx_r_groups, por_rx_r_fifos, por_rx_r_side, por_rx_r}),
        .rst          ({rst_rx_r_links, rst_rx_r})
    );

    domain_reset #(
        .POR_COPIES (3)
    ) sort_reset (
        .clk          (sort_clk),
        .power_up     (power_up),
        .clock_bad    (!core_lock),
        .soft_request (soft_reset[3]),
        .por          ({por_sort_fifos, por_sort}),
        .rst          (rst_sort)
    );

    domain_reset #(
        .RST_COPIES (2)
    ) tx_reset (
        .clk          (tx_clk),
        .power_up     (power_up),
        .clock_bad    (tx_ddr_reset),
        .soft_request (soft_reset[4]),
        .por          (por_tx),
        .rst          ({rst_tx_transmit, rst_tx})
    );

    // ------------------------------------------------------------------------
    // Control, timestamp and register bus
    // ------------------------------------------------------------------------

    logic [47:0]       time_gray;
    logic              time_hold, time_epoch, time_young, snapshot_toggle;
    logic [3:0][1:0]   request_tag;
    logic [3:0]        request_write;
    logic [3:0][14:0]  request_address;
    logic [3:0][31:0]  request_write_data;
    logic [3:0][1:0]   answer_tag;
    logic [3:0][31:0]  answer_read_data;
    logic [3:0][1:0]   answer_error;
    logic              rc_sample;
    /* verilator lint_off UNUSEDSIGNAL */
    logic              rc_falling_sample;
    /* verilator lint_on UNUSEDSIGNAL */

    // Run-control bit captured in the input cell on the rising edge
    IDDRX1F rc_capture (
        .D    (rc_in),
        .SCLK (clock_ref),
        .RST  (1'b0),
        .Q0   (rc_sample),
        .Q1   (rc_falling_sample)
    );

    control #(
        .BUILD_ID    (BUILD_ID),
        .BUILD_STATE (BUILD_STATE)
    ) control_path (
        .clk                (clock_ref),
        .rst                (rst_ref),
        .por                (por_ref),
        .rc_bit             (rc_sample),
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
        .domain_in_reset    ({rst_tx, rst_sort, rst_rx_r, rst_rx_l}),
        .pll_locked         ({core_lock, rx_lock_r, rx_lock_l}),
        .request_tag        (request_tag),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .answer_tag         (answer_tag),
        .answer_read_data   (answer_read_data),
        .answer_error       (answer_error)
    );

    // ------------------------------------------------------------------------
    // Per-domain time and bus access
    // ------------------------------------------------------------------------

    logic [3:0]        domain_clk;
    logic [3:0]        domain_por;
    logic [3:0]        domain_rst;
    logic [3:2][47:0]                domain_now;
    logic [3:2]                      domain_epoch, domain_young, domain_valid;
    logic [1:0][RX_GROUPS-1:0][15:0] side_now;
    logic [1:0][RX_GROUPS-1:0]       side_epoch, side_young, side_valid;
    logic [3:0]                      domain_snapshot;
    logic [3:0]                      bus_request, bus_write, bus_done;
    logic [3:0][14:0]                bus_address;
    logic [3:0][31:0]                bus_write_data, bus_read_data;

    assign domain_clk = {tx_clk,  sort_clk, rx_clk_r, rx_clk_l};
    assign domain_por = {por_tx,  por_sort, por_rx_r, por_rx_l};
    assign domain_rst = {rst_tx,  rst_sort, rst_rx_r, rst_rx_l};

    for (genvar domain = 0; domain < 4; domain++) begin : access
        localparam int WIDTH  = (domain == 3) ? 48 : 16;
        localparam int COPIES = (domain < 2) ? RX_GROUPS : 1;

        logic [COPIES-1:0][WIDTH-1:0] now;
        logic [COPIES-1:0]            epoch, young, valid;

        time_receiver #(
            .WIDTH  (WIDTH),
            .COPIES (COPIES)
        ) time_copy (
            .clk             (domain_clk[domain]),
            .rst             (domain_por[domain]),
            .time_gray       (time_gray),
            .time_hold       (time_hold),
            .time_epoch      (time_epoch),
            .time_young      (time_young),
            .snapshot_toggle (snapshot_toggle),
            .now             (now),
            .now_epoch       (epoch),
            .now_young       (young),
            .now_valid       (valid),
            .snapshot        (domain_snapshot[domain])
        );

        if (domain < 2) begin : side_time
            assign side_now[domain]   = now;
            assign side_epoch[domain] = epoch;
            assign side_young[domain] = young;
            assign side_valid[domain] = valid;
        end else begin : domain_time
            assign domain_now[domain]   = 48'(now);
            assign domain_epoch[domain] = epoch;
            assign domain_young[domain] = young;
            assign domain_valid[domain] = valid;
        end

        bus_target target (
            .clk                (domain_clk[domain]),
            .por                (domain_por[domain]),
            .rst                (domain_rst[domain]),
            .request_tag        (request_tag[domain]),
            .request_write      (request_write[domain]),
            .request_address    (request_address[domain]),
            .request_write_data (request_write_data[domain]),
            .answer_tag         (answer_tag[domain]),
            .answer_read_data   (answer_read_data[domain]),
            .answer_error       (answer_error[domain]),
            .bus_request        (bus_request[domain]),
            .bus_write          (bus_write[domain]),
            .bus_address        (bus_address[domain]),
            .bus_write_data     (bus_write_data[domain]),
            .bus_done           (bus_done[domain]),
            .bus_read_data      (bus_read_data[domain])
        );
    end

    // ------------------------------------------------------------------------
    // Link inputs
    // ------------------------------------------------------------------------

    logic [LINKS*4-1:0] rx_bits;
    logic [LINKS-1:0]   delay_load_n, delay_move, delay_direction;

    for (genvar link = 0; link < LINKS; link++) begin : link_cells
        logic eclk;
        logic sclk;
        logic ddr_reset;

        if (link < 18) begin : left
            assign eclk      = rx_eclk_l;
            assign sclk      = rx_clk_l;
            assign ddr_reset = rx_ddr_reset_l;
        end else if (link < 28) begin : bank2
            assign eclk      = rx_eclk_r_bank2;
            assign sclk      = rx_clk_r;
            assign ddr_reset = rx_ddr_reset_r;
        end else begin : bank3
            assign eclk      = rx_eclk_r_bank3;
            assign sclk      = rx_clk_r;
            assign ddr_reset = rx_ddr_reset_r;
        end

        link_input link_cell (
            .pad             (link_rx[link]),
            .eclk            (eclk),
            .sclk            (sclk),
            .ddr_reset       (ddr_reset),
            .delay_load_n    (delay_load_n[link]),
            .delay_move      (delay_move[link]),
            .delay_direction (delay_direction[link]),
            .delay_limit     (),
            .data            (rx_bits[link*4 +: 4])
        );
    end

    // ------------------------------------------------------------------------
    // Receive sides
    // ------------------------------------------------------------------------

    logic [LINKS-1:0]           fifo_write, fifo_full;
    logic [LINKS*HIT_WIDTH-1:0] fifo_write_data;
    logic                       sort_in_reset_l, sort_in_reset_r;

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) sort_state_l (
        .clk      (rx_clk_l),
        .reset    (por_rx_l),
        .data_in  (rst_sort),
        .data_out (sort_in_reset_l)
    );

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) sort_state_r (
        .clk      (rx_clk_r),
        .reset    (por_rx_r),
        .data_in  (rst_sort),
        .data_out (sort_in_reset_r)
    );

    receive_side #(
        .SIDE   (0),
        .GROUPS (RX_GROUPS)
    ) receive_left (
        .clk             (rx_clk_l),
        .rst             (rst_rx_l),
        .link_rst        (rst_rx_l_links),
        .por             (por_rx_l_side),
        .group_por       (por_rx_l_groups),
        .rx_bits         (rx_bits[0 +: SIDE_LINKS*4]),
        .delay_load_n    (delay_load_n[0 +: SIDE_LINKS]),
        .delay_move      (delay_move[0 +: SIDE_LINKS]),
        .delay_direction (delay_direction[0 +: SIDE_LINKS]),
        .now             (side_now[0]),
        .now_young       (side_young[0]),
        .now_epoch       (side_epoch[0]),
        .now_valid       (side_valid[0]),
        .snapshot        (domain_snapshot[0]),
        .sort_in_reset   (sort_in_reset_l),
        .fifo_write      (fifo_write[0 +: SIDE_LINKS]),
        .fifo_data       (fifo_write_data[0 +: SIDE_LINKS*HIT_WIDTH]),
        .fifo_full       (fifo_full[0 +: SIDE_LINKS]),
        .bus_request     (bus_request[0]),
        .bus_write       (bus_write[0]),
        .bus_address     (bus_address[0]),
        .bus_write_data  (bus_write_data[0]),
        .bus_done        (bus_done[0]),
        .bus_read_data   (bus_read_data[0])
    );

    receive_side #(
        .SIDE   (1),
        .GROUPS (RX_GROUPS)
    ) receive_right (
        .clk             (rx_clk_r),
        .rst             (rst_rx_r),
        .link_rst        (rst_rx_r_links),
        .por             (por_rx_r_side),
        .group_por       (por_rx_r_groups),
        .rx_bits         (rx_bits[SIDE_LINKS*4 +: SIDE_LINKS*4]),
        .delay_load_n    (delay_load_n[SIDE_LINKS +: SIDE_LINKS]),
        .delay_move      (delay_move[SIDE_LINKS +: SIDE_LINKS]),
        .delay_direction (delay_direction[SIDE_LINKS +: SIDE_LINKS]),
        .now             (side_now[1]),
        .now_young       (side_young[1]),
        .now_epoch       (side_epoch[1]),
        .now_valid       (side_valid[1]),
        .snapshot        (domain_snapshot[1]),
        .sort_in_reset   (sort_in_reset_r),
        .fifo_write      (fifo_write[SIDE_LINKS +: SIDE_LINKS]),
        .fifo_data       (fifo_write_data[SIDE_LINKS*HIT_WIDTH +: SIDE_LINKS*HIT_WIDTH]),
        .fifo_full       (fifo_full[SIDE_LINKS +: SIDE_LINKS]),
        .bus_request     (bus_request[1]),
        .bus_write       (bus_write[1]),
        .bus_address     (bus_address[1]),
        .bus_write_data  (bus_write_data[1]),
        .bus_done        (bus_done[1]),
        .bus_read_data   (bus_read_data[1])
    );

    // ------------------------------------------------------------------------
    // Input FIFOs
    // ------------------------------------------------------------------------

    logic [LINKS-1:0]                in_valid, in_pop, in_discard, in_discard_done;
    logic [LINKS-1:0][HIT_WIDTH-1:0] in_data;
    logic [LINKS-1:0][9:0]           in_discard_count;

    for (genvar link = 0; link < LINKS; link++) begin : input_fifos
        logic write_clk;
        logic write_reset;
        logic write_hold;

        assign write_clk   = (link < SIDE_LINKS) ? rx_clk_l : rx_clk_r;
        assign write_reset = (link < SIDE_LINKS) ? por_rx_l_fifos : por_rx_r_fifos;
        assign write_hold  = (link < SIDE_LINKS) ? rst_rx_l : rst_rx_r;

        async_fifo #(
            .WIDTH      (HIT_WIDTH),
            .DEPTH_LOG2 (9)
        ) fifo (
            .write_clk     (write_clk),
            .write_reset   (write_reset),
            .write_hold    (write_hold),
            .write_enable  (fifo_write[link]),
            .write_data    (fifo_write_data[link*HIT_WIDTH +: HIT_WIDTH]),
            .full          (fifo_full[link]),
            .write_level   (),
            .read_clk      (sort_clk),
            .read_reset    (por_sort_fifos[link / SIDE_LINKS]),
            .read_hold     (rst_sort),
            .read_enable   (in_pop[link]),
            .read_valid    (in_valid[link]),
            .read_data     (in_data[link]),
            .read_level    (),
            .discard       (in_discard[link]),
            .discard_done  (in_discard_done[link]),
            .discard_count (in_discard_count[link])
        );
    end

    // ------------------------------------------------------------------------
    // Sorter
    // ------------------------------------------------------------------------

    logic                 out_write;
    logic [HIT_WIDTH-1:0] out_data;
    logic [9:0]           out_level;
    logic [9:0]           out_free;
    logic                 tx_in_reset;

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) tx_state (
        .clk      (sort_clk),
        .reset    (por_sort),
        .data_in  (rst_tx),
        .data_out (tx_in_reset)
    );

    assign out_free = 10'd512 - out_level;

    sorter sort (
        .clk              (sort_clk),
        .rst              (rst_sort),
        .por              (por_sort),
        .now              (domain_now[2][15:0]),
        .now_epoch        (domain_epoch[2]),
        .now_young        (domain_young[2]),
        .now_valid        (domain_valid[2]),
        .snapshot         (domain_snapshot[2]),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_pop           (in_pop),
        .in_discard       (in_discard),
        .in_discard_done  (in_discard_done),
        .in_discard_count (in_discard_count),
        .out_write        (out_write),
        .out_data         (out_data),
        .out_free         (out_free),
        .tx_in_reset      (tx_in_reset),
        .bus_request      (bus_request[2]),
        .bus_write        (bus_write[2]),
        .bus_address      (bus_address[2]),
        .bus_write_data   (bus_write_data[2]),
        .bus_done         (bus_done[2]),
        .bus_read_data    (bus_read_data[2])
    );

    // ------------------------------------------------------------------------
    // Output FIFO and transmitter
    // ------------------------------------------------------------------------

    // The framer empties the output FIFO word by word after a tx reset,
    // because the discard count would include frame markers.
    logic                 tx_fifo_valid, tx_fifo_pop;
    logic [HIT_WIDTH-1:0] tx_fifo_data;
    logic [11:0]          lane_bits;

    async_fifo #(
        .WIDTH      (HIT_WIDTH),
        .DEPTH_LOG2 (9)
    ) output_fifo (
        .write_clk     (sort_clk),
        .write_reset   (por_sort),
        .write_hold    (rst_sort),
        .write_enable  (out_write),
        .write_data    (out_data),
        .full          (),
        .write_level   (out_level),
        .read_clk      (tx_clk),
        .read_reset    (por_tx),
        .read_hold     (rst_tx),
        .read_enable   (tx_fifo_pop),
        .read_valid    (tx_fifo_valid),
        .read_data     (tx_fifo_data),
        .read_level    (),
        .discard       (1'b0),
        .discard_done  (),
        .discard_count ()
    );

    transmit transmitter (
        .clk                (tx_clk),
        .rst                (rst_tx_transmit),
        .por                (por_tx),
        .line_reset         (tx_ddr_reset),
        .now                (domain_now[3]),
        .now_epoch          (domain_epoch[3]),
        .now_young          (domain_young[3]),
        .now_valid          (domain_valid[3]),
        .snapshot           (domain_snapshot[3]),
        .fifo_valid         (tx_fifo_valid),
        .fifo_data          (tx_fifo_data),
        .fifo_pop           (tx_fifo_pop),
        .lane_bits          (lane_bits),
        .bus_request        (bus_request[3]),
        .bus_write          (bus_write[3]),
        .bus_address        (bus_address[3]),
        .bus_write_data     (bus_write_data[3]),
        .bus_done           (bus_done[3]),
        .bus_read_data      (bus_read_data[3])
    );

    for (genvar lane = 0; lane < 3; lane++) begin : lane_cells
        lane_output lane_cell (
            .eclk      (tx_eclk),
            .sclk      (tx_clk),
            .ddr_reset (tx_ddr_reset),
            .data      (lane_bits[lane*4 +: 4]),
            .pad       (out_tx[lane])
        );
    end

endmodule
