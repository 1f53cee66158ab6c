// ============================================================================
// tb_receive_side.sv
// Registers, counters and snapshots of one receive side
// ============================================================================

`timescale 1ns / 1ps

module tb_receive_side;

  import tb_line_code_pkg::*;

`ifndef SIDE
  `define SIDE 0
`endif

  localparam int SIDE     = `SIDE;
  localparam int LINKS    = 18;
  localparam int GROUPS   = 6;
  localparam int COUNTERS = 11;
  localparam int BASE     = 32'h1000 * (SIDE + 1);

  localparam int CODE_ERRORS      = 0;
  localparam int DISPARITY_ERRORS = 1;
  localparam int PROTOCOL_ERRORS  = 2;
  localparam int SYNC_LOSSES      = 3;
  localparam int FRAMES           = 4;
  localparam int HIT_ERRORS       = 5;
  localparam int LOST             = 9;
  localparam int HITS             = 10;

  localparam logic [COUNTERS-1:0] SATURATE = 11'b011_1110_1111;

  // LOST_FRAMES is kept apart from the counter engine and follows its
  // counters at index 11, offset 0x13
  localparam int LOST_FRAMES = COUNTERS;
  localparam int TRACKED     = COUNTERS + 1;

  // ==========================================================================
  // Clock, time and device under test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic por = 1'b1;

  always #5 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Every link takes the same resets, as the copies of the image do
  logic [LINKS-1:0]        link_rst;
  assign link_rst = {LINKS{rst}};
  logic [GROUPS-1:0]       group_por;
  assign group_por = {GROUPS{por}};

  logic [LINKS*4-1:0]      rx_bits;
  logic [LINKS-1:0]        delay_load_n;
  logic [LINKS-1:0]        delay_move;
  logic [LINKS-1:0]        delay_direction;
  logic [GROUPS-1:0][15:0] now;
  logic [GROUPS-1:0]       now_young      = '0;
  logic [GROUPS-1:0]       now_epoch      = '0;
  logic [GROUPS-1:0]       now_valid      = '0;
  logic                    snapshot       = 1'b0;
  logic                    sort_in_reset  = 1'b0;
  logic [LINKS-1:0]        fifo_write;
  logic [LINKS*36-1:0]     fifo_data;
  logic [LINKS-1:0]        fifo_full      = '0;
  logic                    bus_request    = 1'b0;
  logic                    bus_write      = 1'b0;
  logic [14:0]             bus_address    = '0;
  logic [31:0]             bus_write_data = '0;
  logic                    bus_done;
  logic [31:0]             bus_read_data;

  receive_side #(
    .SIDE   (SIDE),
    .GROUPS (GROUPS)
  ) dut (.*);

  // Ticks of 8 ns
  longint tick;

  assign tick = longint'($time) / 8;
  assign now  = {GROUPS{16'(tick)}};

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input longint actual, input longint expected);
    if (actual == expected) begin
      passed++;
      $display("PASS %s = %0d", name, actual);
    end else begin
      failed++;
      $display("FAIL %s = %0d, expected %0d", name, actual, expected);
    end
  endtask

  // ==========================================================================
  // Bus master
  // ==========================================================================

  int longest_answer = 0;

  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit answered,
                        output longint requested, output longint done_at);
    int waited = 0;
    @(negedge clk);
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = 15'(address);
    bus_write_data = data;
    requested      = cycle;
    @(negedge clk);
    bus_request    = 1'b0;
    answered       = 1'b0;
    read_data      = '0;
    while (waited < 12) begin
      @(posedge clk);
      waited++;
      if (bus_done) begin
        answered  = 1'b1;
        read_data = bus_read_data;
        done_at   = cycle - 1;
        break;
      end
      if (bus_read_data != '0) begin
        failed++;
        $display("FAIL read data %08h without done", bus_read_data);
      end
    end
    if (answered && done_at - requested > longest_answer)
      longest_answer = int'(done_at - requested);
    repeat (2) @(posedge clk);
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] unused;
    bit          answered;
    longint      requested;
    longint      done_at;
    access(1'b1, address, data, unused, answered, requested, done_at);
    check($sformatf("write %04h answered", address), answered, 1);
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    bit     answered;
    longint requested;
    longint done_at;
    access(1'b0, address, '0, data, answered, requested, done_at);
    check($sformatf("read %04h answered", address), answered, 1);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check($sformatf("register %04h", address), data, expected);
  endtask

  task automatic expect_silent(input bit write, input int address);
    logic [31:0] data;
    bit          answered;
    longint      requested;
    longint      done_at;
    access(write, address, 32'hFFFF_FFFF, data, answered, requested, done_at);
    check($sformatf("%s %04h silent", write ? "write" : "read", address), answered, 0);
  endtask

  function automatic int link_address(input int link, input int offset);
    return BASE + 32'h80 * link + offset;
  endfunction

  // ==========================================================================
  // Serializers
  // ==========================================================================

  typedef struct {
    logic [7:0] value;
    bit         control;
    bit         violation;
    bit         wrong_disparity;
  } symbol_t;

  // Fixed rings rather than queues, which Verilator copies when they are
  // picked out of an array by a variable index
  localparam int RING = 256;

  symbol_t     ring           [LINKS][RING];
  int          ring_head      [LINKS];
  int          ring_tail      [LINKS];
  logic [63:0] line_bits      [LINKS];
  int          line_fill      [LINKS];
  bit          line_disparity [LINKS];

  function automatic int waiting(input int link);
    return ring_tail[link] - ring_head[link];
  endfunction

  task automatic push(input int link, input logic [7:0] value, input bit control,
                      input bit violation = 1'b0, input bit wrong_disparity = 1'b0);
    if (waiting(link) >= RING) $fatal(1, "ring of link %0d overflows", link);
    ring[link][ring_tail[link] % RING] = '{value: value, control: control, violation: violation,
                                          wrong_disparity: wrong_disparity};
    ring_tail[link]++;
  endtask

  initial forever begin
    @(negedge clk);
    for (int j = 0; j < LINKS; j++) begin
      while (line_fill[j] < 8) begin
        symbol_t    s;
        logic [9:0] code;
        bit         running;
        if (waiting(j) > 0) begin
          s = ring[j][ring_head[j] % RING];
          ring_head[j]++;
        end else begin
          s = '{value: 8'hBC, control: 1'b1, violation: 1'b0, wrong_disparity: 1'b0};
        end
        running = s.wrong_disparity ? !line_disparity[j] : line_disparity[j];
        code    = s.violation ? violation(running) : encode(s.value, s.control, running);
        line_disparity[j] = running;
        line_bits[j]      = line_bits[j] | (64'(code) << line_fill[j]);
        line_fill[j]      = line_fill[j] + 10;
      end
      rx_bits[4*j +: 4] = line_bits[j][3:0];
      line_bits[j]      = line_bits[j] >> 4;
      line_fill[j]      = line_fill[j] - 4;
    end
  end

  // ==========================================================================
  // Event history
  // ==========================================================================

  // count_ring holds, for each of the last HISTORY cycles, the events of all
  // earlier cycles. A counter read in a cycle returns that number.
  localparam int HISTORY = 8192;

  logic [COUNTERS-1:0] link_events [LINKS];

  for (genvar j = 0; j < LINKS; j++) begin : probe
    assign link_events[j] = dut.link[j].events;
  end

  // An accumulator that is full and takes another event would wrap
  int overflows = 0;

  for (genvar j = 0; j < LINKS; j++) begin : accumulators
    for (genvar k = 0; k < COUNTERS; k++) begin : counter
      always @(posedge clk)
        if (&dut.link[j].counters.accumulator[k].used.count && link_events[j][k]
            && !dut.link[j].counters.accumulator[k].used.visited
            && !dut.link[j].counters.take_snapshot && !dut.link[j].counters.counter_reset)
          overflows++;

      // A snapshot adds the live accumulator to a snapshot accumulator not
      // yet folded
      always @(posedge clk)
        if (dut.link[j].counters.take_snapshot && !dut.link[j].counters.counter_reset) begin
          int sum;
          sum = (dut.link[j].counters.accumulator[k].used.folded
                 ? 0 : int'(dut.link[j].counters.accumulator[k].used.count_at_snapshot))
              + (dut.link[j].counters.accumulator[k].used.visited
                 ? 0 : int'(dut.link[j].counters.accumulator[k].used.count));
          if (sum >= 2 ** $bits(dut.link[j].counters.accumulator[k].used.count)) overflows++;
        end
    end
  end

  logic [LINKS-1:0] lost_frames_event;
  logic [15:0]      lost_frames [LINKS];

  for (genvar j = 0; j < LINKS; j++) begin : lost_probe
    assign lost_frames_event[j] = dut.link[j].lost_frames_event;
    assign lost_frames[j]       = dut.link[j].lost_frames;
  end

  // The count adds in two steps, so no gap may arrive in the second.
  // Snapshots and live reads that meet the second step are counted, so that
  // the sequence is seen to reach them.
  int lost_overlaps     = 0;
  int lost_late_copies  = 0;
  int lost_blanked_read = 0;

  for (genvar j = 0; j < LINKS; j++) begin : lost_steps
    always @(posedge clk) begin
      if (dut.link[j].lost_frames_event && dut.link[j].lost_high) lost_overlaps++;
      if (dut.link[j].lost_copy_late) lost_late_copies++;
      if (dut.lost_window && dut.link_select[j] && dut.link[j].lost_frames_event) lost_blanked_read++;
    end
  end

  longint count_now  [LINKS][TRACKED];
  longint count_ring [LINKS][TRACKED][HISTORY];
  int     writes     [LINKS];

  initial forever begin
    @(posedge clk);
    for (int j = 0; j < LINKS; j++) begin
      for (int k = 0; k < COUNTERS; k++)
        if (link_events[j][k]) count_now[j][k]++;
      if (lost_frames_event[j]) count_now[j][LOST_FRAMES] += lost_frames[j];
      for (int k = 0; k < TRACKED; k++)
        count_ring[j][k][(cycle + 1) % HISTORY] = count_now[j][k];
      if (fifo_write[j]) writes[j]++;
    end
  end

  function automatic longint count_at(input int link, input int counter, input longint at);
    if (at > cycle || at <= cycle - HISTORY) begin
      $display("FAIL cycle %0d is outside the history", at);
      return -1;
    end
    return count_ring[link][counter][at % HISTORY];
  endfunction

  longint preload [LINKS][TRACKED];

  function automatic logic [31:0] value_at(input int link, input int counter, input longint at);
    longint total = preload[link][counter] + count_at(link, counter, at);
    if (counter == LOST_FRAMES)
      return total > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(total);
    if (SATURATE[counter])
      return total > 65535 ? 32'd65535 : 32'(total);
    return 32'(total);
  endfunction

  // A live read must match the count of one cycle between request and answer
  task automatic check_live(input int link, input int counter);
    logic [31:0] data;
    bit          answered;
    longint      requested;
    longint      done_at;
    bit          found = 1'b0;
    access(1'b0, link_address(link, 8 + counter), '0, data, answered, requested, done_at);
    if (answered)
      for (longint t = requested; t <= done_at; t++)
        if (value_at(link, counter, t) == data) found = 1'b1;
    if (answered && found) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL live link %0d counter %0d = %0d, answered %0d, counts %0d..%0d", link,
               counter, data, answered, value_at(link, counter, requested),
               value_at(link, counter, done_at));
    end
  endtask

  // Every snapshot copy of the given links must match one common cycle
  task automatic check_snapshot(input longint taken, input int span, input int links [$]);
    logic [31:0] copy [LINKS][TRACKED];
    bit          answered;
    longint      requested;
    longint      done_at;
    int          matching = 0;
    longint      earliest = -1;
    foreach (links[i])
      for (int k = 0; k < TRACKED; k++) begin
        access(1'b0, link_address(links[i], 8'h28 + k), '0, copy[links[i]][k], answered,
               requested, done_at);
        if (!answered) begin
          failed++;
          $display("FAIL snapshot read link %0d counter %0d not answered", links[i], k);
        end
      end
    for (longint t = taken; t <= taken + span; t++) begin
      bit all = 1'b1;
      foreach (links[i])
        for (int k = 0; k < TRACKED; k++)
          if (value_at(links[i], k, t) != copy[links[i]][k]) all = 1'b0;
      if (all) begin
        matching++;
        if (earliest < 0) earliest = t;
      end
    end
    if (matching > 0) begin
      passed++;
      $display("PASS snapshot of %0d links consistent, cycle %0d after the pulse",
               links.size(), earliest - taken);
    end else begin
      failed++;
      $display("FAIL snapshot of %0d links matching no single cycle", links.size());
      foreach (links[i])
        for (int k = 0; k < TRACKED; k++)
          $display("  link %0d counter %0d copy %0d count %0d..%0d", links[i], k,
                   copy[links[i]][k], value_at(links[i], k, taken),
                   value_at(links[i], k, taken + span));
    end
  endtask

  task automatic pulse_snapshot(output longint taken);
    @(negedge clk);
    snapshot = 1'b1;
    taken    = cycle;
    @(negedge clk);
    snapshot = 1'b0;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  bit          traffic    [LINKS];
  logic [15:0] frame_next [LINKS];

  function automatic logic [39:0] make_hit(input longint timestamp, input int kind,
                                           input bit bad_parity);
    logic [39:0] hit;
    logic [14:0] t;
    t      = 15'(timestamp);
    hit    = {t[10:0], t[14:11], 2'(kind), 22'($urandom()), 1'b0};
    hit[0] = ^hit[39:1] ^ bad_parity;
    return hit;
  endfunction

  function automatic bit is_fiber(input int link);
    int number = 18 * SIDE + link;
    return (number >= 14 && number <= 17) || (number >= 32 && number <= 35);
  endfunction

  // Random mix of frames, hits, idles and errors at the full symbol rate
  task automatic run_traffic(input int link);
    while (traffic[link]) begin
      int choice = $urandom_range(0, 99);
      while (waiting(link) > 8) @(posedge clk);
      if (choice < 45) begin
        int hits = $urandom_range(0, 12);
        if ($urandom_range(0, 9) == 0) frame_next[link]++;
        push(link, 8'h1C, 1'b1);
        push(link, frame_next[link][15:8], 1'b0);
        push(link, frame_next[link][7:0], 1'b0);
        frame_next[link]++;
        for (int h = 0; h < hits; h++) begin
          int          fault = $urandom_range(0, 19);
          logic [39:0] hit;
          hit = make_hit(fault == 0 ? tick - 2000 : tick - $urandom_range(0, 20),
                         fault == 1 ? 2 : int'(is_fiber(link)), fault == 2);
          for (int i = 4; i >= 0; i--) push(link, hit[8*i +: 8], 1'b0);
          while (waiting(link) > 8) @(posedge clk);
        end
        if ($urandom_range(0, 9) != 0) push(link, 8'h9C, 1'b1);
      end else if (choice < 65) begin
        repeat ($urandom_range(1, 20)) push(link, 8'hBC, 1'b1);
      end else if (choice < 75) begin
        repeat ($urandom_range(1, 3)) push(link, 8'h00, 1'b0, 1'b1);
      end else if (choice < 85) begin
        repeat ($urandom_range(1, 3)) push(link, 8'h00, 1'b0, 1'b0, 1'b1);
      end else if (choice < 95) begin
        repeat ($urandom_range(1, 5)) push(link, 8'($urandom()), 1'b0);
      end else begin
        push(link, $urandom_range(0, 1) ? 8'h3C : 8'hFC, 1'b1);
      end
    end
  endtask

  task automatic quiet(input int cycles);
    for (int j = 0; j < LINKS; j++) traffic[j] = 1'b0;
    for (int j = 0; j < LINKS; j++)
      while (waiting(j) > 0) @(posedge clk);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic start_traffic(input int links [$]);
    foreach (links[i]) begin
      automatic int link = links[i];
      traffic[link] = 1'b1;
      fork
        run_traffic(link);
      join_none
    end
  endtask

  // ==========================================================================
  // Lost frames
  // ==========================================================================

  // Frame with a counter and no hits, byte 0 or 1 of the counter damaged
  task automatic push_frame(input int link, input logic [15:0] counter, input int damaged = -1);
    while (waiting(link) > RING - 8) @(posedge clk);
    push(link, 8'h1C, 1'b1);
    push(link, counter[15:8], 1'b0, damaged == 0);
    push(link, counter[7:0], 1'b0, damaged == 1);
    push(link, 8'h9C, 1'b1);
  endtask

  task automatic read_lost(input int link, output longint value);
    logic [31:0] data;
    read_register(link_address(link, 8'h13), data);
    value = longint'(data);
  endtask

  task automatic expect_lost(input string name, input int link, input longint expected);
    logic [31:0] data;
    read_register(link_address(link, 8'h13), data);
    check($sformatf("link %0d LOST_FRAMES, %s", link, name), data, expected);
  endtask

  task automatic wait_synced(input int link, input int limit);
    logic [31:0] data;
    int          waited = 0;
    do begin
      repeat (1000) @(posedge clk);
      waited += 1000;
      read_register(link_address(link, 0), data);
    end while (!data[0] && waited < limit);
    check($sformatf("link %0d synchronized within %0d cycles", link, limit), data[0], 1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    longint      taken;
    longint      second;
    int          busy [$] = '{0, 5, 14, 17};
    int          all  [$];
    logic [31:0] kept [TRACKED];
    logic [31:0] hits_before [2];
    logic [31:0] errors_before [2];

    for (int j = 0; j < LINKS; j++) begin
      ring_head[j]      = 0;
      ring_tail[j]      = 0;
      line_disparity[j] = 1'b0;
      for (int k = 0; k < TRACKED; k++) count_now[j][k] = 0;
      traffic[j]    = 1'b0;
      writes[j]     = 0;
      frame_next[j] = 16'(j * 1000);
      all.push_back(j);
      for (int k = 0; k < TRACKED; k++) preload[j][k] = 0;
      line_bits[j] = 64'($urandom_range(0, 1023));
      line_fill[j] = j % 10;
    end

    repeat (5) @(posedge clk);
    por = 1'b0;
    rst = 1'b0;
    repeat (20) @(posedge clk);
    now_valid = '1;

    // Power-up values
    expect_register(BASE + 32'hF80, 32'd4);
    expect_register(BASE + 32'hF81, 32'd10);
    expect_register(BASE + 32'hF82, 32'd16);
    for (int j = 0; j < LINKS; j++)
      expect_register(link_address(j, 1), 32'd1);
    expect_register(link_address(3, 8'h60 + 7), 32'd0);

    // Faster training, then every link retrains
    write_register(BASE + 32'hF80, 32'd16);
    write_register(BASE + 32'hF81, 32'd4);
    write_register(BASE + 32'hF82, 32'd200);
    expect_register(BASE + 32'hF80, 32'd16);
    expect_register(BASE + 32'hF81, 32'd4);
    expect_register(BASE + 32'hF82, 32'd200);
    for (int j = 0; j < LINKS; j++)
      write_register(link_address(j, 1), 32'd3);
    expect_register(link_address(2, 1), 32'd1);

    // Walk tables
    for (int j = 0; j < LINKS; j += 4)
      for (int t = 0; t < 32; t += 9)
        write_register(link_address(j, 8'h60 + t), 32'((j + 3 * t) % 32));
    for (int j = 0; j < LINKS; j += 4)
      for (int t = 0; t < 32; t += 9)
        expect_register(link_address(j, 8'h60 + t), 32'((j + 3 * t) % 32));
    write_register(link_address(1, 8'h7F), 32'hFFFF_FFE5);
    expect_register(link_address(1, 8'h7F), 32'h05);

    // Accesses that no register takes stay silent
    expect_silent(1'b0, link_address(18, 0));
    expect_silent(1'b0, link_address(30, 1));
    expect_silent(1'b0, link_address(0, 8'h02));
    expect_silent(1'b0, link_address(0, 8'h14));
    expect_silent(1'b0, link_address(0, 8'h34));
    expect_silent(1'b1, link_address(0, 8'h13));
    expect_silent(1'b1, link_address(0, 8'h33));
    expect_silent(1'b0, link_address(0, 8'h40));
    expect_silent(1'b0, BASE + 32'hF83);
    expect_silent(1'b0, BASE + 32'hF84);
    expect_silent(1'b1, link_address(0, 0));
    expect_silent(1'b1, link_address(0, 8'h08));
    expect_silent(1'b1, link_address(0, 8'h28));
    expect_silent(1'b0, (BASE ^ 32'h3000) + 1);
    expect_silent(1'b1, (BASE ^ 32'h3000) + 1);

    // Training
    repeat (60000) @(posedge clk);
    for (int j = 0; j < LINKS; j++)
      expect_register(link_address(j, 0), {16'h0000, 7'd112, 7'd56, 1'b0, 1'b1});

    // Counters under random traffic on four links
    start_traffic(busy);
    repeat (3000) @(posedge clk);
    for (int n = 0; n < 300; n++)
      check_live(busy[$urandom_range(0, 3)], $urandom_range(0, TRACKED - 1));

    // Snapshot under traffic, read while the folds are still under way
    pulse_snapshot(taken);
    check_snapshot(taken, 2, busy);
    repeat (500) @(posedge clk);
    check_snapshot(taken, 2, busy);
    for (int n = 0; n < 50; n++)
      check_live(busy[$urandom_range(0, 3)], $urandom_range(0, TRACKED - 1));

    // A second snapshot a few cycles after the first is taken at once, while
    // the folds of the first are under way
    pulse_snapshot(taken);
    repeat (3) @(posedge clk);
    pulse_snapshot(second);
    check_snapshot(second, 2, busy);

    // A snapshot that meets a counter read is taken at once, and the read
    // still answers within the window
    for (int n = 0; n < 24; n++) begin
      fork
        check_live(busy[n % 4], n % TRACKED);
        begin
          repeat (n % 6) @(posedge clk);
          pulse_snapshot(second);
        end
      join
      check_snapshot(second, 1, busy);
    end

    // Snapshots at their closest spacing, four ref_clk cycles, for a while
    for (int n = 0; n < 40; n++) begin
      pulse_snapshot(second);
      repeat (2 + n % 2) @(posedge clk);
    end
    check_snapshot(second, 2, busy);

    // Every link busy
    quiet(200);
    start_traffic(all);
    repeat (5000) @(posedge clk);
    for (int n = 0; n < 200; n++)
      check_live($urandom_range(0, LINKS - 1), $urandom_range(0, TRACKED - 1));
    pulse_snapshot(taken);
    repeat (30) @(posedge clk);
    check_snapshot(taken, 2, all);

    // Live reads while the folds of a snapshot are under way
    for (int n = 0; n < 40; n++) begin
      pulse_snapshot(taken);
      check_live(n % LINKS, n % 5);
      repeat (20) @(posedge clk);
    end
    quiet(200);
    for (int j = 0; j < LINKS; j++) begin
      check($sformatf("link %0d FIFO writes equal HITS", j), writes[j], count_now[j][HITS]);
      check_live(j, HITS);
      check_live(j, FRAMES);
      check_live(j, SYNC_LOSSES);
    end

    // A clear right after a snapshot waits for the folds
    start_traffic(busy);
    repeat (500) @(posedge clk);
    pulse_snapshot(taken);
    write_register(BASE + 32'hF83, 32'd1);
    check_snapshot(taken, 2, busy);
    quiet(200);

    // Clear: every counter reads zero, the snapshot copies stay
    for (int k = 0; k < TRACKED; k++)
      read_register(link_address(0, 8'h28 + k), kept[k]);
    write_register(BASE + 32'hF83, 32'd1);
    repeat (30) @(posedge clk);
    for (int j = 0; j < LINKS; j++)
      for (int k = 0; k < TRACKED; k++) begin
        count_now[j][k] = 0;
        expect_register(link_address(j, 8 + k), 32'd0);
      end
    for (int k = 0; k < TRACKED; k++)
      expect_register(link_address(0, 8'h28 + k), kept[k]);
    start_traffic(busy);
    repeat (2000) @(posedge clk);
    for (int n = 0; n < 100; n++)
      check_live(busy[$urandom_range(0, 3)], $urandom_range(0, TRACKED - 1));

    // A read right after a clear finds its counter not yet visited since the
    // clear, so the second forced visit is chained to a visit of word 15. The
    // second read shows the word that the chained visit wrote back.
    for (int k = 0; k < TRACKED; k++) begin
      quiet(50);
      write_register(BASE + 32'hF83, 32'd1);
      for (int j = 0; j < LINKS; j++)
        for (int c = 0; c < TRACKED; c++)
          count_now[j][c] = 0;
      expect_register(link_address(busy[k % 4], 8 + k), 32'd0);
      expect_register(link_address(busy[k % 4], 8 + k), 32'd0);
      start_traffic(busy);
      repeat (400) @(posedge clk);
    end
    for (int n = 0; n < 50; n++)
      check_live(busy[$urandom_range(0, 3)], $urandom_range(0, TRACKED - 1));

    // Saturation at 16 bits and wrap at 32 bits, from preloaded words
    // The words are written twice, because a visit already chosen when
    // they are first written would put back the old word.
    quiet(100);
    repeat (2) begin
      @(negedge clk);
      dut.link[2].counters.live[CODE_ERRORS]     = 32'h0000_FFF0;
      dut.link[2].counters.live[PROTOCOL_ERRORS] = 32'h0000_FFFE;
      dut.link[2].counters.live[HITS]            = 32'hFFFF_FFFE;
      repeat (3) @(negedge clk);
    end
    preload[2][CODE_ERRORS]     = 32'h0000_FFF0;
    preload[2][PROTOCOL_ERRORS] = 32'h0000_FFFE;
    preload[2][HITS]            = 32'hFFFF_FFFE;
    repeat (20) push(2, 8'h00, 1'b0, 1'b1);
    repeat (5) push(2, 8'hBC, 1'b1);
    repeat (6) push(2, 8'h55, 1'b0);
    push(2, 8'h1C, 1'b1);
    push(2, 8'h00, 1'b0);
    push(2, 8'h00, 1'b0);
    repeat (3) begin
      logic [39:0] hit;
      hit = make_hit(tick, 0, 1'b0);
      for (int i = 4; i >= 0; i--) push(2, hit[8*i +: 8], 1'b0);
    end
    push(2, 8'h9C, 1'b1);
    quiet(100);
    expect_register(link_address(2, 8 + CODE_ERRORS), 32'h0000_FFFF);
    expect_register(link_address(2, 8 + PROTOCOL_ERRORS), 32'h0000_FFFF);
    expect_register(link_address(2, 8 + HITS), 32'h0000_0001);
    check_live(2, CODE_ERRORS);
    check_live(2, HITS);

    // A full FIFO and a sort domain in reset lose hits
    fifo_full[7] = 1'b1;
    push(7, 8'h1C, 1'b1);
    push(7, 8'h00, 1'b0);
    push(7, 8'h00, 1'b0);
    repeat (2) begin
      logic [39:0] hit;
      hit = make_hit(tick, 0, 1'b0);
      for (int i = 4; i >= 0; i--) push(7, hit[8*i +: 8], 1'b0);
    end
    push(7, 8'h9C, 1'b1);
    quiet(50);
    fifo_full[7] = 1'b0;
    sort_in_reset = 1'b1;
    push(7, 8'h1C, 1'b1);
    push(7, 8'h00, 1'b0);
    push(7, 8'h01, 1'b0);
    begin
      logic [39:0] hit;
      hit = make_hit(tick, 0, 1'b0);
      for (int i = 4; i >= 0; i--) push(7, hit[8*i +: 8], 1'b0);
    end
    push(7, 8'h9C, 1'b1);
    quiet(50);
    sort_in_reset = 1'b0;
    expect_register(link_address(7, 8 + LOST), 32'd3);
    expect_register(link_address(7, 8 + HITS), 32'd0);

    // Fiber links take fiber hits, pixel links pixel hits
    for (int j = 13; j <= 14; j++) begin
      read_register(link_address(j, 8 + HITS), hits_before[j - 13]);
      read_register(link_address(j, 8 + HIT_ERRORS), errors_before[j - 13]);
      push(j, 8'h1C, 1'b1);
      push(j, 8'h00, 1'b0);
      push(j, 8'h02, 1'b0);
      for (int kind = 0; kind < 2; kind++) begin
        logic [39:0] hit;
        hit = make_hit(tick, kind, 1'b0);
        for (int i = 4; i >= 0; i--) push(j, hit[8*i +: 8], 1'b0);
      end
      push(j, 8'h9C, 1'b1);
    end
    quiet(50);
    for (int j = 13; j <= 14; j++) begin
      expect_register(link_address(j, 8 + HITS), hits_before[j - 13] + 1);
      expect_register(link_address(j, 8 + HIT_ERRORS), errors_before[j - 13] + 1);
    end
    check("link 13 is a pixel link", dut.FIBER[13], 0);
    check("link 14 is a fiber link", dut.FIBER[14], 1);

    // LOST_FRAMES: skips of one and several frames and across the wrap
    begin
      longint base;
      push_frame(11, 16'h2000);
      quiet(50);
      read_lost(11, base);
      push_frame(11, 16'h2002);
      quiet(50);
      expect_lost("skip of one", 11, base + 1);
      push_frame(11, 16'h2008);
      quiet(50);
      expect_lost("skip of five", 11, base + 6);
      push_frame(11, 16'hFFFE);
      quiet(50);
      expect_lost("step to FFFE", 11, base + 6 + 16'hDFF5);
      push_frame(11, 16'h0002);
      quiet(50);
      expect_lost("skip across the wrap", 11, base + 6 + 16'hDFF5 + 3);
      check_live(11, LOST_FRAMES);
    end

    // LOST_FRAMES: a damaged counter byte, then d = 1 adds nothing and d = 3
    // adds two
    begin
      longint base;
      logic [31:0] errors;
      push_frame(10, 16'h0700);
      quiet(50);
      read_lost(10, base);
      read_register(link_address(10, 8 + CODE_ERRORS), errors);
      push_frame(10, 16'h0701, 1);
      push_frame(10, 16'h0702);
      quiet(50);
      expect_lost("damaged low byte, next frame", 10, base);
      expect_register(link_address(10, 8 + CODE_ERRORS), errors + 1);
      push_frame(10, 16'h0703, 0);
      push_frame(10, 16'h0706);
      quiet(50);
      expect_lost("damaged high byte, two missed", 10, base + 2);
    end

    // LOST_FRAMES: frames sent during a retrain are counted by the first
    // frame after it, without a protocol error or sync loss
    begin
      longint      base;
      logic [31:0] protocol;
      logic [31:0] losses;
      push_frame(10, 16'h0800);
      quiet(50);
      read_lost(10, base);
      read_register(link_address(10, 8 + PROTOCOL_ERRORS), protocol);
      read_register(link_address(10, 8 + SYNC_LOSSES), losses);
      write_register(link_address(10, 1), 32'd3);
      repeat (50) @(posedge clk);
      for (int f = 1; f <= 5; f++) push_frame(10, 16'h0800 + 16'(f));
      quiet(50);
      wait_synced(10, 60000);
      push_frame(10, 16'h0806);
      quiet(50);
      expect_lost("five frames during a retrain", 10, base + 5);
      expect_register(link_address(10, 8 + PROTOCOL_ERRORS), protocol);
      expect_register(link_address(10, 8 + SYNC_LOSSES), losses);
    end

    // LOST_FRAMES: a sync loss from 4096 symbols without K28.5, in a run of
    // back-to-back frames. Every frame after 0600 is either counted in
    // FRAMES or in LOST_FRAMES.
    begin
      longint      base;
      longint      after;
      logic [31:0] frames;
      logic [31:0] frames_after;
      logic [31:0] losses;
      logic [15:0] last = 16'h0600 + 16'd1100;
      push_frame(12, 16'h0600);
      quiet(50);
      read_lost(12, base);
      read_register(link_address(12, 8 + FRAMES), frames);
      read_register(link_address(12, 8 + SYNC_LOSSES), losses);
      for (int f = 1; f <= 1100; f++) push_frame(12, 16'h0600 + 16'(f));
      quiet(50);
      wait_synced(12, 200000);
      push_frame(12, last + 16'd50);
      quiet(50);
      read_lost(12, after);
      read_register(link_address(12, 8 + FRAMES), frames_after);
      expect_register(link_address(12, 8 + SYNC_LOSSES), losses + 1);
      $display("link 12 sync loss: %0d frames in FRAMES, %0d in LOST_FRAMES", frames_after - frames,
               after - base);
      check("link 12 frames missed in the sync loss", after - base > 50, 1);
      check("link 12 frames counted in FRAMES or LOST_FRAMES",
            (after - base) + longint'(frames_after - frames), 1100 + 50);
      check_live(12, LOST_FRAMES);
    end

    // LOST_FRAMES: live reads and snapshots while every frame of a run adds
    // one, so that some meet the second step of an add
    begin
      bit          streaming = 1'b1;
      longint      taken;
      fork
        begin
          for (int f = 0; f < 600; f++) push_frame(13, 16'h3000 + 16'(2 * f));
          quiet(50);
          streaming = 1'b0;
        end
        begin
          int n = 0;
          while (streaming) begin
            check_live(13, LOST_FRAMES);
            if (n % 4 == 0) begin
              pulse_snapshot(taken);
              check_snapshot(taken, 2, '{13});
            end
            repeat (n % 7) @(posedge clk);
            n++;
          end
        end
      join
    end

    // LOST_FRAMES near saturation, preloaded for the test only by writing
    // the link's count register from the testbench
    begin
      longint copy;
      push_frame(3, 16'h0100);
      quiet(50);
      @(negedge clk);
      dut.link[3].lost_count = 32'hFFFF_FF00;
      preload[3][LOST_FRAMES] = 64'hFFFF_FF00 - count_now[3][LOST_FRAMES];
      push_frame(3, 16'h0110);
      quiet(50);
      expect_lost("below the limit", 3, 64'hFFFF_FF0F);
      push_frame(3, 16'h0200);
      quiet(50);
      expect_lost("one below the limit", 3, 64'hFFFF_FFFE);
      push_frame(3, 16'h0203);
      quiet(50);
      expect_lost("saturated", 3, 64'hFFFF_FFFF);
      check_live(3, LOST_FRAMES);
      pulse_snapshot(copy);
      repeat (20) @(posedge clk);
      expect_register(link_address(3, 8'h33), 32'hFFFF_FFFF);
      push_frame(3, 16'h0205);
      quiet(50);
      expect_lost("held at the limit", 3, 64'hFFFF_FFFF);

      // CLEAR clears the count and keeps the snapshot copy and the expected
      // counter
      write_register(BASE + 32'hF83, 32'd1);
      repeat (30) @(posedge clk);
      for (int j = 0; j < LINKS; j++)
        for (int k = 0; k < TRACKED; k++) begin
          count_now[j][k] = 0;
          preload[j][k]   = 0;
        end
      expect_lost("after CLEAR", 3, 0);
      expect_register(link_address(3, 8'h33), 32'hFFFF_FFFF);
      push_frame(3, 16'h0208);
      quiet(50);
      expect_lost("first frame after CLEAR", 3, 2);
      pulse_snapshot(copy);
      repeat (20) @(posedge clk);
      expect_register(link_address(3, 8'h33), 32'd2);
      check_snapshot(copy, 2, '{3, 11});
    end

    // Disable and retrain
    push_frame(9, 16'h3000);
    quiet(50);
    write_register(link_address(9, 1), 32'd0);
    repeat (10) @(posedge clk);
    expect_register(link_address(9, 0), {16'h0000, 7'd112, 7'd0, 1'b0, 1'b0});
    expect_register(link_address(9, 1), 32'd0);
    write_register(link_address(9, 1), 32'd1);
    repeat (30) @(posedge clk);
    read_register(link_address(9, 0), data);
    check("link 9 training after enable", data[1:0], 2'b10);
    repeat (30000) @(posedge clk);
    expect_register(link_address(9, 0), {16'h0000, 7'd112, 7'd56, 1'b0, 1'b1});
    expect_register(link_address(9, 8 + SYNC_LOSSES), 32'd0);

    // A disabled link forgets the expected counter
    begin
      longint base;
      read_lost(9, base);
      push_frame(9, 16'h7000);
      quiet(50);
      expect_lost("first frame after enable", 9, base);
      push_frame(9, 16'h7003);
      quiet(50);
      expect_lost("skip after enable", 9, base + 2);
    end

    // An rx domain reset keeps LOST_FRAMES and forgets the expected counter
    begin
      longint base;
      push_frame(11, 16'h4000);
      quiet(50);
      read_lost(11, base);
      @(negedge clk);
      rst = 1'b1;
      repeat (10) @(negedge clk);
      rst = 1'b0;
      wait_synced(11, 60000);
      expect_lost("after an rx reset", 11, base);
      push_frame(11, 16'h9000);
      quiet(50);
      expect_lost("first frame after an rx reset", 11, base);
      push_frame(11, 16'h9002);
      quiet(50);
      expect_lost("skip after an rx reset", 11, base + 1);
      check_live(11, LOST_FRAMES);
    end

    check("no accumulator wrapped", overflows, 0);
    check("no lost frames gap in a high step", lost_overlaps, 0);
    check("snapshots met a high step", lost_late_copies > 0, 1);
    check("live reads met a high step", lost_blanked_read > 0, 1);
    $display("lost frames: %0d snapshots and %0d read cycles met a high step", lost_late_copies,
             lost_blanked_read);
    check("longest answer within 8 cycles", longest_answer <= 8, 1);
    $display("longest answer %0d cycles", longest_answer);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
