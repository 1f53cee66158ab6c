// ============================================================================
// ram_pair.sv
// Two memories in the forms mapped to DP16KD
// ============================================================================

module ram_pair (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        wide_write,
    input  logic [8:0]  wide_write_address,
    input  logic [35:0] wide_write_data,
    input  logic [8:0]  wide_read_address,
    output logic [35:0] wide_read_data,
    input  logic        deep_write,
    input  logic [9:0]  deep_write_address,
    input  logic [35:0] deep_write_data,
    input  logic [9:0]  deep_read_address,
    output logic [35:0] deep_read_data
);

    // Two clocks, as in the input FIFOs
    logic [35:0] wide [512];

    always_ff @(posedge clk_a)
        if (wide_write)
            wide[wide_write_address] <= wide_write_data;

    always_ff @(posedge clk_b)
        wide_read_data <= wide[wide_read_address];

    // One clock, as in the sorter lane hit memories
    (* no_rw_check *) logic [35:0] deep [1024];

    always_ff @(posedge clk_a) begin
        if (deep_write)
            deep[deep_write_address] <= deep_write_data;
        deep_read_data <= deep[deep_read_address];
    end

endmodule
