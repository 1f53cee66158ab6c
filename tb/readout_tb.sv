// ============================================================================
// readout_tb.sv
// Top-level testbench: stimulus player and output recorder
// ============================================================================

`timescale 1ps/1ps

`ifndef READOUT_TOP
`define READOUT_TOP readout_top
`endif

// A synthesized netlist has its identification built in and takes no
// parameters, so its runs define READOUT_TOP_PARAMETERS empty.
`ifndef READOUT_TOP_PARAMETERS
`define READOUT_TOP_PARAMETERS #(.BUILD_ID(BUILD_ID), .BUILD_STATE(BUILD_STATE))
`endif

module readout_tb #(
  parameter logic [31:0] BUILD_ID    = '0,
  parameter logic [1:0]  BUILD_STATE = '0
);
  import tb_pkg::*;

  // --------------------------------------------------------------------------
  // Reference clock
  // --------------------------------------------------------------------------
  logic ref_clk = 1'b0;

  initial begin
    #(REF_OFFSET_PS);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD_PS / 2);
      ref_clk = 1'b0;
      #(REF_PERIOD_PS / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Design and stimulus
  // --------------------------------------------------------------------------
  wire [35:0] link_rx;
  wire [2:0]  out_tx;
  wire        rc_in;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;

  `READOUT_TOP `READOUT_TOP_PARAMETERS dut (
    .ref_clk  (ref_clk),
    .link_rx  (link_rx),
    .out_tx   (out_tx),
    .rc_in    (rc_in),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  for (genvar link = 0; link < LINKS; link++) begin : links
    tb_link_serializer #(.LINK(link)) serializer (.line(link_rx[link]));
  end

  tb_rc_driver      run_control (.ref_clk(ref_clk), .rc(rc_in));
  tb_spi_master     spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  // The decoder takes the tx domain reset from the design to count the idle
  // slots after each release. The netlist keeps the net's name.
  wire tx_reset = dut.rst_tx;

  tb_output_decoder output_lanes (.lanes(out_tx), .tx_reset(tx_reset));

  // --------------------------------------------------------------------------
  // PLL lock losses
  // --------------------------------------------------------------------------
  // Each line "lock_loss <pll> <drop> <restore>" of config.txt holds LOCK of
  // PLL_RX_L (0), PLL_RX_R (1) or PLL_CORE (2) low from drop to restore, in
  // ps after the zero edge. A tb_lock_tap bound into each PLL plays them, so
  // the control reaches the PLLs of the RTL and of the netlist alike.
  initial begin
    string    text;
    string    tag;
    longint   v[3];
    int       fd;
    bit [2:0] used;
    used = '0;
    wait (record_fd != 0);
    fd = $fopen(stimulus_file("config.txt"), "r");
    if (fd != 0) begin
      while ($fgets(text, fd) > 0) begin
        v[0] = -1;
        v[1] = -1;
        v[2] = -1;
        void'($sscanf(text, "%s %d %d %d", tag, v[0], v[1], v[2]));
        if (tag != "lock_loss") continue;
        if (v[0] < 0 || v[0] > 2 || v[1] < 0 || v[2] <= v[1])
          error($sformatf("setup: lock_loss line not taken: %0d %0d %0d", v[0], v[1], v[2]));
        else
          used[v[0]] = 1'b1;
      end
      $fclose(fd);
    end
    wait (setup_done);
    for (int pll = 0; pll < 3; pll++)
      if (used[pll] && !lock_taps[pll])
        error($sformatf("setup: lock losses of PLL %0d given, but no lock tap in this simulation", pll));
  end

  // --------------------------------------------------------------------------
  // Zero edge, run length and record
  // --------------------------------------------------------------------------
  // The zero edge must satisfy the link symbol grid (m = 1 mod 25) and the
  // run-control symbol grid (m = 1 mod 10).
  longint end_ps = 0;
  longint limit_ps = 64'd3_000_000_000;
  longint edge_index;

  function automatic longint read_end();
    string  text;
    string  tag;
    longint value;
    int     fd;
    fd = $fopen(stimulus_file("config.txt"), "r");
    if (fd == 0) return 0;
    while ($fgets(text, fd) > 0) begin
      value = 0;
      void'($sscanf(text, "%s %d", tag, value));
      if (tag == "end_ps") read_end = value;
    end
    $fclose(fd);
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("record=%s", path)) path = "record.txt";
    record_fd = $fopen(path, "w");
    $fdisplay(record_fd, "# record of readout_tb");
    end_ps = read_end();
    if (end_ps == 0) error("setup: no end_ps in config.txt");
  end

  initial begin
    wait (setup_done);
    edge_index = ($time + 2_000_000 - REF_OFFSET_PS) / REF_PERIOD_PS + 1;
    while (edge_index % 50 != 1) edge_index++;
    zero_edge = edge_index;
    zero_ps   = REF_OFFSET_PS + edge_index * REF_PERIOD_PS;
    $fdisplay(record_fd, "ZERO %0d", zero_ps);
    note($sformatf("zero edge %0d", zero_edge));
    #(zero_ps + end_ps - $time);
    $fdisplay(record_fd, "END %0d", $time);
    $fclose(record_fd);
    record_fd = 0;
    $display("readout_tb: done at %0t, %0d hits and %0d frames decoded, %0d decoder errors", $time,
             output_lanes.hits_out, output_lanes.frames_out, output_lanes.errors_out);
    $finish;
  end

  initial begin
    void'($value$plusargs("limit_ps=%d", limit_ps));
    #(limit_ps);
    error("setup: run limit reached before the end of the scenario");
    $fclose(record_fd);
    $finish;
  end

endmodule

// ============================================================================
// Lock-loss player bound into each PLL
// ============================================================================
// The PLL is told by its instance name, which the netlist keeps. Icarus has
// no bind, so lock losses run under Verilator only, and the check above
// fails a case that gives them elsewhere.
module tb_lock_tap (
  output logic lock_loss
);
  import tb_pkg::*;

  localparam int MAX_LOSSES = 64;

  longint drop    [MAX_LOSSES];
  longint restore [MAX_LOSSES];
  int     count = 0;
  int     pll;

  initial begin
    string  name;
    string  text;
    string  tag;
    longint v[3];
    int     fd;
    lock_loss = 1'b0;
    name = $sformatf("%m");
    pll  = has_text(name, "pll_rx_l") ? 0 : has_text(name, "pll_rx_r") ? 1 : has_text(name, "pll_core") ? 2 : -1;
    wait (record_fd != 0);
    if (pll < 0) begin
      error($sformatf("setup: lock tap %s belongs to no known PLL", name));
    end else begin
      lock_taps[pll] = 1'b1;
      fd = $fopen(stimulus_file("config.txt"), "r");
      if (fd != 0) begin
        while ($fgets(text, fd) > 0) begin
          v[0] = -1;
          void'($sscanf(text, "%s %d %d %d", tag, v[0], v[1], v[2]));
          if (tag != "lock_loss" || v[0] != pll || v[1] < 0 || v[2] <= v[1]) continue;
          if (count == MAX_LOSSES || (count > 0 && v[1] <= restore[count - 1])) begin
            error($sformatf("setup: lock loss of PLL %0d at %0d ps not taken", pll, v[1]));
            continue;
          end
          drop[count]    = v[1];
          restore[count] = v[2];
          count++;
        end
        $fclose(fd);
      end
    end

    // play
    wait (zero_ps != 0);
    for (int n = 0; n < count; n++) begin
      #(zero_ps + drop[n] - $time);
      lock_loss = 1'b1;
      note($sformatf("PLL %0d lock lost", pll));
      #(restore[n] - drop[n]);
      lock_loss = 1'b0;
      note($sformatf("PLL %0d lock restored", pll));
    end
  end

endmodule

`ifdef VERILATOR
bind EHXPLLL tb_lock_tap lock_tap (.lock_loss(lock_loss));
`endif
