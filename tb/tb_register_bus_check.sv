// ============================================================================
// tb_register_bus_check.sv
// Address hold check of the global register bus
// ============================================================================

// The global registers decode the address and direction into flops in the
// cycle before bus_request, so both must hold from that cycle into the
// request. The bus master guarantees it, and this checker, bound into every
// global_registers instance, stops the simulation when it does not.

module tb_register_bus_check (
    input logic        clk,
    input logic        por,
    input logic        bus_request,
    input logic        bus_write,
    input logic [14:0] bus_address
);

    logic        previous_valid;
    logic        previous_write;
    logic [14:0] previous_address;
    int          requests;

    always_ff @(posedge clk or posedge por)
        if (por) begin
            previous_valid   <= 1'b0;
            previous_write   <= 1'b0;
            previous_address <= '0;
            requests         <= 0;
        end else begin
            previous_valid   <= 1'b1;
            previous_write   <= bus_write;
            previous_address <= bus_address;
            if (bus_request) begin
                requests <= requests + 1;
                if (!previous_valid || bus_write != previous_write || bus_address != previous_address) begin
                    $display("FAIL register bus check: bus_request with address 0x%04h write %0d in %m, 0x%04h write %0d the cycle before",
                             bus_address, bus_write, previous_address, previous_write);
                    $fatal(1, "register bus address not held");
                end
            end
        end

    final
        $display("register bus check: %0d requests held their address and direction from the cycle before in %m",
                 requests);

endmodule

// Icarus has no bind, so only Verilator runs the check
`ifdef VERILATOR
bind global_registers tb_register_bus_check register_bus_check (
    .clk         (clk),
    .por         (por),
    .bus_request (bus_request),
    .bus_write   (bus_write),
    .bus_address (bus_address)
);
`endif
