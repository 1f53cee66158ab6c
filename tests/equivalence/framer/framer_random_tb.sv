// ============================================================================
// framer_random_tb.sv
// Random stimulus for the framer miter
// ============================================================================

module framer_random_tb;

  parameter int DESKEW_SLOTS = 4;
  parameter int GAP_SLOTS    = 2;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        por = 1'b1;
  logic        line_cut = 1'b0;
  logic [47:0] now = '0;
  logic        now_epoch = 1'b0;
  logic        now_valid = 1'b0;
  logic        fifo_valid = 1'b0;
  logic [35:0] fifo_data = '0;

  framer_miter #(
    .DESKEW_SLOTS (DESKEW_SLOTS),
    .GAP_SLOTS    (GAP_SLOTS)
  ) miter (
    .clk        (clk),
    .rst        (rst),
    .por        (por),
    .line_cut   (line_cut),
    .now        (now),
    .now_epoch  (now_epoch),
    .now_valid  (now_valid),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data)
  );

  always #4 clk = !clk;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int unsigned cycles;
  int unsigned seed;
  int unsigned reset_left;
  int unsigned cut_left;
  int unsigned invalid_left;
  int unsigned mismatches;
  int unsigned counts [7];
  logic [35:0] word;
  logic        popped = 1'b0;

  // A word near the current frame, so that hits fall on both sides of the
  // deadline and markers open, skip and close frames
  function automatic logic [35:0] draw_word();
    logic [3:0] frame;
    frame = now[10:7] + 4'($urandom_range(0, 2)) - 4'd1;
    if ($urandom_range(0, 9) == 0)
      return {1'b1, 1'($urandom_range(0, 1)),
              ($urandom_range(0, 15) == 0) ? !now_epoch : now_epoch,
              frame, 29'($urandom)};
    return {1'b0, 6'($urandom_range(0, 35)), 7'($urandom), 22'($urandom)};
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed))     seed   = 1;
    void'($urandom(seed));
    word = draw_word();

    repeat (3) @(negedge clk);
    por = 1'b0;
    rst = 1'b0;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Resets: soft alone, power-up with soft, line cuts
      if (reset_left != 0) begin
        reset_left--;
        if (reset_left == 0) begin
          por = 1'b0;
          rst = 1'b0;
        end
      end else if ($urandom_range(0, 3999) == 0) begin
        reset_left = $urandom_range(1, 4);
        rst        = 1'b1;
        por        = $urandom_range(0, 9) == 0;
      end

      if (cut_left != 0) begin
        cut_left--;
        line_cut = cut_left != 0;
      end else if ($urandom_range(0, 4999) == 0) begin
        cut_left = $urandom_range(2, 4);
        line_cut = 1'b1;
      end

      // Time: one tick a cycle, with rare jumps, epoch changes and gaps
      now = now + 1'b1;
      if ($urandom_range(0, 999) == 0)
        now = ($urandom_range(0, 1) == 0) ? 48'($urandom_range(0, 4095))
                                          : {16'($urandom), 32'($urandom)};
      if ($urandom_range(0, 2999) == 0)
        now_epoch = !now_epoch;
      if (invalid_left != 0)
        invalid_left--;
      else if ($urandom_range(0, 4999) == 0)
        invalid_left = $urandom_range(1, 20);
      now_valid = invalid_left == 0;

      // FIFO: the head word stays until popped
      if (popped)
        word = draw_word();
      fifo_valid = $urandom_range(0, 9) < 8;
      fifo_data  = fifo_valid ? word : 36'($urandom);
    end

    $display("%0d cycles, seed %0d, %0d mismatching cycles", cycles, seed, mismatches);
    $display("sent %0d deadline %0d epoch %0d frame %0d flush %0d, resets %0d, line cuts %0d",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6]);
    if (mismatches != 0)
      $display("FAIL outputs differ");
    else if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0 || counts[3] == 0 || counts[4] == 0)
      $display("FAIL an event class never occurred");
    else
      $display("PASS outputs equal");
    $finish;
  end

  // ===========================================================================
  // Comparison
  // ===========================================================================

  always @(posedge clk)
    popped <= fifo_valid && miter.pop[0];

  always @(posedge clk)
    if (miter.started) begin
      if (miter.pop[0] != miter.pop[1] || miter.symbols[0] != miter.symbols[1]
          || miter.events[0] != miter.events[1]) begin
        if (mismatches < 5)
          $display("mismatch at %0t: pop %b/%b symbols %h/%h events %b/%b", $time,
                   miter.pop[0], miter.pop[1], miter.symbols[0], miter.symbols[1],
                   miter.events[0], miter.events[1]);
        mismatches++;
      end
      for (int i = 0; i < 5; i++)
        counts[i] += 32'(miter.events[0][i]);
    end

  always @(posedge rst)      counts[5]++;
  always @(posedge line_cut) counts[6]++;

endmodule
