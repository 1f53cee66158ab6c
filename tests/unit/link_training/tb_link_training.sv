// ============================================================================
// tb_link_training.sv
// Link training sweep over serializer phase and drift
// ============================================================================

`timescale 1ps / 1ps

// ============================================================================
// One link: serializer, link_input, link_receiver and its checks
// ============================================================================

module tb_training_link #(
  parameter int INDEX = 0
) (
  input  logic   eclk,
  input  logic   sclk,
  input  logic   ddr_reset,
  input  logic   rst,
  input  longint phase_ps,
  input  logic   run_done
);

  import tb_line_code_pkg::*;

  localparam longint BIT_PS       = 2500;
  localparam longint SYMBOL_PS    = 25000;
  localparam longint EDGE_ORIGIN  = 3000;
  localparam longint LINE_ORIGIN  = 11000;
  localparam int     HITS         = 12;
  localparam int     GAP          = 16;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int     train_step;
  int     train_dwell;
  longint drift_rate;
  longint drift_limit;
  longint observe_ps;
  int     corrupt_link;
  int     tap_ps;

  initial begin
    if (!$value$plusargs("step=%d", train_step))              train_step      = 16;
    if (!$value$plusargs("dwell=%d", train_dwell))            train_dwell     = 4;
    if (!$value$plusargs("drift_rate=%d", drift_rate))        drift_rate      = 0;
    if (!$value$plusargs("drift_limit=%d", drift_limit))      drift_limit     = 0;
    if (!$value$plusargs("observe_ps=%d", observe_ps))        observe_ps      = 20_000_000;
    if (!$value$plusargs("corrupt_link=%d", corrupt_link))    corrupt_link    = -1;
    if (!$value$plusargs("delayf_tap_ps=%d", tap_ps))         tap_ps          = 25;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic       line = 1'b0;
  logic [3:0] rx_bits;
  logic       delay_load_n;
  logic       delay_move;
  logic       delay_direction;
  logic       symbol_valid;
  logic [7:0] symbol_data;
  logic       symbol_is_k;
  logic       symbol_error;
  logic       synced;
  logic       training;
  logic [6:0] tap;
  logic [6:0] window;
  logic       code_error_event;
  logic       disparity_error_event;
  logic       sync_loss_event;

  link_input link_cell (
    .pad             (line),
    .eclk            (eclk),
    .sclk            (sclk),
    .ddr_reset       (ddr_reset),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_limit     (),
    .data            (rx_bits)
  );

  link_receiver receiver (
    .clk                   (sclk),
    .rst                   (rst),
    .rx_bits               (rx_bits),
    .delay_load_n          (delay_load_n),
    .delay_move            (delay_move),
    .delay_direction       (delay_direction),
    .enable                (1'b1),
    .retrain               (1'b0),
    .step_setting          (5'(train_step)),
    .dwell_setting         (4'(train_dwell)),
    .loss_setting          (8'd15),
    .symbol_valid          (symbol_valid),
    .symbol_data           (symbol_data),
    .symbol_is_k           (symbol_is_k),
    .symbol_error          (symbol_error),
    .synced                (synced),
    .training              (training),
    .tap                   (tap),
    .window                (window),
    .code_error_event      (code_error_event),
    .disparity_error_event (disparity_error_event),
    .sync_loss_event       (sync_loss_event)
  );

  // --------------------------------------------------------------------------
  // Drift, a triangle as in the top-level serializer
  // --------------------------------------------------------------------------
  // The rate is in fs per us, so a symbol of 0.025 us adds rate x 25
  // attoseconds. Odd links start falling.
  longint drift_as   = 0;
  int     drift_sign = (INDEX % 2 == 0) ? 1 : -1;

  function automatic longint drift_step();
    drift_as += drift_sign * drift_rate * 25;
    if (drift_as > drift_limit * 1_000_000) begin
      drift_as   = drift_limit * 1_000_000;
      drift_sign = -1;
    end else if (drift_as < -drift_limit * 1_000_000) begin
      drift_as   = -drift_limit * 1_000_000;
      drift_sign = 1;
    end
    return drift_as / 1_000_000;
  endfunction

  // --------------------------------------------------------------------------
  // Serializer
  // --------------------------------------------------------------------------
  typedef struct {
    logic [7:0] value;
    bit         control;
  } symbol_t;

  symbol_t send_queue [$];
  symbol_t expected   [$];
  bit      sending    = 1'b0;
  int      frames_sent = 0;
  longint  drift_now  = 0;

  task automatic queue_frame();
    logic [15:0] counter;
    counter = 16'(frames_sent);
    send_queue.push_back('{8'h1C, 1'b1});
    send_queue.push_back('{counter[15:8], 1'b0});
    send_queue.push_back('{counter[7:0], 1'b0});
    for (int n = 0; n < 5 * HITS; n++)
      send_queue.push_back('{8'($urandom_range(0, 255)), 1'b0});
    send_queue.push_back('{8'h9C, 1'b1});
    repeat (GAP) send_queue.push_back('{8'hBC, 1'b1});
    frames_sent++;
  endtask

  initial begin
    longint     origin;
    longint     start;
    longint     absolute;
    bit         disparity;
    symbol_t    s;
    logic [9:0] code;

    #1;
    origin    = LINE_ORIGIN + phase_ps;
    absolute  = 0;
    disparity = 1'b0;
    forever begin
      drift_now = drift_step();
      start     = origin + absolute * SYMBOL_PS + drift_now;

      if (send_queue.size() == 0 && sending)
        queue_frame();
      if (send_queue.size() > 0) begin
        s = send_queue.pop_front();
        if (!(s.control && s.value == 8'hBC))
          expected.push_back(s);
        if (INDEX == corrupt_link && frames_sent == 2 && send_queue.size() == GAP + 10)
          s.value = s.value ^ 8'h01;
      end else begin
        s = '{8'hBC, 1'b1};
      end
      code = encode(s.value, s.control, disparity);

      for (int b = 0; b < 10; b++) begin
        if (start + b * BIT_PS > $time)
          #(start + b * BIT_PS - $time);
        line = code[b];
      end
      absolute++;
      if (origin + absolute * SYMBOL_PS - 2 * BIT_PS > $time)
        #(origin + absolute * SYMBOL_PS - 2 * BIT_PS - $time);
    end
  end

  // --------------------------------------------------------------------------
  // Sampling margin
  // --------------------------------------------------------------------------
  // Both edges of eclk sample, at EDGE_ORIGIN + k x 2,500 ps. The margin is
  // the distance from the delayed data edge to the nearest sampling instant.
  function automatic longint margin_now();
    longint offset;
    offset = (LINE_ORIGIN + phase_ps + drift_now + link_cell.delay.tap * tap_ps - EDGE_ORIGIN) % BIT_PS;
    if (offset < 0) offset += BIT_PS;
    return offset < BIT_PS - offset ? offset : BIT_PS - offset;
  endfunction

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  longint sync_time      = -1;
  longint stop_time      = -1;
  longint margin_min     = BIT_PS;
  int     received       = 0;
  int     mismatches     = 0;
  int     line_errors    = 0;
  int     losses         = 0;
  int     settled_tap    = -1;
  int     settled_window = -1;

  always @(posedge sclk) begin
    if (synced && sync_time < 0) begin
      sync_time      = $time;
      settled_tap    = tap;
      settled_window = window;
      stop_time      = $time + observe_ps;
      sending        = 1'b1;
    end
    if (sending && stop_time >= 0 && $time >= stop_time)
      sending = 1'b0;

    if (sync_time >= 0 && !run_done) begin
      if (margin_now() < margin_min) margin_min = margin_now();
      if (sync_loss_event) losses++;
      if (code_error_event || disparity_error_event) line_errors++;
      if (symbol_valid && !(symbol_is_k && !symbol_error && symbol_data == 8'hBC)) begin
        received++;
        if (expected.size() == 0) begin
          mismatches++;
        end else begin
          symbol_t e;
          e = expected.pop_front();
          if (symbol_error || symbol_data != e.value || symbol_is_k != e.control)
            mismatches++;
        end
      end
    end
  end

endmodule

// ============================================================================
// Sweep
// ============================================================================

module tb_link_training #(
  parameter int GRID = 100
);

  // GRID phases over one bit period, then the three top-level phases that
  // failed before the fix
  localparam int     LINKS  = GRID + 3;
  localparam longint EXTRA [3] = '{20584, 18087, 20567};

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic eclk      = 1'b0;
  logic ddr_reset = 1'b1;
  logic rst       = 1'b1;
  logic sclk;
  logic run_done  = 1'b0;

  // eclk rises at 3,000 ps and every 5,000 ps, as the receive PLL does in
  // the top-level testbench.
  initial begin
    #1000 ddr_reset = 1'b0;
    #2000;
    forever begin
      eclk = 1'b1;
      #2500;
      eclk = 1'b0;
      #2500;
    end
  end

  CLKDIVF #(
    .DIV ("2.0"),
    .GSR ("DISABLED")
  ) divider (
    .CLKI    (eclk),
    .RST     (ddr_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  longint reset_end = 0;

  initial begin
    repeat (8) @(posedge sclk);
    rst       <= 1'b0;
    reset_end = $time;
  end

  // --------------------------------------------------------------------------
  // Links
  // --------------------------------------------------------------------------
  longint phase [LINKS];
  longint phase_first;
  longint phase_step;

  initial begin
    if (!$value$plusargs("phase_first=%d", phase_first)) phase_first = 0;
    if (!$value$plusargs("phase_step=%d", phase_step))   phase_step  = 25;
    for (int n = 0; n < LINKS; n++)
      phase[n] = n < GRID ? phase_first + n * phase_step : EXTRA[n - GRID];
  end

  for (genvar n = 0; n < LINKS; n++) begin : links
    tb_training_link #(
      .INDEX (n)
    ) link (
      .eclk      (eclk),
      .sclk      (sclk),
      .ddr_reset (ddr_reset),
      .rst       (rst),
      .phase_ps  (phase[n]),
      .run_done  (run_done)
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  // Per-link results, gathered through the generate scope
  longint sync_time      [LINKS];
  longint margin_min     [LINKS];
  int     frames_sent    [LINKS];
  int     expected_left  [LINKS];
  int     received       [LINKS];
  int     mismatches     [LINKS];
  int     line_errors    [LINKS];
  int     losses         [LINKS];
  int     settled_tap    [LINKS];
  int     settled_window [LINKS];

  for (genvar n = 0; n < LINKS; n++) begin : gather
    always @(posedge run_done) begin
      sync_time[n]      = links[n].link.sync_time;
      margin_min[n]     = links[n].link.margin_min;
      frames_sent[n]    = links[n].link.frames_sent;
      expected_left[n]  = links[n].link.expected.size();
      received[n]       = links[n].link.received;
      mismatches[n]     = links[n].link.mismatches;
      line_errors[n]    = links[n].link.line_errors;
      losses[n]         = links[n].link.losses;
      settled_tap[n]    = links[n].link.settled_tap;
      settled_window[n] = links[n].link.settled_window;
    end
  end

  initial begin
    longint sync_bound_ps;
    longint observe_ps;
    longint margin_bound_ps;
    longint latest;
    longint worst_margin;
    string  name;

    if (!$value$plusargs("sync_bound_ps=%d", sync_bound_ps)) sync_bound_ps   = 30_000_000;
    if (!$value$plusargs("observe_ps=%d", observe_ps))       observe_ps      = 20_000_000;
    if (!$value$plusargs("margin_ps=%d", margin_bound_ps))   margin_bound_ps = 400;

    // Run until every link has had its bound and its observation time, then
    // let the last frames drain.
    #(sync_bound_ps + observe_ps + 5_000_000);
    run_done = 1'b1;
    #1;

    latest       = 0;
    worst_margin = 2500;
    for (int n = 0; n < LINKS; n++) begin
      bit synced_in_time;
      name = $sformatf("phase %0d ps (%0d mod 2500)", phase[n], phase[n] % 2500);
      synced_in_time = sync_time[n] >= 0 && sync_time[n] - reset_end <= sync_bound_ps;
      check(synced_in_time,
            $sformatf("%s: synchronized after %0.1f us, bound %0.1f us, tap %0d, window %0d", name,
                      sync_time[n] < 0 ? -1.0 : real'(sync_time[n] - reset_end) / 1.0e6,
                      real'(sync_bound_ps) / 1.0e6, settled_tap[n], settled_window[n]));
      check(synced_in_time && margin_min[n] >= margin_bound_ps,
            $sformatf("%s: sampling margin at least %0d ps, bound %0d ps", name,
                      margin_min[n], margin_bound_ps));
      check(synced_in_time && frames_sent[n] >= 1 && expected_left[n] == 0 && mismatches[n] == 0,
            $sformatf("%s: %0d frames of 12 hits sent, %0d symbols received, %0d wrong, %0d missing",
                      name, frames_sent[n], received[n], mismatches[n], expected_left[n]));
      check(synced_in_time && losses[n] == 0 && line_errors[n] == 0,
            $sformatf("%s: %0d sync losses and %0d code or disparity errors while synchronized",
                      name, losses[n], line_errors[n]));
      if (sync_time[n] - reset_end > latest) latest = sync_time[n] - reset_end;
      if (margin_min[n] < worst_margin) worst_margin = margin_min[n];
    end
    $display("latest synchronization %0.1f us, smallest margin %0d ps", real'(latest) / 1.0e6,
             worst_margin);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
