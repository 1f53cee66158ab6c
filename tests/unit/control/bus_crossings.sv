// ============================================================================
// bus_crossings.sv
// Register bus across five clocks for the crossing check
// ============================================================================

// The bus master and four bus targets, each on the clock of its image
// channel, with pseudo-random stimulus made inside so that no port feeds a
// register. The clock ports carry the image's net names, so the crossing check
// maps them to the plan clocks.

module bus_crossings (
    input  logic       clock_ref,
    input  logic [3:0] domain_clk,
    output logic       observe
);

    // ------------------------------------------------------------------------
    // Power-up reset
    // ------------------------------------------------------------------------

    logic [15:0] power_count = '0;
    logic        power_up    = 1'b1;
    logic        por;

    always_ff @(posedge clock_ref) begin
        if (power_count != 16'hffff) power_count <= power_count + 16'd1;
        power_up <= power_count != 16'hffff;
    end

    reset_sync ref_reset (
        .clk       (clock_ref),
        .reset_in  (power_up),
        .reset_out (por)
    );

    // ------------------------------------------------------------------------
    // Master
    // ------------------------------------------------------------------------

    logic [63:0]      ref_random;
    logic [3:0][1:0]  request_tag;
    logic [3:0]       request_write;
    logic [3:0][14:0] request_address;
    logic [3:0][31:0] request_write_data;
    logic [3:0][1:0]  answer_tag;
    logic [3:0][31:0] answer_read_data;
    logic [3:0][1:0]  answer_error;
    logic             access_done;
    logic [31:0]      access_read_data;
    logic [7:0]       access_status;
    logic             bus_error;
    logic             local_request;
    logic             local_write;
    logic [14:0]      local_address;
    logic [31:0]      local_write_data;

    always_ff @(posedge clock_ref or posedge por)
        if (por) ref_random <= 64'd1;
        else     ref_random <= {ref_random[62:0],
                                ref_random[63] ^ ref_random[62] ^ ref_random[60] ^ ref_random[59]};

    bus_master master (
        .clk                (clock_ref),
        .por                (por),
        .reset_synced       (1'b0),
        .access_request     (ref_random[0]),
        .access_write       (ref_random[1]),
        .access_address     (ref_random[16:2]),
        .access_write_data  (ref_random[48:17]),
        .access_done        (access_done),
        .access_read_data   (access_read_data),
        .access_status      (access_status),
        .bus_error          (bus_error),
        .local_request      (local_request),
        .local_write        (local_write),
        .local_address      (local_address),
        .local_write_data   (local_write_data),
        .local_done         (ref_random[49]),
        .local_read_data    (ref_random[63:32]),
        .domain_in_reset    (4'b0000),
        .request_tag        (request_tag),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .answer_tag         (answer_tag),
        .answer_read_data   (answer_read_data),
        .answer_error       (answer_error)
    );

    // ------------------------------------------------------------------------
    // Targets
    // ------------------------------------------------------------------------

    logic [3:0] domain_observe;

    for (genvar domain = 0; domain < 4; domain++) begin : access
        logic        domain_por;
        logic [39:0] random;
        logic        bus_request;
        logic        bus_write;
        logic [14:0] bus_address;
        logic [31:0] bus_write_data;

        reset_sync power_up_sync (
            .clk       (domain_clk[domain]),
            .reset_in  (power_up),
            .reset_out (domain_por)
        );

        always_ff @(posedge domain_clk[domain] or posedge domain_por)
            if (domain_por) random <= 40'd1;
            else            random <= {random[38:0], random[39] ^ random[37]};

        bus_target target (
            .clk                (domain_clk[domain]),
            .por                (domain_por),
            .rst                (1'b0),
            .request_tag        (request_tag[domain]),
            .request_write      (request_write[domain]),
            .request_address    (request_address[domain]),
            .request_write_data (request_write_data[domain]),
            .answer_tag         (answer_tag[domain]),
            .answer_read_data   (answer_read_data[domain]),
            .answer_error       (answer_error[domain]),
            .bus_request        (bus_request),
            .bus_write          (bus_write),
            .bus_address        (bus_address),
            .bus_write_data     (bus_write_data),
            .bus_done           (random[0]),
            .bus_read_data      (random[39:8])
        );

        always_ff @(posedge domain_clk[domain])
            domain_observe[domain] <= ^{bus_request, bus_write, bus_address, bus_write_data};
    end

    // ------------------------------------------------------------------------
    // Observed output
    // ------------------------------------------------------------------------

    logic ref_observe;

    always_ff @(posedge clock_ref)
        ref_observe <= ^{access_done, access_read_data, access_status, bus_error, local_request,
                         local_write, local_address, local_write_data};

    assign observe = ref_observe ^ (^domain_observe);

endmodule
