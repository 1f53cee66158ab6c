// ============================================================================
// tb_ram_pair.sv
// RTL against netlist of the block RAM forms
// ============================================================================

`timescale 1ps/1ps
module tb_ram_pair;

    logic        clk_a = 1'b0;
    logic        clk_b = 1'b0;
    logic        wide_write = 1'b0;
    logic [8:0]  wide_write_address = '0;
    logic [35:0] wide_write_data = '0;
    logic [8:0]  wide_read_address = '0;
    logic        deep_write = 1'b0;
    logic [9:0]  deep_write_address = '0;
    logic [35:0] deep_write_data = '0;
    logic [9:0]  deep_read_address = '0;
    logic [35:0] wide_rtl, wide_netlist, deep_rtl, deep_netlist;

    // The clk_b edges are offset by 300 ps so that they never meet a clk_a edge
    always #5000 clk_a = !clk_a;

    initial begin
        #300;
        forever #3500 clk_b = !clk_b;
    end

    ram_pair rtl (
        .clk_a, .clk_b, .wide_write, .wide_write_address, .wide_write_data, .wide_read_address,
        .wide_read_data (wide_rtl), .deep_write, .deep_write_address, .deep_write_data,
        .deep_read_address, .deep_read_data (deep_rtl)
    );

    ram_pair_netlist netlist (
        .clk_a, .clk_b, .wide_write, .wide_write_address, .wide_write_data, .wide_read_address,
        .wide_read_data (wide_netlist), .deep_write, .deep_write_address, .deep_write_data,
        .deep_read_address, .deep_read_data (deep_netlist)
    );

    // Stimulus
    // Addresses are drawn from a small range so that reads find written words.
    // The deep memory never reads the word written in the same cycle, whose
    // result no_rw_check leaves undefined.
    always @(negedge clk_a) begin
        deep_write         = $urandom_range(0, 1);
        deep_write_address = 10'($urandom_range(0, 63)) | (10'($urandom_range(0, 1)) << 9);
        deep_write_data    = {$urandom, $urandom};
        deep_read_address  = 10'($urandom_range(0, 63)) | (10'($urandom_range(0, 1)) << 9);
        if (deep_read_address == deep_write_address) deep_read_address = deep_read_address ^ 10'd1;
        wide_write         = $urandom_range(0, 1);
        wide_write_address = 9'($urandom_range(0, 31)) | (9'($urandom_range(0, 1)) << 8);
        wide_write_data    = {$urandom, $urandom};
    end

    always @(negedge clk_b) begin
        wide_read_address = 9'($urandom_range(0, 31)) | (9'($urandom_range(0, 1)) << 8);
    end

    // Comparison
    int passed = 0;
    int failed = 0;

    always @(posedge clk_a) begin
        #1;
        if (deep_rtl === deep_netlist) passed++;
        else begin
            failed++;
            if (failed <= 5) $display("FAIL deep read at %0t ps: RTL %h netlist %h", $time, deep_rtl, deep_netlist);
        end
    end

    always @(posedge clk_b) begin
        #1;
        if (wide_rtl === wide_netlist) passed++;
        else begin
            failed++;
            if (failed <= 5) $display("FAIL wide read at %0t ps: RTL %h netlist %h", $time, wide_rtl, wide_netlist);
        end
    end

    initial begin
        #200_000_000;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
