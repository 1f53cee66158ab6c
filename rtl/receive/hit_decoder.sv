// ============================================================================
// hit_decoder.sv
// Hit checks, time-walk correction and input FIFO write
// ============================================================================

module hit_decoder #(
  parameter bit FIBER = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        hit_valid,
  input  logic [39:0] hit_data,
  input  logic        hit_damaged,

  // Bit 15 of the time is not needed by the 15-bit tests
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] now,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        now_young,
  input  logic        now_epoch,

  input  logic        walk_write,
  input  logic        walk_read,
  input  logic [4:0]  walk_address,
  input  logic [4:0]  walk_write_data,
  output logic        walk_read_done,
  output logic [4:0]  walk_read_data,

  input  logic        sort_in_reset,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [35:0] fifo_data,

  output logic        hit_error_event,
  output logic        pre_reset_event,
  output logic        late_event,
  output logic        early_event,
  output logic        lost_event,
  output logic        written_event
);

  localparam logic [1:0] LINK_TYPE = FIBER ? 2'b01 : 2'b00;

  // ==========================================================================
  // Walk table
  // ==========================================================================

  // The read port serves the hit stage, and a bus read waits for a cycle in
  // which no hit is read. Hits are at least twelve cycles apart.
  logic [4:0] walk_table [32];
  logic [4:0] walk_read_address;
  logic [4:0] walk_entry;
  logic       walk_pending;
  logic [4:0] walk_pending_address;

  initial
    for (int i = 0; i < 32; i++)
      walk_table[i] = '0;

  always_ff @(posedge clk)
    if (walk_write)
      walk_table[walk_address] <= walk_write_data;

  assign walk_read_address = hit_valid ? hit_data[5:1] : walk_pending_address;
  assign walk_entry        = walk_table[walk_read_address];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walk_pending         <= 1'b0;
      walk_pending_address <= '0;
      walk_read_done       <= 1'b0;
      walk_read_data       <= '0;
    end else begin
      walk_read_done <= 1'b0;
      walk_read_data <= '0;
      if (walk_read) begin
        walk_pending         <= 1'b1;
        walk_pending_address <= walk_address;
      end else if (walk_pending && !hit_valid) begin
        walk_pending   <= 1'b0;
        walk_read_done <= 1'b1;
        walk_read_data <= walk_entry;
      end
    end

  // ==========================================================================
  // Stage 1: table read, parity, type and time differences
  // ==========================================================================

  // The difference now - ts is taken over 16 bits. Its low 15 bits are the
  // age of the arrival test, and its sign tells a timestamp ahead of now
  // without wrapping, as the pre-reset test needs.
  logic [14:0] timestamp;
  logic [15:0] difference;

  assign timestamp  = {hit_data[28:25], hit_data[39:29]};
  assign difference = {1'b0, now[14:0]} - {1'b0, timestamp};

  logic        valid_1;
  logic        bad_1;
  logic [4:0]  walk_1;
  logic [14:0] age_1;
  logic        ahead_1;
  logic        small_1;
  logic        young_1;
  logic        epoch_1;
  logic [10:0] timestamp_1;
  logic [21:0] payload_1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_1     <= 1'b0;
      bad_1       <= 1'b0;
      walk_1      <= '0;
      age_1       <= '0;
      ahead_1     <= 1'b0;
      small_1     <= 1'b0;
      young_1     <= 1'b0;
      epoch_1     <= 1'b0;
      timestamp_1 <= '0;
      payload_1   <= '0;
    end else begin
      valid_1 <= hit_valid;
      if (hit_valid) begin
        bad_1       <= ^hit_data || hit_damaged || hit_data[24:23] != LINK_TYPE;
        walk_1      <= FIBER ? 5'd0 : walk_entry;
        age_1       <= difference[14:0];
        ahead_1     <= difference[15];
        small_1     <= timestamp[14:5] == '0;
        young_1     <= now_young;
        epoch_1     <= now_epoch;
        timestamp_1 <= timestamp[10:0];
        payload_1   <= hit_data[22:1];
      end
    end

  // ==========================================================================
  // Stage 2: walk subtraction and window compares
  // ==========================================================================

  // The window limits are 250, 2^14 and 2^15 - 8 for the age, and 8 ahead for
  // the pre-reset test. They are compared on bit fields, which map to a few
  // LUTs where a compare operator would take a carry chain each.
  logic late_age;
  logic future;
  logic within_8;

  assign within_8 = &age_1[14:3];
  assign late_age = !age_1[14] && (|age_1[13:8] || (&age_1[7:3] && (age_1[2] || &age_1[1:0])));
  assign future   = ahead_1 && !within_8;

  logic        valid_2;
  logic        bad_2;
  logic        pre_reset_2;
  logic        late_2;
  logic        early_2;
  logic        epoch_2;
  logic [10:0] corrected_2;
  logic [21:0] payload_2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_2     <= 1'b0;
      bad_2       <= 1'b0;
      pre_reset_2 <= 1'b0;
      late_2      <= 1'b0;
      early_2     <= 1'b0;
      epoch_2     <= 1'b0;
      corrected_2 <= '0;
      payload_2   <= '0;
    end else begin
      valid_2 <= valid_1;
      if (valid_1) begin
        bad_2       <= bad_1;
        pre_reset_2 <= young_1 && (future || (small_1 && timestamp_1[4:0] < walk_1));
        late_2      <= late_age;
        early_2     <= age_1[14] && !within_8;
        epoch_2     <= epoch_1;
        corrected_2 <= timestamp_1[10:0] - 11'(walk_1);
        payload_2   <= payload_1;
      end
    end

  // ==========================================================================
  // Stage 3: outcome and FIFO write
  // ==========================================================================

  // Full can only rise through this writer, and the writes are at least
  // twelve cycles apart, so the registered write cannot meet a full FIFO.
  logic passed;
  logic refused;

  assign passed  = !bad_2 && !pre_reset_2 && !late_2 && !early_2;
  assign refused = fifo_full || sort_in_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_write      <= 1'b0;
      fifo_data       <= '0;
      hit_error_event <= 1'b0;
      pre_reset_event <= 1'b0;
      late_event      <= 1'b0;
      early_event     <= 1'b0;
      lost_event      <= 1'b0;
      written_event   <= 1'b0;
    end else begin
      fifo_write      <= valid_2 && passed && !refused;
      hit_error_event <= valid_2 && bad_2;
      pre_reset_event <= valid_2 && !bad_2 && pre_reset_2;
      late_event      <= valid_2 && !bad_2 && !pre_reset_2 && late_2;
      early_event     <= valid_2 && !bad_2 && !pre_reset_2 && early_2;
      lost_event      <= valid_2 && passed && refused;
      written_event   <= valid_2 && passed && !refused;
      if (valid_2)
        fifo_data <= {1'b0, epoch_2, FIBER, corrected_2, payload_2};
    end

endmodule
