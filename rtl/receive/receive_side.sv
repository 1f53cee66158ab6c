// ============================================================================
// receive_side.sv
// Eighteen link receivers with counters and registers
// ============================================================================

module receive_side #(
  parameter int SIDE   = 0,
  parameter int LINKS  = 18,
  parameter int GROUPS = (LINKS + 2) / 3
) (
  input  logic                    clk,
  input  logic                    rst,
  // Copies of rst, one for each link, so that no one net reaches every link
  input  logic [LINKS-1:0]        link_rst,
  input  logic                    por,
  // Copies of por, one for each group of links, whose links share their
  // counter clears
  input  logic [GROUPS-1:0]       group_por,

  input  logic [LINKS*4-1:0]      rx_bits,
  output logic [LINKS-1:0]        delay_load_n,
  output logic [LINKS-1:0]        delay_move,
  output logic [LINKS-1:0]        delay_direction,

  input  logic [GROUPS-1:0][15:0] now,
  input  logic [GROUPS-1:0]       now_young,
  input  logic [GROUPS-1:0]       now_epoch,
  input  logic [GROUPS-1:0]       now_valid,
  input  logic                    snapshot,
  input  logic                    sort_in_reset,

  output logic [LINKS-1:0]        fifo_write,
  output logic [LINKS*36-1:0]     fifo_data,
  input  logic [LINKS-1:0]        fifo_full,

  input  logic                    bus_request,
  input  logic                    bus_write,
  input  logic [14:0]             bus_address,
  // Every writable register here is at most nine bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             bus_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    bus_done,
  output logic [31:0]             bus_read_data
);

  function automatic logic [LINKS-1:0] fiber_links();
    logic [LINKS-1:0] mask;
    for (int i = 0; i < LINKS; i++) begin
      int link;
      link    = 18 * SIDE + i;
      mask[i] = (link >= 14 && link <= 17) || (link >= 32 && link <= 35);
    end
    return mask;
  endfunction

  localparam logic [LINKS-1:0] FIBER = fiber_links();
  localparam int               GROUP = (LINKS + GROUPS - 1) / GROUPS;

  // ==========================================================================
  // Counter and register map
  // ==========================================================================

  localparam int COUNTERS = 11;

  localparam int CODE_ERRORS      = 0;
  localparam int DISPARITY_ERRORS = 1;
  localparam int PROTOCOL_ERRORS  = 2;
  localparam int SYNC_LOSSES      = 3;
  localparam int FRAMES           = 4;
  localparam int HIT_ERRORS       = 5;
  localparam int PRE_RESET        = 6;
  localparam int LATE             = 7;
  localparam int EARLY            = 8;
  localparam int LOST             = 9;
  localparam int HITS             = 10;

  localparam logic [COUNTERS-1:0] SATURATE = 11'b011_1110_1111;
  localparam logic [COUNTERS-1:0] FAST     = 11'b000_0001_0111;

  localparam logic [6:0] LINK_STATUS     = 7'h00;
  localparam logic [6:0] LINK_CONTROL    = 7'h01;
  localparam logic [6:0] COUNTER_FIRST   = 7'h08;
  localparam logic [6:0] COUNTER_LAST    = 7'h12;
  localparam logic [6:0] SNAPSHOT_FIRST  = 7'h28;
  localparam logic [6:0] SNAPSHOT_LAST   = 7'h32;
  localparam logic [6:0] LOST_FRAMES     = 7'h13;
  localparam logic [6:0] LOST_SNAPSHOT   = 7'h33;
  localparam logic [4:0] DOMAIN_INDEX    = 5'd31;
  localparam logic [6:0] TRAIN_STEP      = 7'h00;
  localparam logic [6:0] TRAIN_DWELL     = 7'h01;
  localparam logic [6:0] SYNC_LOSS_LIMIT = 7'h02;
  localparam logic [6:0] CLEAR           = 7'h03;

  localparam logic [2:0] DOMAIN = 3'(SIDE + 1);

  // ==========================================================================
  // Bus decode
  // ==========================================================================

  logic        request_1;
  logic        write_1;
  logic [14:0] address_1;
  logic [8:0]  data_1;
  logic        walk_1;
  logic        domain_1;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_1 <= 1'b0;
    else     request_1 <= bus_request;

  // walk_1 and domain_1 decode a walk table offset and the domain registers
  // of this domain ahead, which takes the decode out of the links' walk
  // strobes and the domain register reads
  always_ff @(posedge clk)
    if (bus_request) begin
      write_1   <= bus_write;
      address_1 <= bus_address;
      data_1    <= bus_write_data[8:0];
      walk_1    <= bus_address[14:12] == DOMAIN && bus_address[6:5] == 2'b11;
      domain_1  <= bus_address[14:12] == DOMAIN && bus_address[11:7] == DOMAIN_INDEX;
    end

  logic [4:0] index_1;
  logic [6:0] offset_1;
  logic       link_hit;
  logic       domain_hit;
  logic       read_1;
  logic       write_hit_1;

  assign index_1    = address_1[11:7];
  assign offset_1   = address_1[6:0];
  // The rx reset clears request_1 through a path that is not timed, and the
  // domain register strobes below are kept through it, so the decode takes
  // the reset itself as well
  assign link_hit   = request_1 && !rst && address_1[14:12] == DOMAIN && index_1 < 5'(LINKS);
  assign domain_hit = request_1 && !rst && domain_1;
  assign read_1     = !write_1;

  logic is_status;
  logic is_control;
  logic is_walk;
  logic is_step;
  logic is_dwell;
  logic is_limit;
  logic is_clear;

  assign is_status   = link_hit && offset_1 == LINK_STATUS;
  assign is_control  = link_hit && offset_1 == LINK_CONTROL;
  assign is_walk     = link_hit && offset_1[6:5] == 2'b11;
  assign is_step     = domain_hit && offset_1 == TRAIN_STEP;
  assign is_dwell    = domain_hit && offset_1 == TRAIN_DWELL;
  assign is_limit    = domain_hit && offset_1 == SYNC_LOSS_LIMIT;
  assign is_clear    = domain_hit && offset_1 == CLEAR;

  assign write_hit_1 = write_1 && (is_control || is_walk || is_step || is_dwell || is_limit || is_clear);

  // ==========================================================================
  // Domain registers
  // ==========================================================================

  // Writes take effect from registered strobes, a cycle after the decode,
  // while data_1 still holds the access. The registers reach every link, so
  // this keeps the decode away from wherever they are placed.
  logic       step_write;
  logic       dwell_write;
  logic       limit_write;
  logic       control_write;
  logic       clear_request;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      step_write    <= 1'b0;
      dwell_write   <= 1'b0;
      limit_write   <= 1'b0;
      control_write <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      step_write    <= write_1 && is_step;
      dwell_write   <= write_1 && is_dwell;
      limit_write   <= write_1 && is_limit;
      control_write <= write_1 && is_control;
      clear_request <= write_1 && is_clear;
    end

  logic [4:0] train_step;
  logic [3:0] train_dwell;
  logic [8:0] sync_loss_limit;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      train_step      <= 5'd4;
      train_dwell     <= 4'd10;
      sync_loss_limit <= 9'd16;
    end else begin
      if (step_write)  train_step      <= data_1[4:0];
      if (dwell_write) train_dwell     <= data_1[3:0];
      if (limit_write) sync_loss_limit <= data_1[8:0];
    end

  // Values outside the documented ranges are clamped, not rejected
  logic [4:0] step_used;
  logic [3:0] dwell_used;
  logic [7:0] loss_threshold;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      step_used      <= 5'd4;
      dwell_used     <= 4'd10;
      loss_threshold <= 8'd15;
    end else begin
      step_used      <= train_step == '0 ? 5'd1 : train_step > 5'd16 ? 5'd16 : train_step;
      dwell_used     <= train_dwell < 4'd4 ? 4'd4 : train_dwell > 4'd14 ? 4'd14 : train_dwell;
      loss_threshold <= sync_loss_limit == '0 ? 8'd0
                      : sync_loss_limit > 9'd256 ? 8'd255 : 8'(sync_loss_limit - 1'b1);
    end

  // ==========================================================================
  // Counter visits
  // ==========================================================================

  // One counter of every link is visited per cycle, in turn, or out of turn
  // for a bus read. A visit is planned here, sent to the links from a
  // register, chosen there in the next cycle, which moves each link's
  // accumulator into its addend register and reads the RAM word, and
  // performed in the cycle after, which adds and writes the word back. A
  // clear waits until every counter has been folded after the previous
  // snapshot, at most about a dozen cycles. It is decided in one cycle and
  // applied to the accumulators of every link in the next, and no visit is
  // planned in either cycle.

  // A snapshot is taken at once, even during a counter read. It is decided
  // and applied in the same way, but visits go on. Those planned in these
  // two cycles are chosen after the accumulators have been taken, so they
  // are folds, and each of them counts as its counter's fold of the new
  // snapshot. The one exception is a visit chained to a fold planned in the
  // cycle before, which brings its counter up to date, so that a live read
  // still answers from the next visit.

  logic [3:0]          engine_index;
  logic [COUNTERS-1:0] fold_pending;
  logic [COUNTERS-1:0] cleared;
  logic                snapshot_wait;
  logic                clear_wait;

  logic                force_visit;
  logic                force_read;
  logic                snapshot_seen;
  logic                snapshot_decided;
  logic                clear_decided;
  logic                take_snapshot;
  logic                do_clear;
  logic                plan;
  logic [3:0]          plan_index;
  logic [3:0]          plan_base_index;
  logic                plan_fold;
  logic                plan_cleared;
  logic                plan_chain;
  logic                engine_cleared;
  logic                read_cleared;
  logic                engine_pending;
  logic                read_pending;
  logic                engine_chain;
  logic                read_chain;

  logic                send;
  logic [3:0]          send_index;
  logic [3:0]          send_base_index;
  logic                send_fold;
  logic                send_cleared;
  logic                send_chain;

  logic                counter_read;
  logic                read_snapshot;
  logic [3:0]          read_index;

  // fold_pending is all zero when it was zero last cycle and no snapshot
  // was decided or applied then, which keeps the eleven-bit compare out of
  // this cycle.
  logic                folds_done;

  // A visit of the counter sent in the previous cycle is chained. It reads
  // the word that still holds that visit's base, which is word 15 after a
  // visit of a cleared counter.
  // The engine is kept through an rx reset. The read sequence and the time
  // copy that drive it are cleared through a path that is not timed, so
  // their outputs are taken through the reset itself.
  assign force_visit      = force_read && !rst;
  assign snapshot_seen    = snapshot && !rst;

  assign snapshot_decided = (snapshot_seen || snapshot_wait) && !take_snapshot && !do_clear;
  assign clear_decided    = (clear_request || clear_wait) && folds_done && !force_visit
                            && !take_snapshot && !do_clear && !snapshot_decided;
  assign plan             = !clear_decided && !do_clear;
  assign plan_index       = force_visit ? read_index : engine_index;
  assign plan_cleared     = force_visit ? read_cleared : engine_cleared;
  assign plan_chain       = force_visit ? read_chain : engine_chain;
  assign plan_base_index  = plan_cleared || (plan_chain && send_cleared) ? 4'd15 : plan_index;
  assign plan_fold        = (force_visit ? read_pending : engine_pending) || snapshot_decided
                            || (take_snapshot && !plan_chain);

  // Both candidates are looked up side by side and chosen last, which keeps
  // the forced visit off the lookups
  assign engine_cleared   = cleared[engine_index];
  assign read_cleared     = cleared[read_index];
  assign engine_pending   = fold_pending[engine_index];
  assign read_pending     = fold_pending[read_index];
  assign engine_chain     = send && send_index == engine_index;
  assign read_chain       = send && send_index == read_index;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      engine_index      <= '0;
      fold_pending      <= '0;
      cleared           <= '1;
      snapshot_wait     <= 1'b0;
      clear_wait        <= 1'b0;
      folds_done        <= 1'b1;
      take_snapshot     <= 1'b0;
      do_clear          <= 1'b0;
      send              <= 1'b0;
      send_index        <= '0;
      send_base_index   <= '0;
      send_fold         <= 1'b0;
      send_cleared      <= 1'b0;
      send_chain        <= 1'b0;
    end else begin
      take_snapshot <= snapshot_decided;
      do_clear      <= clear_decided;
      folds_done    <= fold_pending == '0 && !snapshot_decided && !take_snapshot;
      snapshot_wait <= (snapshot_seen || snapshot_wait) && !snapshot_decided;
      clear_wait    <= (clear_request || clear_wait) && !clear_decided;

      send            <= plan;
      send_index      <= plan_index;
      send_base_index <= plan_base_index;
      send_fold       <= plan_fold;
      send_cleared    <= plan_cleared;
      send_chain      <= plan_chain;

      if (plan) begin
        fold_pending[plan_index] <= 1'b0;
        cleared[plan_index]      <= 1'b0;
        if (!force_visit)
          engine_index <= engine_index == 4'(COUNTERS - 1) ? '0 : engine_index + 1'b1;
      end
      if (take_snapshot) begin
        fold_pending <= '1;
        if (send)
          fold_pending[send_index] <= 1'b0;
        fold_pending[plan_index] <= 1'b0;
      end
      if (do_clear)
        cleared <= '1;
    end

  // ==========================================================================
  // Engine copies
  // ==========================================================================

  // The visit sent to the links, the snapshot and the clear reach every
  // accumulator of every link, so each group of links takes its own copy of
  // them. keep stops synthesis from merging copies that share their input.
  logic [GROUPS-1:0]      group_send;
  logic [GROUPS-1:0][3:0] group_index;
  logic [GROUPS-1:0][3:0] group_base_index;
  logic [GROUPS-1:0]      group_fold;
  logic [GROUPS-1:0]      group_chain;
  logic [GROUPS-1:0]      group_snapshot;
  logic [GROUPS-1:0]      group_clear;

  for (genvar g = 0; g < GROUPS; g++) begin : engine_copy
    logic       copy_send;
    logic [3:0] copy_index;
    logic [3:0] copy_base_index;
    logic       copy_fold;
    logic       copy_chain;
    logic       copy_snapshot;
    logic       copy_clear;

    (* keep *)
    always_ff @(posedge clk or posedge por)
      if (por) begin
        copy_send       <= 1'b0;
        copy_index      <= '0;
        copy_base_index <= '0;
        copy_fold       <= 1'b0;
        copy_chain      <= 1'b0;
        copy_snapshot   <= 1'b0;
        copy_clear      <= 1'b0;
      end else begin
        copy_send       <= plan;
        copy_index      <= plan_index;
        copy_base_index <= plan_base_index;
        copy_fold       <= plan_fold;
        copy_chain      <= plan_chain;
        copy_snapshot   <= snapshot_decided;
        copy_clear      <= clear_decided;
      end

    assign group_send[g]       = copy_send;
    assign group_index[g]      = copy_index;
    assign group_base_index[g] = copy_base_index;
    assign group_fold[g]       = copy_fold;
    assign group_chain[g]      = copy_chain;
    assign group_snapshot[g]   = copy_snapshot;
    assign group_clear[g]      = copy_clear;
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // A counter read starts from the bus request itself, a cycle ahead of the
  // other registers, so that a read behind a fold still answers in time.
  logic [4:0]       request_index;
  logic [6:0]       request_offset;
  logic             request_link;
  logic             request_counter;
  logic             request_snapshot;

  assign request_index    = bus_address[11:7];
  assign request_offset   = bus_address[6:0];
  assign request_link     = bus_request && !bus_write && bus_address[14:12] == DOMAIN
                            && request_index < 5'(LINKS);
  assign request_counter  = request_link && request_offset >= COUNTER_FIRST
                            && request_offset <= COUNTER_LAST;
  assign request_snapshot = request_link && request_offset >= SNAPSHOT_FIRST
                            && request_offset <= SNAPSHOT_LAST;

  logic [LINKS-1:0] link_select;
  logic             capture_status;
  logic             capture_control;
  logic             capture_count;
  logic             capture_snapshot;
  logic             read_visit;
  logic [31:0]      domain_capture;
  logic             domain_captured;

  // A counter read forces visits of its counter until one is performed that
  // answers it: a visit that is not a fold for a live read, and for a
  // snapshot read a fold, whose sum is the copy, or any other visit, after
  // which the snapshot RAM holds the copy. The answer is recognized when the
  // visit is sent and registered, a cycle ahead of the links' choice, so that
  // every link receives it as a register in the cycle of the visit. A fold
  // sent while a snapshot is decided is chosen as it is applied and adds
  // nothing, so it answers no read.
  logic answer_count;
  logic answer_snapshot;
  logic capture_any;
  logic answer_count_next;
  logic answer_snapshot_next;
  logic counter_read_next;

  assign read_visit           = counter_read && !capture_any && send && send_index == read_index
                                && !(snapshot_decided && send_fold);
  assign capture_any          = answer_count || answer_snapshot;
  assign answer_count_next    = read_visit && send_fold == read_snapshot;
  assign answer_snapshot_next = read_visit && read_snapshot && !send_fold;
  assign counter_read_next    = request_counter || request_snapshot
                                || (counter_read && !capture_any);

  // force_read is counter_read && !capture_any, registered from their next
  // values to keep it out of the plan's path
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      answer_count     <= 1'b0;
      answer_snapshot  <= 1'b0;
      force_read       <= 1'b0;
      capture_count    <= 1'b0;
      capture_snapshot <= 1'b0;
    end else begin
      answer_count     <= answer_count_next;
      answer_snapshot  <= answer_snapshot_next;
      force_read       <= counter_read_next && !(answer_count_next || answer_snapshot_next);
      capture_count    <= answer_count;
      capture_snapshot <= answer_snapshot;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      counter_read    <= 1'b0;
      read_snapshot   <= 1'b0;
      read_index      <= '0;
      link_select     <= '0;
      capture_status  <= 1'b0;
      capture_control <= 1'b0;
      domain_capture  <= '0;
      domain_captured <= 1'b0;
    end else begin
      capture_status  <= request_1 && read_1 && is_status;
      capture_control <= request_1 && read_1 && is_control;
      domain_captured <= request_1 && read_1 && (is_step || is_dwell || is_limit);
      domain_capture  <= '0;
      if (request_1 && read_1) begin
        if (is_step)  domain_capture <= 32'(train_step);
        if (is_dwell) domain_capture <= 32'(train_dwell);
        if (is_limit) domain_capture <= 32'(sync_loss_limit);
      end

      if (bus_request) begin
        link_select <= '0;
        link_select[request_index] <= 1'b1;
      end

      counter_read <= counter_read_next;
      if (request_counter || request_snapshot) begin
        read_snapshot <= request_snapshot;
        read_index    <= 4'(request_offset[4:0] - 5'd8);
      end
    end

  // ==========================================================================
  // Lost frames reads
  // ==========================================================================

  // LOST_FRAMES is kept in registers of its own in each link, because a frame
  // can add up to 65,535 at once. A read selects the link's live value or
  // copy straight into the read data, timed like a status read.
  logic lost_read;
  logic lost_copy_read;
  logic lost_window;
  logic lost_captured;
  logic lost_answer;
  logic lost_merge;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost_read      <= 1'b0;
      lost_copy_read <= 1'b0;
      lost_window    <= 1'b0;
      lost_captured  <= 1'b0;
      lost_answer    <= 1'b0;
      lost_merge     <= 1'b0;
    end else begin
      lost_read      <= request_1 && read_1 && link_hit && offset_1 == LOST_FRAMES;
      lost_copy_read <= request_1 && read_1 && link_hit && offset_1 == LOST_SNAPSHOT;
      lost_window    <= request_1 && read_1 && link_hit && offset_1 == LOST_FRAMES || lost_read;
      lost_captured  <= lost_read || lost_copy_read;
      lost_answer    <= lost_captured;
      lost_merge     <= lost_answer;
    end

  // ==========================================================================
  // Links
  // ==========================================================================

  logic [31:0] link_word [LINKS];
  logic [LINKS-1:0] walk_done;
  logic [LINKS-1:0] lost_full;

  for (genvar j = 0; j < LINKS; j++) begin : link
    localparam int G = j / GROUP;

    // This link's copy of the rx domain reset and its group's copy of the
    // power-up reset
    logic link_reset;
    logic link_power_up;

    assign link_reset    = link_rst[j];
    assign link_power_up = group_por[G];

    // Control
    logic enable;
    logic retrain;
    logic walk_write;
    logic walk_read;

    always_ff @(posedge clk or posedge link_power_up)
      if (link_power_up) begin
        enable  <= 1'b1;
        retrain <= 1'b0;
      end else begin
        retrain <= control_write && index_1 == 5'(j) && data_1[1];
        if (control_write && index_1 == 5'(j))
          enable <= data_1[0];
      end

    // Walk table accesses reach the link from a register, a cycle after the
    // decode, while address_1 and data_1 still hold the access. link_select
    // holds the link of the access from the same edge as address_1.
    always_ff @(posedge clk or posedge link_reset)
      if (link_reset) begin
        walk_write <= 1'b0;
        walk_read  <= 1'b0;
      end else begin
        walk_write <= request_1 && walk_1 && write_1 && link_select[j];
        walk_read  <= request_1 && walk_1 && read_1 && link_select[j];
      end

    // Receiver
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

    link_receiver receiver (
      .clk                   (clk),
      .rst                   (link_reset),
      .rx_bits               (rx_bits[4*j +: 4]),
      .delay_load_n          (delay_load_n[j]),
      .delay_move            (delay_move[j]),
      .delay_direction       (delay_direction[j]),
      .enable                (enable),
      .retrain               (retrain),
      .step_setting          (step_used),
      .dwell_setting         (dwell_used),
      .loss_setting          (loss_threshold),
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

    // Frames
    logic        hit_valid;
    logic [39:0] hit_data;
    logic        hit_damaged;
    logic        frame_event;
    logic        protocol_error_event;
    logic        lost_frames_event;
    logic [15:0] lost_frames;
    logic        time_valid;

    // The time's valid flag is registered once more in the link, which keeps
    // the route from the group's time copy off the parser's symbol decode.
    // It rises a few cycles after power-up, long before the link can have
    // trained, so link_up is the same as with the flag itself.
    always_ff @(posedge clk or posedge link_power_up)
      if (link_power_up) time_valid <= 1'b0;
      else     time_valid <= now_valid[G];

    frame_parser parser (
      .clk                  (clk),
      .rst                  (link_reset),
      .link_up              (synced && time_valid),
      .link_enabled         (enable),
      .symbol_valid         (symbol_valid),
      .symbol_data          (symbol_data),
      .symbol_is_k          (symbol_is_k),
      .symbol_error         (symbol_error),
      .hit_valid            (hit_valid),
      .hit_data             (hit_data),
      .hit_damaged          (hit_damaged),
      .frame_event          (frame_event),
      .protocol_error_event (protocol_error_event),
      .lost_frames_event    (lost_frames_event),
      .lost_frames          (lost_frames)
    );

    // Hits
    logic [4:0] walk_data;
    logic       hit_error_event;
    logic       pre_reset_event;
    logic       late_event;
    logic       early_event;
    logic       lost_event;
    logic       written_event;

    hit_decoder #(
      .FIBER (FIBER[j])
    ) decoder (
      .clk             (clk),
      .rst             (link_reset),
      .hit_valid       (hit_valid),
      .hit_data        (hit_data),
      .hit_damaged     (hit_damaged),
      .now             (now[G]),
      .now_young       (now_young[G]),
      .now_epoch       (now_epoch[G]),
      .walk_write      (walk_write),
      .walk_read       (walk_read),
      .walk_address    (offset_1[4:0]),
      .walk_write_data (data_1[4:0]),
      .walk_read_done  (walk_done[j]),
      .walk_read_data  (walk_data),
      .sort_in_reset   (sort_in_reset),
      .fifo_full       (fifo_full[j]),
      .fifo_write      (fifo_write[j]),
      .fifo_data       (fifo_data[36*j +: 36]),
      .hit_error_event (hit_error_event),
      .pre_reset_event (pre_reset_event),
      .late_event      (late_event),
      .early_event     (early_event),
      .lost_event      (lost_event),
      .written_event   (written_event)
    );

    // Counters
    logic [COUNTERS-1:0] events;
    logic [31:0]         visit_sum;
    logic [31:0]         snapshot_word;

    always_comb begin
      events                   = '0;
      events[CODE_ERRORS]      = code_error_event;
      events[DISPARITY_ERRORS] = disparity_error_event;
      events[PROTOCOL_ERRORS]  = protocol_error_event;
      events[SYNC_LOSSES]      = sync_loss_event;
      events[FRAMES]           = frame_event;
      events[HIT_ERRORS]       = hit_error_event;
      events[PRE_RESET]        = pre_reset_event;
      events[LATE]             = late_event;
      events[EARLY]            = early_event;
      events[LOST]             = lost_event;
      events[HITS]             = written_event;
    end

    // The events are registered beside the link before the accumulators,
    // which sit in the group's counter logic, away from the link's state.
    // A clear drops the registered events with the accumulators. The rx
    // reset clears the link through a path that is not timed, so its events
    // are taken through the reset itself while it is set.
    logic [COUNTERS-1:0] events_held;

    always_ff @(posedge clk)
      events_held <= (link_power_up || group_clear[G] || link_reset) ? '0 : events;

    link_counters #(
      .COUNTERS (COUNTERS),
      .SATURATE (SATURATE),
      .FAST     (FAST)
    ) counters (
      .clk              (clk),
      .counter_reset    (link_power_up || group_clear[G]),
      .events           (events_held),
      .take_snapshot    (group_snapshot[G]),
      .plan             (group_send[G]),
      .plan_index       (group_index[G]),
      .plan_base_index  (group_base_index[G]),
      .plan_fold        (group_fold[G]),
      .plan_chain       (group_chain[G]),
      .visit_sum        (visit_sum),
      .snapshot_index   (read_index),
      .snapshot_word    (snapshot_word)
    );

    // Lost frames
    logic [31:0] lost_count;
    logic        lost_saturated;
    logic        lost_carry;
    logic        lost_high;

    // The lost-frames gap and its event are registered with the other
    // events, so that every count of the link moves by the same cycle and a
    // snapshot still sees one cycle of the link. The parser holds the gap for
    // the event's cycle only, so the registered gap is zero in the cycle
    // after its event, as the carry step below needs.
    logic        lost_event_held;
    logic [15:0] lost_frames_held;

    always_ff @(posedge clk)
      if (link_power_up || group_clear[G] || link_reset) begin
        lost_event_held  <= 1'b0;
        lost_frames_held <= '0;
      end else begin
        lost_event_held  <= lost_frames_event;
        lost_frames_held <= lost_frames;
      end

    // Bit 0 of the sum only carries the carry in
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] lost_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // One 16-bit adder serves both halves of the count, which rotates by 16
    // bits on each of two steps. The gap enters in the cycle of its event
    // and the carry in the next, when the parser has cleared the gap. The
    // half below the adder carries the carry in, which keeps it in the chain.
    assign lost_sum = {1'b0, lost_count[15:0], lost_carry} + {1'b0, lost_frames_held, lost_carry};

    // The count itself wraps, and a flag that the read data applies marks
    // saturation. This keeps the carry out of the sum off the 32 count bits.
    always_ff @(posedge clk)
      if (link_power_up || group_clear[G]) begin
        lost_count     <= '0;
        lost_saturated <= 1'b0;
        lost_high      <= 1'b0;
        lost_carry     <= 1'b0;
      end else begin
        lost_high  <= lost_event_held;
        lost_carry <= lost_event_held && lost_sum[17];
        if (lost_event_held || lost_high)
          lost_count <= {lost_sum[16:1], lost_count[31:16]};
        if (lost_high && lost_sum[17])
          lost_saturated <= 1'b1;
      end

    // The halves are swapped in the cycle of the high step, so a snapshot
    // there is copied one cycle later, when the add is complete
    logic [31:0] lost_copy;
    logic        lost_copy_saturated;
    logic        lost_copy_late;

    always_ff @(posedge clk)
      if (link_power_up) begin
        lost_copy           <= '0;
        lost_copy_saturated <= 1'b0;
        lost_copy_late      <= 1'b0;
      end else begin
        lost_copy_late <= group_snapshot[G] && lost_high;
        if (group_snapshot[G] && !lost_high || lost_copy_late) begin
          lost_copy           <= lost_count;
          lost_copy_saturated <= lost_saturated;
        end
      end

    // A live read shows the count in the two cycles of its window, except in
    // a high step, and the side merges them. A gap in the cycle before is
    // what starts a high step.
    logic        lost_shown;
    logic        lost_copy_select;
    logic [31:0] lost_word;

    always_ff @(posedge clk or posedge link_reset)
      if (link_reset) begin
        lost_shown       <= 1'b0;
        lost_copy_select <= 1'b0;
      end else begin
        lost_shown       <= lost_window && link_select[j] && !lost_event_held;
        lost_copy_select <= lost_copy_read && link_select[j];
      end

    assign lost_word    = lost_shown ? lost_count : lost_copy_select ? lost_copy : '0;
    assign lost_full[j] = lost_shown && lost_saturated || lost_copy_select && lost_copy_saturated;

    // Read capture, zero unless this link answers. The answer flags are
    // registered per link, so each drives only its own link's captures.
    logic        link_count;
    logic        link_snapshot;

    always_ff @(posedge clk or posedge link_reset)
      if (link_reset) begin
        link_count    <= 1'b0;
        link_snapshot <= 1'b0;
      end else begin
        link_count    <= answer_count && link_select[j];
        link_snapshot <= answer_snapshot && link_select[j];
      end

    logic [31:0] count_capture;
    logic [31:0] snapshot_capture;
    logic [15:0] status_capture;
    logic        control_capture;

    always_ff @(posedge clk) begin
      count_capture    <= link_count ? visit_sum : '0;
      snapshot_capture <= link_snapshot ? snapshot_word : '0;
      status_capture   <= capture_status && link_select[j] ? {window, tap, training, synced} : '0;
      control_capture  <= capture_control && link_select[j] && enable;
    end

    assign link_word[j] = count_capture | snapshot_capture | {16'h0000, status_capture}
                        | {27'h0, walk_data} | {31'h0, control_capture} | lost_word;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic              captured;
  logic [31:0]       group_or   [GROUPS];
  logic [31:0]       group_word [GROUPS];
  logic [31:0]       domain_word;
  logic              gathered;
  logic [31:0]       gathered_word;
  logic              gathered_full;
  logic [31:0]       gathered_previous;
  logic              gathered_previous_full;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_or[g] = '0;
      for (int i = 0; i < GROUP; i++)
        if (g * GROUP + i < LINKS)
          group_or[g] = group_or[g] | link_word[g * GROUP + i];
    end

    gathered_word = domain_word;
    for (int g = 0; g < GROUPS; g++)
      gathered_word = gathered_word | group_word[g];
  end

  // A LOST_FRAMES read merges the two cycles of its window
  always_ff @(posedge clk) begin
    gathered_previous      <= gathered_word;
    gathered_previous_full <= gathered_full;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      captured      <= 1'b0;
      gathered      <= 1'b0;
      domain_word   <= '0;
      gathered_full <= 1'b0;
      bus_done      <= 1'b0;
      bus_read_data <= '0;
      for (int g = 0; g < GROUPS; g++)
        group_word[g] <= '0;
    end else begin
      captured <= capture_status || capture_control || capture_count || capture_snapshot
                  || lost_captured;
      gathered <= captured || domain_captured || |walk_done;

      domain_word   <= domain_capture;
      gathered_full <= |lost_full;
      for (int g = 0; g < GROUPS; g++)
        group_word[g] <= group_or[g];

      bus_done      <= gathered || (request_1 && write_hit_1);
      bus_read_data <= !gathered ? '0
                     : !lost_merge ? gathered_word
                     : gathered_word | gathered_previous | {32{gathered_full || gathered_previous_full}};
    end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && request_1) begin
      assert (link_select == LINKS'(1) << index_1)
        else $error("receive_side link select %b differs from the access to link %0d", link_select, index_1);
      assert (walk_1 == (address_1[14:12] == DOMAIN && offset_1[6:5] == 2'b11))
        else $error("receive_side walk decode differs from the access at %04h", address_1);
      assert (domain_1 == (address_1[14:12] == DOMAIN && index_1 == DOMAIN_INDEX))
        else $error("receive_side domain decode differs from the access at %04h", address_1);
    end

  for (genvar j = 0; j < LINKS; j++) begin : time_valid_check
    always_ff @(posedge clk)
      if (!por)
        assert (!link[j].synced || link[j].time_valid == now_valid[j / GROUP])
          else $error("receive_side link %0d synchronized while its time valid flag changes", j);
  end

  always_ff @(posedge clk)
    if (!rst)
      assert (force_visit == (counter_read && !capture_any))
        else $error("receive_side registered forced visit differs from the read state");

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      assert (group_send[g] == send && group_index[g] == send_index
              && group_base_index[g] == send_base_index && group_fold[g] == send_fold
              && group_chain[g] == send_chain && group_snapshot[g] == take_snapshot
              && group_clear[g] == do_clear)
        else $error("receive_side engine copy %0d differs from the engine", g);
`endif

  // The copies and decodes are also proved equal to their sources for any
  // inputs
`ifdef FORMAL
  always_ff @(posedge clk) begin
    if (!rst && request_1)
      assert (link_select == LINKS'(1) << index_1
              && walk_1 == (address_1[14:12] == DOMAIN && offset_1[6:5] == 2'b11)
              && domain_1 == (address_1[14:12] == DOMAIN && index_1 == DOMAIN_INDEX));
    if (!rst)
      assert (force_visit == (counter_read && !capture_any));
    assert (group_send == {GROUPS{send}} && group_index == {GROUPS{send_index}}
            && group_base_index == {GROUPS{send_base_index}} && group_fold == {GROUPS{send_fold}}
            && group_chain == {GROUPS{send_chain}} && group_snapshot == {GROUPS{take_snapshot}}
            && group_clear == {GROUPS{do_clear}});
  end
`endif

endmodule
