// ============================================================================
// tb_synchronizers.sv
// sync_bit, reset_sync and pulse_sync timing and reset behaviour
// ============================================================================
`timescale 1ps / 1ps

// ============================================================================
// sync_bit
// ============================================================================
module sync_bit_bench #(
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  output bit done
);
  import common_check_pkg::*;

  localparam longint PERIOD = 10_000;

  string tag = $sformatf("sync_bit.s%0d_r%0d", STAGES, RESET_VALUE);

  logic clk = 1'b0;
  bit   running = 1'b1;
  longint edges = 0;
  always begin
    #(PERIOD / 2);
    if (running) begin
      clk = ~clk;
      if (clk) edges++;
    end
  end

  logic reset   = 1'b1;
  logic data_in = ~RESET_VALUE;
  logic data_out;

  sync_bit #(
    .STAGES      (STAGES),
    .RESET_VALUE (RESET_VALUE)
  ) dut (
    .clk      (clk),
    .reset    (reset),
    .data_in  (data_in),
    .data_out (data_out)
  );

  // Edges until data_out shows value, or -1
  task automatic edges_until(input logic value, input int limit, output int count);
    count = -1;
    for (int n = 1; n <= limit; n++) begin
      @(posedge clk);
      #1;
      if (data_out == value) begin
        count = n;
        return;
      end
    end
  endtask

  initial begin
    int count;

    // Reset value with the opposite level at the input
    repeat (10) begin
      @(posedge clk);
      #1;
      note({tag, ".reset_value"}, data_out == RESET_VALUE,
           $sformatf("data_out %0d in reset", data_out));
    end

    // Release between edges
    repeat (50) begin
      #($urandom_range(1000, PERIOD - 1000));
      reset = 1'b0;
      for (int n = 1; n <= STAGES; n++) begin
        @(posedge clk);
        #1;
        if (n < STAGES)
          note({tag, ".release_hold"}, data_out == RESET_VALUE,
               $sformatf("data_out left the reset value on edge %0d after release", n));
        else
          note({tag, ".release_edge"}, data_out == ~RESET_VALUE,
               $sformatf("data_out %0d on edge %0d after release", data_out, n));
      end

      // Asynchronous assertion with the clock stopped
      running = 1'b0;
      #($urandom_range(1000, 30_000));
      reset = 1'b1;
      #1;
      note({tag, ".async_reset"}, data_out == RESET_VALUE,
           $sformatf("data_out %0d 1 ps after reset rose with the clock stopped", data_out));
      #($urandom_range(1000, 30_000));
      note({tag, ".async_reset"}, data_out == RESET_VALUE, "data_out left the reset value, clock stopped");
      running = 1'b1;
      repeat (3) @(posedge clk);
    end

    // Latency of a level change
    reset = 1'b0;
    repeat (STAGES + 2) @(posedge clk);
    repeat (400) begin
      automatic logic value = ~data_in;
      #($urandom_range(500, PERIOD - 500));
      data_in = value;
      edges_until(value, STAGES + 3, count);
      note({tag, ".latency"}, count == STAGES,
           $sformatf("change reached data_out on edge %0d, expected %0d", count, STAGES));
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
    describe({tag, ".latency"}, $sformatf("%0d edges each", STAGES));
    done = 1'b1;
  end

endmodule

// ============================================================================
// reset_sync
// ============================================================================
module reset_sync_bench #(
  parameter int SOURCES = 1,
  parameter int STAGES  = 2,
  parameter int COPIES  = 1
) (
  output bit done
);
  import common_check_pkg::*;

  localparam longint PERIOD = 8_000;

  string tag = COPIES > 1 ? $sformatf("reset_sync.n%0d_s%0d_c%0d", SOURCES, STAGES, COPIES)
                          : $sformatf("reset_sync.n%0d_s%0d", SOURCES, STAGES);

  logic clk = 1'b0;
  bit   running = 1'b1;
  longint edges = 0;
  longint edge_time = 0;
  always begin
    #(PERIOD / 2);
    if (running) clk = ~clk;
    if (clk && running) begin
      edges++;
      edge_time = $time;
    end
  end

  logic [SOURCES-1:0] reset_in = '0;
  logic [COPIES-1:0]  reset_copies;
  logic               reset_out;

  reset_sync #(
    .SOURCES (SOURCES),
    .STAGES  (STAGES),
    .COPIES  (COPIES)
  ) dut (
    .clk       (clk),
    .reset_in  (reset_in),
    .reset_out (reset_copies)
  );

  assign reset_out = reset_copies[0];

  // Every copy is the same register: judged 1 ps after every change
  if (COPIES > 1) begin : copies_check
    always @(reset_copies) begin
      #1;
      note({tag, ".copies_equal"}, reset_copies == {COPIES{reset_copies[0]}},
           $sformatf("reset copies %b differ", reset_copies));
    end
  end

  // Time of every fall of reset_out, and whether it was on a clock edge
  longint fall_time = -1;
  longint fall_edge = -1;
  always @(negedge reset_out) begin
    fall_time = $time;
    fall_edge = edges;
    note({tag, ".release_on_edge"}, edge_time == $time,
         $sformatf("reset_out fell at %0t, last clock edge at %0t", $time, edge_time));
  end

  // Release the last source between edges and judge the release edge
  task automatic release_and_check(input logic [SOURCES-1:0] last);
    longint start;
    #($urandom_range(500, PERIOD - 500));
    reset_in = reset_in & ~last;
    start = edges;
    fall_time = -1;
    repeat (STAGES + 3) @(posedge clk);
    #1;
    note({tag, ".release_edge"}, fall_time >= 0 && fall_edge - start == STAGES,
         $sformatf("reset_out fell on edge %0d after the last source, expected %0d",
                   fall_time >= 0 ? fall_edge - start : -1, STAGES));
  endtask

  initial begin
    // Power-up: every source rises just after time zero, because a variable
    // initialised high at time zero gives the flip-flops no edge to act on
    #1;
    reset_in = '1;
    #1;
    note({tag, ".power_up"}, reset_out == 1'b1, $sformatf("reset_out %0d after power-up", reset_out));
    repeat (5) @(posedge clk);
    release_and_check('1);

    repeat (40) begin
      automatic int source = $urandom_range(0, SOURCES - 1);

      // Assertion with the clock running, between edges
      @(posedge clk);
      #($urandom_range(500, PERIOD - 500));
      reset_in[source] = 1'b1;
      #1;
      note({tag, ".async_assert"}, reset_out == 1'b1,
           $sformatf("reset_out %0d 1 ps after source %0d rose", reset_out, source));
      release_and_check(1 << source);

      // Assertion and release with the clock stopped
      running = 1'b0;
      #($urandom_range(1000, 20_000));
      source = $urandom_range(0, SOURCES - 1);
      reset_in[source] = 1'b1;
      #1;
      note({tag, ".async_assert_stopped"}, reset_out == 1'b1,
           $sformatf("reset_out %0d 1 ps after source %0d rose, clock stopped", reset_out, source));
      #($urandom_range(1000, 20_000));
      reset_in[source] = 1'b0;
      #(1_000_000);
      note({tag, ".hold_stopped"}, reset_out == 1'b1, "reset_out fell while the clock was stopped");
      fall_time = -1;
      begin
        automatic longint start = edges;
        running = 1'b1;
        repeat (STAGES + 3) @(posedge clk);
        #1;
        note({tag, ".release_edge"}, fall_time >= 0 && fall_edge - start == STAGES,
             $sformatf("reset_out fell on edge %0d after the clock restarted, expected %0d",
                       fall_time >= 0 ? fall_edge - start : -1, STAGES));
      end

      // Narrow pulse of one source between edges
      @(posedge clk);
      #($urandom_range(500, PERIOD - 500));
      reset_in[source] = 1'b1;
      #1;
      reset_in[source] = 1'b0;
      note({tag, ".narrow_pulse"}, reset_out == 1'b1, "a 1 ps source pulse did not assert reset_out");
      begin
        automatic longint start = edges;
        fall_time = -1;
        repeat (STAGES + 3) @(posedge clk);
        #1;
        note({tag, ".release_edge"}, fall_time >= 0 && fall_edge - start == STAGES,
             $sformatf("reset_out fell on edge %0d after a narrow pulse, expected %0d",
                       fall_time >= 0 ? fall_edge - start : -1, STAGES));
      end

      // Overlapping sources: release waits for the last one
      if (SOURCES > 1) begin
        automatic int other = (source + 1) % SOURCES;
        @(posedge clk);
        #(PERIOD / 3);
        reset_in[source] = 1'b1;
        repeat (2) @(posedge clk);
        reset_in[other] = 1'b1;
        repeat (2) @(posedge clk);
        #(PERIOD / 3);
        reset_in[source] = 1'b0;
        repeat (STAGES + 4) begin
          @(posedge clk);
          #1;
          note({tag, ".or_sources"}, reset_out == 1'b1,
               $sformatf("reset_out fell while source %0d was still high", other));
        end
        release_and_check(1 << other);
      end
    end
    done = 1'b1;
  end

endmodule

// ============================================================================
// pulse_sync
// ============================================================================
module pulse_sync_bench #(
  parameter int     STAGES           = 2,
  parameter longint SOURCE_PERIOD    = 8_000,
  parameter longint DESTINATION_PERIOD = 12_000,
  parameter real    DRIFT_PPM        = 37.0,
  parameter int     SPACING          = 3,
  parameter bit     LOSS_POSSIBLE    = 1'b1
) (
  output bit done
);
  import common_check_pkg::*;

  string tag = $sformatf("pulse_sync.s%0d_%0d_to_%0d", STAGES, SOURCE_PERIOD / 1000,
                         DESTINATION_PERIOD / 1000);

  logic   source_clk;
  logic   destination_clk;
  longint source_edges;
  longint destination_edges;

  tb_clock_pair clocks (
    .clk_a   (source_clk),
    .clk_b   (destination_clk),
    .edges_a (source_edges),
    .edges_b (destination_edges)
  );

  logic source_reset      = 1'b1;
  logic source_pulse      = 1'b0;
  logic destination_reset = 1'b1;
  logic destination_pulse;

  pulse_sync #(
    .STAGES (STAGES)
  ) dut (
    .source_clk        (source_clk),
    .source_reset      (source_reset),
    .source_pulse      (source_pulse),
    .destination_clk   (destination_clk),
    .destination_reset (destination_reset),
    .destination_pulse (destination_pulse)
  );

  // --------------------------------------------------------------------------
  // Event and pulse monitors
  // --------------------------------------------------------------------------
  // An event is the destination edge count at the source edge that samples
  // source_pulse high outside reset.
  longint sent [$];
  int     events = 0;
  int     pulses = 0;
  bit     expect_pulses = 1'b1;
  string  silent_check = "";
  bit     judge_latency = 1'b1;
  int     latency_low = 1_000;
  int     latency_high = 0;

  always @(posedge source_clk) begin
    if (source_pulse && !source_reset) begin
      sent.push_back(destination_edges);
      events++;
    end
  end

  always @(posedge destination_clk) begin
    #1;
    if (destination_pulse) begin
      pulses++;
      if (!expect_pulses) begin
        note(silent_check, 1'b0, $sformatf("pulse at %0t where none may appear", $time));
      end else if (sent.size() == 0) begin
        note({tag, ".no_extra"}, 1'b0, $sformatf("pulse at %0t with no event outstanding", $time));
      end else begin
        automatic longint start = sent.pop_front();
        automatic int latency = int'(destination_edges - start);
        note({tag, ".no_extra"}, 1'b1);
        if (judge_latency) begin
          note({tag, ".latency"}, latency == STAGES + 1,
               $sformatf("pulse on destination edge %0d after its event, expected %0d", latency, STAGES + 1));
          if (latency < latency_low) latency_low = latency;
          if (latency > latency_high) latency_high = latency;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  task automatic source_cycles(input int count);
    repeat (count) @(posedge source_clk);
    #1;
  endtask

  task automatic destination_cycles(input int count);
    repeat (count) @(posedge destination_clk);
    #2;
  endtask

  // One event, then idle cycles so that the next lies spacing cycles later
  task automatic send(input int spacing);
    source_pulse = 1'b1;
    source_cycles(1);
    source_pulse = 1'b0;
    if (spacing > 1) source_cycles(spacing - 1);
  endtask

  // Wait until every outstanding event has arrived
  task automatic settle();
    destination_cycles(STAGES + 6);
  endtask

  // A window in which no pulse may appear
  task automatic silent(input string check);
    silent_check = check;
    expect_pulses = 1'b0;
  endtask

  task automatic end_silent();
    note(silent_check, 1'b1);
    expect_pulses = 1'b1;
  endtask

  // Deliveries of one run of events
  task automatic run_events(input string check, input int count, input int spacing_low, input int spacing_high);
    int first_events = events;
    int first_pulses = pulses;
    sent.delete();
    for (int n = 0; n < count; n++) send($urandom_range(spacing_low, spacing_high));
    settle();
    note(check, pulses - first_pulses == events - first_events && sent.size() == 0,
         $sformatf("%0d events gave %0d pulses", events - first_events, pulses - first_pulses));
    describe(check, $sformatf("%0d events, %0d pulses", events - first_events, pulses - first_pulses));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int lost_bursts;
    int delivered_bursts;

    clocks.period_a   = real'(SOURCE_PERIOD);
    clocks.period_b   = real'(DESTINATION_PERIOD) * (1.0 + DRIFT_PPM * 1.0e-6);
    clocks.phase_b    = real'($urandom_range(1, int'(DESTINATION_PERIOD) - 1));
    clocks.wander_ppm = 0.0;
    clocks.running    = 1'b1;

    // Reset values, with events offered during reset
    fork
      begin
        repeat (40) begin
          @(posedge destination_clk);
          #1;
          note({tag, ".reset_value"}, destination_pulse == 1'b0, "destination_pulse high in reset");
        end
      end
      begin
        source_cycles(3);
        repeat (10) send(SPACING);
      end
    join
    @(posedge destination_clk);
    #1;
    destination_reset = 1'b0;
    @(posedge source_clk);
    #1;
    source_reset = 1'b0;
    destination_cycles(10);
    note({tag, ".reset_value"}, pulses == 0, "events offered in source reset produced pulses");

    // Every event delivered once at the documented spacing
    run_events({tag, ".count_min_spacing"}, 2000, SPACING, SPACING);
    run_events({tag, ".count_random_spacing"}, 2000, SPACING, SPACING + 6);
    describe({tag, ".latency"}, $sformatf("destination edges %0d to %0d", latency_low, latency_high));

    // Source reset with the toggle high never gives a pulse
    repeat (20) begin
      run_events({tag, ".before_source_reset"}, 1, SPACING, SPACING);
      silent({tag, ".source_reset_no_pulse"});
      #($urandom_range(100, int'(SOURCE_PERIOD) - 100));
      source_reset = 1'b1;
      source_cycles(2);
      source_reset = 1'b0;
      destination_cycles(STAGES + 6);
      end_silent();
    end

    // An event still crossing when source_reset rises is lost
    repeat (20) begin
      silent({tag, ".source_reset_in_flight"});
      send(1);
      source_reset = 1'b1;
      source_cycles(2);
      source_reset = 1'b0;
      sent.delete();
      destination_cycles(STAGES + 6);
      end_silent();
    end

    // source_pulse is ignored while source_reset is high
    repeat (20) begin
      silent({tag, ".source_reset_ignores_pulse"});
      source_reset = 1'b1;
      source_cycles(1);
      source_pulse = 1'b1;
      source_cycles($urandom_range(1, 3));
      source_pulse = 1'b0;
      source_reset = 1'b0;
      destination_cycles(STAGES + 6);
      end_silent();
    end

    // Events arriving during destination_reset are dropped, not replayed
    repeat (20) begin
      silent({tag, ".destination_reset_drop"});
      @(posedge destination_clk);
      #1;
      destination_reset = 1'b1;
      repeat ($urandom_range(1, 3)) send(SPACING);
      settle();
      sent.delete();
      @(posedge destination_clk);
      #1;
      destination_reset = 1'b0;
      destination_cycles(STAGES + 6);
      end_silent();
      run_events({tag, ".after_destination_reset"}, 1, SPACING, SPACING);
    end

    // Spacing rule broken: bursts on consecutive source cycles. Each burst
    // changes the toggle once per event, and a destination that misses an
    // intermediate value sees two changes fewer.
    judge_latency = 1'b0;
    lost_bursts = 0;
    delivered_bursts = 0;
    repeat (400) begin
      automatic int length = $urandom_range(2, 3);
      automatic int pulses_before = pulses;
      #($urandom_range(0, int'(SOURCE_PERIOD) - 1));
      @(posedge source_clk);
      #1;
      source_pulse = 1'b1;
      source_cycles(length);
      source_pulse = 1'b0;
      destination_cycles(STAGES + 8);
      sent.delete();
      note({tag, ".broken_spacing_parity"}, (pulses - pulses_before) <= length && (pulses - pulses_before) % 2 == length % 2,
           $sformatf("burst of %0d events gave %0d pulses", length, pulses - pulses_before));
      if (pulses - pulses_before < length) lost_bursts++;
      else delivered_bursts++;
    end
    describe({tag, ".broken_spacing_parity"},
             $sformatf("%0d bursts complete, %0d lost an even number", delivered_bursts, lost_bursts));
    if (LOSS_POSSIBLE)
      note({tag, ".broken_spacing_loss"}, lost_bursts > 0,
           "no burst lost an event although the destination is slower than the source");
    done = 1'b1;
  end

endmodule

// ============================================================================
// Top
// ============================================================================
module tb_synchronizers;
  import common_check_pkg::*;

  bit [13:0] done;

  sync_bit_bench   #(.STAGES(2), .RESET_VALUE(1'b0)) sync_bit_2_0 (.done(done[0]));
  sync_bit_bench   #(.STAGES(3), .RESET_VALUE(1'b1)) sync_bit_3_1 (.done(done[1]));
  sync_bit_bench   #(.STAGES(2), .RESET_VALUE(1'b1)) sync_bit_2_1 (.done(done[2]));

  reset_sync_bench #(.SOURCES(1), .STAGES(2)) reset_sync_1_2 (.done(done[3]));
  reset_sync_bench #(.SOURCES(3), .STAGES(2)) reset_sync_3_2 (.done(done[4]));
  reset_sync_bench #(.SOURCES(2), .STAGES(3)) reset_sync_2_3 (.done(done[5]));
  reset_sync_bench #(.SOURCES(2), .STAGES(2), .COPIES(3)) reset_sync_2_2_c3 (.done(done[13]));

  // The image's crossings run at their minimum spacing. The equal-period pair
  // runs its destination slightly fast, so that two source cycles still cover
  // one destination period and one source period.
  pulse_sync_bench #(.SOURCE_PERIOD(8_000),  .DESTINATION_PERIOD(12_000), .SPACING(3), .DRIFT_PPM(37.0),
                     .LOSS_POSSIBLE(1'b1)) pulse_8_12 (.done(done[6]));
  pulse_sync_bench #(.SOURCE_PERIOD(8_000),  .DESTINATION_PERIOD(10_000), .SPACING(3), .DRIFT_PPM(37.0),
                     .LOSS_POSSIBLE(1'b1)) pulse_8_10 (.done(done[7]));
  pulse_sync_bench #(.SOURCE_PERIOD(8_000),  .DESTINATION_PERIOD(8_000),  .SPACING(2), .DRIFT_PPM(-37.0),
                     .LOSS_POSSIBLE(1'b0)) pulse_8_8 (.done(done[8]));
  pulse_sync_bench #(.SOURCE_PERIOD(12_000), .DESTINATION_PERIOD(8_000),  .SPACING(2), .DRIFT_PPM(37.0),
                     .LOSS_POSSIBLE(1'b0)) pulse_12_8 (.done(done[9]));
  pulse_sync_bench #(.SOURCE_PERIOD(10_000), .DESTINATION_PERIOD(8_000),  .SPACING(2), .DRIFT_PPM(37.0),
                     .LOSS_POSSIBLE(1'b0)) pulse_10_8 (.done(done[10]));
  pulse_sync_bench #(.STAGES(3), .SOURCE_PERIOD(8_000), .DESTINATION_PERIOD(12_000), .SPACING(3),
                     .DRIFT_PPM(37.0), .LOSS_POSSIBLE(1'b1)) pulse_3_8_12 (.done(done[11]));
  pulse_sync_bench #(.STAGES(3), .SOURCE_PERIOD(12_000), .DESTINATION_PERIOD(8_000), .SPACING(2),
                     .DRIFT_PPM(37.0), .LOSS_POSSIBLE(1'b0)) pulse_3_12_8 (.done(done[12]));

  initial begin
    wait (&done);
    report();
  end

  initial begin
    #(100_000_000_000);
    $display("FAIL synchronizers.timeout: benches did not finish");
    $fatal(1, "timeout");
  end

endmodule
