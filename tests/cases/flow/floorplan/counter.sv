// ============================================================================
// counter.sv
// Small design that holds none of the floorplan's units
// ============================================================================

module counter (
    input  logic       clk,
    input  logic [3:0] step,
    output logic [3:0] total
);

    always_ff @(posedge clk)
        total <= total + step;

endmodule
