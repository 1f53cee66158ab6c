// ============================================================================
// readout_tb.sv
// Top-level testbench: stimulus player and output recorder
// ============================================================================

`timescale 1ps/1ps

`ifndef READOUT_TOP
`define READOUT_TOP readout_top
`endif

`ifndef READOUT_PLLS
`define READOUT_PLLS dut.clocks
`endif

module readout_tb;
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

  `READOUT_TOP dut (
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
  tb_output_decoder output_lanes (.lanes(out_tx));

  // --------------------------------------------------------------------------
  // PLL lock losses
  // --------------------------------------------------------------------------
  // Each line "lock_loss <pll> <drop> <restore>" of config.txt holds LOCK of
  // PLL_RX_L (0), PLL_RX_R (1) or PLL_CORE (2) low from drop to restore, in
  // ps after the zero edge. The PLL outputs keep running meanwhile.
  localparam int MAX_LOCK_LOSSES = 64;

  int     loss_pll     [MAX_LOCK_LOSSES];
  longint loss_drop    [MAX_LOCK_LOSSES];
  longint loss_restore [MAX_LOCK_LOSSES];
  int     loss_count   = 0;

  task automatic set_lock_loss(input int pll, input bit value);
    case (pll)
      0:       `READOUT_PLLS.pll_rx_l.lock_loss = value;
      1:       `READOUT_PLLS.pll_rx_r.lock_loss = value;
      default: `READOUT_PLLS.pll_core.lock_loss = value;
    endcase
  endtask

  task automatic play_lock_loss(input int n);
    #(zero_ps + loss_drop[n] - $time);
    set_lock_loss(loss_pll[n], 1'b1);
    note($sformatf("PLL %0d lock lost", loss_pll[n]));
    #(loss_restore[n] - loss_drop[n]);
    set_lock_loss(loss_pll[n], 1'b0);
    note($sformatf("PLL %0d lock restored", loss_pll[n]));
  endtask

  initial begin
    string  text;
    string  tag;
    longint v[3];
    int     fd;
    wait (record_fd != 0);
    fd = $fopen(stimulus_file("config.txt"), "r");
    if (fd != 0) begin
      while ($fgets(text, fd) > 0) begin
        v[0] = -1;
        v[1] = -1;
        v[2] = -1;
        void'($sscanf(text, "%s %d %d %d", tag, v[0], v[1], v[2]));
        if (tag != "lock_loss") continue;
        if (loss_count == MAX_LOCK_LOSSES || v[0] < 0 || v[0] > 2 || v[1] < 0 || v[2] <= v[1])
          error($sformatf("setup: lock_loss line not taken: %0d %0d %0d", v[0], v[1], v[2]));
        else begin
          loss_pll[loss_count]     = int'(v[0]);
          loss_drop[loss_count]    = v[1];
          loss_restore[loss_count] = v[2];
          loss_count++;
        end
      end
      $fclose(fd);
    end
    wait (zero_ps != 0);
    for (int n = 0; n < loss_count; n++) begin
      fork
        automatic int index = n;
        play_lock_loss(index);
      join_none
    end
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
