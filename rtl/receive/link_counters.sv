// ============================================================================
// link_counters.sv
// Per-link event counters in distributed RAM
// ============================================================================

module link_counters #(
  parameter int                  COUNTERS = 11,
  parameter logic [COUNTERS-1:0] SATURATE = '0,
  parameter logic [COUNTERS-1:0] FAST     = '0
) (
  input  logic                clk,
  input  logic                counter_reset,

  input  logic [COUNTERS-1:0] events,
  input  logic                take_snapshot,

  input  logic                plan,
  input  logic [3:0]          plan_index,
  input  logic [3:0]          plan_base_index,
  input  logic                plan_fold,
  input  logic                plan_chain,
  output logic [31:0]         visit_sum,

  input  logic [3:0]          snapshot_index,
  output logic [31:0]         snapshot_word
);

  localparam int          FAST_WIDTH     = 5;
  localparam int          SLOW_WIDTH     = 2;
  localparam logic [15:0] SATURATE_WORDS = 16'(SATURATE);

  // ==========================================================================
  // Visit stages
  // ==========================================================================

  // The plan arrives from a register of the side, and every link keeps its
  // own choice and visit stages behind it. No visit is ever planned while a
  // clear is applied, so counter_reset only matters at power-up, where it
  // gives these registers a defined value.
  logic       choose;
  logic [3:0] choose_index;
  logic [3:0] choose_base_index;
  logic       choose_fold;
  logic       choose_chain;
  logic       visit;
  logic [3:0] visit_index;
  logic       visit_fold;

  always_ff @(posedge clk) begin
    choose            <= plan && !counter_reset;
    choose_index      <= plan_index;
    choose_base_index <= plan_base_index;
    choose_fold       <= plan_fold;
    choose_chain      <= plan_chain;
    visit             <= choose && !counter_reset;
    visit_index       <= choose_index;
    visit_fold        <= choose_fold;
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Each counter is a 32-bit word in the live RAM plus a small accumulator of
  // events not yet added. The side visits one counter per cycle. The visit is
  // chosen in one cycle, which moves the accumulator into an addend register
  // and reads the RAM word, and performed in the next, which adds the two and
  // writes the sum. A visit after a snapshot folds the snapshot accumulator
  // instead and writes the sum to the snapshot RAM as well. Word 15 is never
  // written and reads as zero, which is how a cleared counter is visited. A
  // fast counter sees at most one event in two cycles and is visited at least
  // every fifteen cycles, twice that across a fold. Snapshots at their
  // closest spacing leave one planned visit in three cycles, a visit of each
  // counter every 33, so five bits still hold its events. The testbench
  // checks that neither accumulator wraps.

  // The snapshot accumulator is emptied by the fold that takes it. A snapshot
  // that finds it not yet folded adds the live accumulator to it, so the
  // next fold brings the word up to the later snapshot, which is then taken
  // at once. Between them the two accumulators still hold only the events
  // since the counter's last visit. A visit chosen in the cycle of a
  // snapshot has already taken the live accumulator into its addend, and the
  // snapshot accumulator of that counter is then empty. A fold chosen in that
  // cycle takes a zero addend instead of the snapshot accumulator, which
  // keeps the gating off the adders. Its write is overwritten by the fold of
  // the new snapshot before anything reads it.
  logic [FAST_WIDTH-1:0] pending  [16];
  logic [FAST_WIDTH-1:0] captured [16];

  for (genvar k = 0; k < 16; k++) begin : accumulator
    if (k < COUNTERS) begin : used
      localparam int WIDTH = FAST[k] ? FAST_WIDTH : SLOW_WIDTH;

      logic [WIDTH-1:0] count;
      logic [WIDTH-1:0] count_at_snapshot;
      logic             visited;
      logic             folded;

      assign visited = choose && !choose_fold && choose_index == 4'(k);
      assign folded  = choose && choose_fold && choose_index == 4'(k);

      always_ff @(posedge clk)
        if (counter_reset)
          count <= '0;
        else if (take_snapshot || visited)
          count <= WIDTH'(events[k]);
        else
          count <= count + WIDTH'(events[k]);

      always_ff @(posedge clk)
        if (counter_reset)
          count_at_snapshot <= '0;
        else if (take_snapshot)
          count_at_snapshot <= visited ? '0 : count_at_snapshot + count;
        else if (folded)
          count_at_snapshot <= '0;

      assign pending[k]  = FAST_WIDTH'(count);
      assign captured[k] = FAST_WIDTH'(count_at_snapshot);
    end else begin : unused
      assign pending[k]  = '0;
      assign captured[k] = '0;
    end
  end

  // ==========================================================================
  // Visit
  // ==========================================================================

  logic [31:0] live     [16];
  logic [31:0] snapshot [16];

  initial
    for (int i = 0; i < 16; i++) begin
      live[i]     = '0;
      snapshot[i] = '0;
    end

  // A chained visit follows a visit of the same counter in the previous
  // cycle, so its RAM word was read before that visit wrote it back. The side
  // points it at a word that still holds the previous visit's base, and the
  // previous visit's addend is added as well.
  logic [FAST_WIDTH-1:0] addend;
  logic [FAST_WIDTH-1:0] chain_addend;
  logic [FAST_WIDTH:0]   visit_addend;
  logic [31:0]           base;

  always_ff @(posedge clk) begin
    if (choose)
      addend <= !choose_fold     ? pending[choose_index]
              : take_snapshot    ? '0
              :                    captured[choose_index];
    chain_addend <= choose_chain ? addend : '0;
    base         <= live[choose_base_index];
  end

  assign visit_addend = {1'b0, addend} + {1'b0, chain_addend};

  logic [31:0] total;
  logic        saturating;
  logic        carry;

  assign total      = base + 32'(visit_addend);
  assign saturating = SATURATE_WORDS[visit_index];
  assign carry      = total[16];

  // A saturating word never exceeds 16 bits, so bits 31:17 of its sum are
  // zero and bit 16 is its carry
  assign visit_sum = {total[31:17], carry && !saturating, total[15:0] | {16{carry && saturating}}};

  always_ff @(posedge clk)
    if (visit) begin
      live[visit_index] <= visit_sum;
      if (visit_fold)
        snapshot[visit_index] <= visit_sum;
    end

  assign snapshot_word = snapshot[snapshot_index];

endmodule
