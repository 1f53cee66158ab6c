// ============================================================================
// transmit_tb.sv
// Transmit unit testbench with a behavioural lane receiver
// ============================================================================

module transmit_tb;

  parameter int DESKEW_SLOTS = 64;

  localparam int K28_0 = 'h1C;
  localparam int K28_1 = 'h3C;
  localparam int K28_4 = 'h9C;
  localparam int K28_5 = 'hBC;

  // ===========================================================================
  // Checks
  // ===========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %-28s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %-28s %s", name, detail);
    end
  endfunction

  // ===========================================================================
  // Clocks and device under test
  // ===========================================================================

  logic clk      = 1'b0;
  logic sort_clk = 1'b0;

  always #4 clk = ~clk;
  always #6 sort_clk = ~sort_clk;

  logic        por        = 1'b1;
  logic        rst        = 1'b1;
  logic        sort_por   = 1'b1;
  logic [47:0] now        = '0;
  logic        now_epoch  = 1'b0;
  logic        now_valid  = 1'b0;
  logic        snapshot   = 1'b0;

  logic        write_enable = 1'b0;
  logic [35:0] write_data   = '0;
  logic        fifo_full;
  logic        fifo_valid;
  logic [35:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_discard_done;
  logic [9:0]  fifo_discard_count;
  logic [9:0]  write_level;
  logic [9:0]  read_level;

  logic [11:0] lane_bits;

  logic        bus_request    = 1'b0;
  logic        bus_write      = 1'b0;
  logic [14:0] bus_address    = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_done;
  logic [31:0] bus_read_data;

  async_fifo #(
    .WIDTH      (36),
    .DEPTH_LOG2 (9)
  ) output_fifo (
    .write_clk            (sort_clk),
    .write_reset          (sort_por),
    .write_hold           (1'b0),
    .write_enable         (write_enable),
    .write_data           (write_data),
    .full                 (fifo_full),
    .write_level          (write_level),
    .read_clk             (clk),
    .read_reset           (por),
    .read_hold            (rst),
    .read_enable          (fifo_pop),
    .read_valid           (fifo_valid),
    .read_data            (fifo_data),
    .read_level           (read_level),
    .discard              (1'b0),
    .discard_done         (fifo_discard_done),
    .discard_count        (fifo_discard_count)
  );

  transmit #(
    .DESKEW_SLOTS (DESKEW_SLOTS)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .por                (por),
    .line_reset         (1'b0),
    .now                (now),
    .now_epoch          (now_epoch),
    .now_young          (now < 48'h8000),
    .now_valid          (now_valid),
    .snapshot           (snapshot),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .lane_bits          (lane_bits),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_done           (bus_done),
    .bus_read_data      (bus_read_data)
  );

  // ===========================================================================
  // Case file
  // ===========================================================================

  typedef struct {
    longint cycle;
    string  op;
    longint a;
    longint b;
    longint c;
    bit     old;
  } event_t;

  event_t      events[$];
  string       expected[$];
  longint      expected_counter[string];
  longint      expected_max_run = -1;
  real         expected_rate    = -1.0;
  longint      rate_from        = 0;
  longint      rate_until       = 0;
  longint      spacing_low      = -1;
  longint      spacing_high     = -1;
  longint      spacing_from     = 0;
  longint      spacing_until    = 0;
  longint      spacing_until_override = -1;
  bit          compare_items    = 1;
  int          run_cycles = 0;

  function automatic bit is_space(input byte value);
    return value == " " || value == "\t" || value == "\n" || value == "\r";
  endfunction

  function automatic void split(input string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") break;
      if (is_space(line[i])) begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0) words.push_back(word);
  endfunction

  function automatic int digit_value(input byte ch);
    if (ch >= "0" && ch <= "9") return int'(ch) - int'("0");
    if (ch >= "a" && ch <= "f") return int'(ch) - int'("a") + 10;
    if (ch >= "A" && ch <= "F") return int'(ch) - int'("A") + 10;
    return -1;
  endfunction

  function automatic longint number(input string text);
    longint value    = 0;
    longint base     = 10;
    bit     negative = 0;
    int     start    = 0;
    if (text.len() > 0 && text[0] == "-") begin
      negative = 1;
      start    = 1;
    end
    if (text.len() > start + 2 && text[start] == "0" && (text[start+1] == "x" || text[start+1] == "X")) begin
      base  = 16;
      start = start + 2;
    end
    for (int i = start; i < text.len(); i++) begin
      int digit = digit_value(text[i]);
      if (text[i] == "_") continue;
      if (digit < 0 || longint'(digit) >= base) $fatal(1, "bad number %s", text);
      value = value * base + longint'(digit);
    end
    return negative ? -value : value;
  endfunction

  function automatic string hit_text(input longint time_value, input longint link, input longint payload);
    return $sformatf("hit t=%012h link=%0d payload=%06h", 48'(time_value), link, 22'(payload));
  endfunction

  longint origin_initial = 0;

  task automatic load_case(input string path);
    int      handle;
    string   line;
    string   words[$];
    int      line_number = 0;
    longint  origin = 0;
    longint  last_cycle = 0;
    event_t  item;

    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open case file %s", path);

    while ($fgets(line, handle) != 0) begin
      line_number++;
      split(line, words);
      if (words.size() == 0) continue;

      if (words[0] == "origin") begin
        origin         = number(words[1]);
        origin_initial = origin;
      end else if (words[0] == "run") begin
        run_cycles = int'(number(words[1]));
      end else if (words[0] == "expect") begin
        if (words[1] == "header")
          expected.push_back($sformatf("header T=%012h", 48'(origin + number(words[2]))));
        else if (words[1] == "sub")
          expected.push_back($sformatf("sub %0d", number(words[2])));
        else if (words[1] == "hit")
          expected.push_back(hit_text(origin + number(words[2]), number(words[3]), number(words[4])));
        else if (words[1] == "trailer")
          expected.push_back($sformatf("trailer sent=%0d dropped=%0d", number(words[2]), number(words[3])));
        else if (words[1] == "abort")
          expected.push_back("abort");
        else if (words[1] == "counter")
          expected_counter[words[2]] = number(words[3]);
        else if (words[1] == "maxrun")
          expected_max_run = number(words[2]);
        else if (words[1] == "rate") begin
          if ($sscanf(words[2], "%f", expected_rate) != 1) $fatal(1, "%s:%0d: bad rate", path, line_number);
          rate_from  = number(words[3]);
          rate_until = number(words[4]);
        end else if (words[1] == "spacing") begin
          spacing_low  = number(words[2]);
          spacing_high = number(words[3]);
          spacing_from  = number(words[4]);
          spacing_until = number(words[5]);
        end
        else if (words[1] == "stream" && words[2] == "any")
          compare_items = 0;
        else
          $fatal(1, "%s:%0d: unknown expectation %s", path, line_number, words[1]);
      end else begin
        item       = '{cycle: number(words[1]), op: words[0], a: 0, b: 0, c: 0, old: 0};
        if (item.cycle < last_cycle) $fatal(1, "%s:%0d: cycles must not decrease", path, line_number);
        last_cycle = item.cycle;
        case (words[0])
          "start", "end": begin
            item.a = origin + number(words[2]);
            if (item.a % 128 != 0) $fatal(1, "%s:%0d: frame not on a frame boundary", path, line_number);
            item.old = words.size() > 3 && words[3] == "old";
          end
          "hit": begin
            item.a = origin + number(words[2]);
            item.b = number(words[3]);
            item.c = number(words[4]);
          end
          "zero":
            origin = 0;
          "reset", "invalid", "read", "silent": begin
            item.a = number(words[2]);
            if (words.size() > 3) item.b = number(words[3]);
          end
          "snapshot": ;
          default: $fatal(1, "%s:%0d: unknown command %s", path, line_number, words[0]);
        endcase
        events.push_back(item);
      end
    end
    $fclose(handle);
    if (run_cycles == 0) run_cycles = int'(last_cycle) + 4000;
  endtask

  // ===========================================================================
  // Output FIFO writer on sort_clk
  // ===========================================================================

  // Words offered while the tx domain is in reset are refused, as the merge
  // refuses them.

  logic [35:0] write_queue[$];
  int          hits_written  = 0;
  int          words_refused = 0;
  int          words_full    = 0;

  always @(negedge sort_clk) begin
    write_enable <= 1'b0;
    if (!sort_por && write_queue.size() != 0) begin
      logic [35:0] word;
      word = write_queue.pop_front();
      if (rst) begin
        words_refused++;
      end else if (fifo_full) begin
        words_full++;
      end else begin
        write_enable <= 1'b1;
        write_data   <= word;
        if (!word[35]) hits_written++;
      end
    end
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Lane words as sampled, with the cycle of each. Arrays of queues are
  // avoided, because Verilator 5.046 appends to every queue of such an array.
  logic [11:0] lane_samples[$];
  longint      sample_cycles[$];
  longint take_cycle[longint];
  int     pop_without_valid = 0;
  int     queue_overflows   = 0;
  int     base_mismatches   = 0;
  int     pop_in_reset      = 0;
  int     bus_data_leaks    = 0;
  int     max_read_level    = 0;
  longint release_cycles[$];
  logic   rst_previous = 1'b1;

  always @(negedge clk) begin
    if (!por) begin
      lane_samples.push_back(lane_bits);
      sample_cycles.push_back(cycle);
    end

    if (fifo_pop && !fifo_valid) pop_without_valid++;
    if (dut.framer.item_valid && dut.framer.queue_base > 4'd2) queue_overflows++;
    if (!por && dut.framer.queue_base != (dut.framer.slot_shift ? dut.framer.queue_count - 4'd3 :
                                          dut.framer.slot_pop   ? 4'd0 : dut.framer.queue_count))
      base_mismatches++;
    if (fifo_pop && rst)         pop_in_reset++;
    // The age test is made where the framer takes a word from its buffer
    if (dut.framer.take && !dut.framer.head_data[35])
      take_cycle[longint'(dut.framer.head_data[34:0])] = cycle;
    if (!bus_done && bus_read_data != '0) bus_data_leaks++;
    if (int'(read_level) > max_read_level) max_read_level = int'(read_level);

    if (rst_previous && !rst && !por) release_cycles.push_back(cycle);
    rst_previous = rst;
  end

  // ===========================================================================
  // Script
  // ===========================================================================

  longint origin_now;
  longint reset_until   = 0;
  longint invalid_until = 0;
  bit     pending_read = 0;
  bit     pending_silent;
  longint pending_address;
  longint pending_value;
  longint pending_deadline;

  task automatic start_read(input longint address, input longint value, input bit silent);
    bus_request      = 1'b1;
    bus_write        = 1'b0;
    bus_address      = 15'(address);
    pending_read     = 1;
    pending_silent   = silent;
    pending_address  = address;
    pending_value    = value;
    pending_deadline = cycle + 9;
  endtask

  task automatic follow_read();
    if (!pending_read) return;
    if (bus_done) begin
      if (pending_silent)
        check("bus silent", 0, $sformatf("address %04h answered at cycle %0d", pending_address, cycle));
      else
        check("bus read", bus_read_data == 32'(pending_value),
              $sformatf("address %04h = %0d, expected %0d at cycle %0d",
                        pending_address, bus_read_data, pending_value, cycle));
      pending_read = 0;
    end else if (cycle > pending_deadline) begin
      if (pending_silent)
        check("bus silent", 1, $sformatf("address %04h not answered in 8 cycles", pending_address));
      else
        check("bus read", 0, $sformatf("address %04h not answered in 8 cycles", pending_address));
      pending_read = 0;
    end
  endtask

  task automatic run_script();
    int next = 0;
    origin_now = origin_initial;
    while (cycle < longint'(run_cycles)) begin
      @(posedge clk);
      #1;
      bus_request = 1'b0;
      snapshot    = 1'b0;
      follow_read();

      while (next < events.size() && events[next].cycle <= cycle) begin
        event_t item = events[next];
        next++;
        case (item.op)
          "start", "end":
            write_queue.push_back({1'b1, item.op == "end", now_epoch ^ item.old,
                                   4'(item.a >> 7), 29'b0});
          "hit":
            write_queue.push_back({1'b0, 6'(item.b), 7'(item.a), 22'(item.c)});
          "zero": begin
            origin_now = -cycle;
            now_epoch  = ~now_epoch;
          end
          "reset":
            reset_until = cycle + item.a;
          "invalid":
            invalid_until = cycle + item.a;
          "snapshot":
            snapshot = 1'b1;
          "read":
            start_read(item.a, item.b, 0);
          "silent":
            start_read(item.a, 0, 1);
          default: ;
        endcase
      end

      por       = cycle < 4;
      rst       = cycle < 12 || cycle < reset_until;
      sort_por  = cycle < 4;
      now       = 48'(origin_now + cycle);
      now_valid = cycle >= 6 && cycle >= invalid_until;
    end
  endtask

  // ===========================================================================
  // Register access after the script
  // ===========================================================================

  task automatic bus_access(input bit write, input logic [14:0] address, input logic [31:0] data,
                            output bit done, output logic [31:0] value);
    @(posedge clk);
    #1;
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    @(posedge clk);
    #1;
    bus_request = 1'b0;
    done        = 0;
    value       = '0;
    for (int i = 0; i < 8; i++) begin
      if (bus_done) begin
        done  = 1;
        value = bus_read_data;
        break;
      end
      @(posedge clk);
      #1;
    end
  endtask

  string       counter_names[5] = '{"sent", "deadline", "epoch", "flush", "frames"};
  logic [31:0] counters[5];

  task automatic check_registers(input int observed_hits, input int observed_frames);
    bit          done;
    logic [31:0] value;
    logic [31:0] copies[5];

    for (int i = 0; i < 5; i++) begin
      bus_access(0, 15'h4000 + 15'(i), '0, done, counters[i]);
      check($sformatf("read %s", counter_names[i]), done, $sformatf("value %0d", counters[i]));
      if (expected_counter.exists(counter_names[i]))
        check($sformatf("counter %s", counter_names[i]), longint'(counters[i]) == expected_counter[counter_names[i]],
              $sformatf("%0d, expected %0d", counters[i], expected_counter[counter_names[i]]));
    end

    check("accounting", hits_written == int'(counters[0] + counters[1] + counters[2] + counters[3]),
          $sformatf("hits into FIFO %0d, sent+deadline+epoch+flush %0d",
                    hits_written, counters[0] + counters[1] + counters[2] + counters[3]));
    check("sent on the lanes", int'(counters[0]) == observed_hits,
          $sformatf("SENT %0d, hits decoded %0d", counters[0], observed_hits));
    check("frames on the lanes", int'(counters[4]) == observed_frames,
          $sformatf("FRAMES %0d, trailers decoded %0d", counters[4], observed_frames));

    // Snapshot copies
    @(posedge clk);
    #1;
    snapshot = 1'b1;
    @(posedge clk);
    #1;
    snapshot = 1'b0;
    for (int i = 0; i < 5; i++) bus_access(0, 15'h4020 + 15'(i), '0, done, copies[i]);
    check("snapshot copies", copies == counters, $sformatf("sent copy %0d", copies[0]));

    // Writes to read-only registers and undecoded addresses stay silent
    bus_access(1, 15'h4000, 32'hFFFF_FFFF, done, value);
    check("write to SENT silent", !done, "no answer in 8 cycles");
    bus_access(0, 15'h4005, '0, done, value);
    check("undecoded read silent", !done, "address 4005");
    bus_access(0, 15'h4010, '0, done, value);
    check("read of CLEAR silent", !done, "address 4010");

    // Clear
    bus_access(1, 15'h4010, '0, done, value);
    check("CLEAR answered", done, "write to 4010");
    for (int i = 0; i < 5; i++) begin
      bus_access(0, 15'h4000 + 15'(i), '0, done, value);
      check($sformatf("cleared %s", counter_names[i]), done && value == '0, $sformatf("value %0d", value));
    end
    bus_access(0, 15'h4020, '0, done, value);
    check("CLEAR keeps copies", done && value == copies[0], $sformatf("sent copy %0d", value));
    check("read data zero when idle", bus_data_leaks == 0, $sformatf("%0d cycles", bus_data_leaks));
  endtask

  // ===========================================================================
  // 8b/10b reference decoder
  // ===========================================================================

  // Codes are held with a, the first bit on the line, as bit 9.

  function automatic logic [5:0] minus_6b(input int value);
    logic [5:0] table_6b[32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return table_6b[value];
  endfunction

  function automatic logic [9:0] reference_encode(input bit k, input int value, input bit rd_in, output bit rd_out);
    logic [5:0] six;
    logic [3:0] four;
    bit         rd_mid;
    int         low  = value & 31;
    int         high = value >> 5;
    logic [3:0] data_4b[8]    = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    logic [3:0] control_4b[8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};

    six = (k && low == 28) ? 6'b001111 : minus_6b(low);
    if (rd_in && ($countones(six) != 3 || six == 6'b111000)) six = ~six;
    rd_mid = ($countones(six) == 3) ? rd_in : ($countones(six) > 3);

    if (k) begin
      four = control_4b[high];
      if (rd_mid) four = ~four;
    end else begin
      four = data_4b[high];
      if (high == 7 && ((!rd_mid && (low == 17 || low == 18 || low == 20)) ||
                        ( rd_mid && (low == 11 || low == 13 || low == 14))))
        four = 4'b0111;
      if (rd_mid && ($countones(four) != 2 || high == 3)) four = ~four;
    end
    rd_out = ($countones(four) == 2) ? rd_mid : ($countones(four) > 2);
    return {six, four};
  endfunction

  // decode_table[rd][code] = {valid, rd_out, k, byte}
  logic [10:0] decode_table[2][1024];

  task automatic build_decoder();
    int controls[12] = '{28, 60, 92, 124, 156, 188, 220, 252, 247, 251, 253, 254};
    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) decode_table[rd][code] = '0;
      for (int value = 0; value < 256; value++) begin
        bit rd_out;
        logic [9:0] code = reference_encode(0, value, bit'(rd), rd_out);
        decode_table[rd][code] = {1'b1, rd_out, 1'b0, 8'(value)};
      end
      for (int i = 0; i < 12; i++) begin
        bit rd_out;
        logic [9:0] code = reference_encode(1, controls[i], bit'(rd), rd_out);
        decode_table[rd][code] = {1'b1, rd_out, 1'b1, 8'(controls[i])};
      end
    end
  endtask

  // ===========================================================================
  // Lane receiver: comma alignment and decode
  // ===========================================================================

  typedef struct {
    bit     k;
    int     value;
    longint cycle;
  } symbol_t;

  localparam int MAX_SYMBOLS = 1 << 16;

  symbol_t lane_symbols[3][MAX_SYMBOLS];
  int      symbol_count[3];
  int      lane_skip[3] = '{0, 123, 247};
  int      flip_cycle   = -1;

  bit      stream_bits[];
  longint  stream_cycles[];

  function automatic bit comma_at(input int position);
    logic [6:0] window;
    for (int i = 0; i < 7; i++) window[6-i] = stream_bits[position + i];
    return window == 7'b0011111 || window == 7'b1100000;
  endfunction

  task automatic receive_lane(input int lane);
    int position = -1;
    int code_errors = 0;
    int disparity_errors = 0;
    int misaligned = 0;
    bit rd = 0;
    bit rd_known = 0;
    int length = 4 * lane_samples.size();

    stream_bits   = new[length];
    stream_cycles = new[length];
    for (int n = 0; n < lane_samples.size(); n++)
      for (int b = 0; b < 4; b++) begin
        stream_bits[4*n + b]   = lane_samples[n][4*lane + b];
        stream_cycles[4*n + b] = sample_cycles[n];
      end

    // Bit error injected on lane 1
    if (flip_cycle >= 0 && lane == 1)
      for (int i = 0; i < length; i++)
        if (stream_cycles[i] == longint'(flip_cycle)) begin
          stream_bits[i] = ~stream_bits[i];
          break;
        end

    for (int i = lane_skip[lane]; i + 7 <= length; i++)
      if (comma_at(i)) begin
        position = i;
        break;
      end
    check($sformatf("lane %0d comma", lane), position >= 0, $sformatf("boundary at bit %0d", position));
    if (position < 0) return;

    for (int i = position; i + 7 <= length; i++)
      if (comma_at(i) && (i - position) % 10 != 0) misaligned++;

    symbol_count[lane] = 0;
    for (int i = position; i + 10 <= length && symbol_count[lane] < MAX_SYMBOLS; i += 10) begin
      logic [9:0]  code;
      logic [10:0] entry;
      for (int b = 0; b < 10; b++) code[9-b] = stream_bits[i + b];
      if (!rd_known) begin
        rd       = decode_table[1][code][10] && !decode_table[0][code][10];
        rd_known = 1;
      end
      entry = decode_table[rd][code];
      if (!entry[10]) begin
        if (decode_table[!rd][code][10]) begin
          disparity_errors++;
          entry = decode_table[!rd][code];
        end else begin
          code_errors++;
          entry = {1'b1, rd, 1'b1, 8'hBC};
        end
      end
      rd = entry[9];
      lane_symbols[lane][symbol_count[lane]] = '{k: entry[8], value: int'(entry[7:0]), cycle: stream_cycles[i + 9]};
      symbol_count[lane]++;
    end

    check($sformatf("lane %0d line code", lane), code_errors == 0 && disparity_errors == 0 && misaligned == 0,
          $sformatf("%0d symbols, %0d code, %0d disparity, %0d misaligned commas",
                    symbol_count[lane], code_errors, disparity_errors, misaligned));
  endtask

  // ===========================================================================
  // Deskew and slots
  // ===========================================================================

  // Lane 0 carries K28.5 only in an all-K28.5 slot, because a partial slot
  // fills from lane 0. The offsets of lanes 1 and 2 are found where every
  // K28.5 of lane 0 meets K28.5 on the other lanes and data on a higher lane
  // meets data on the lower ones.

  localparam int MAX_OFFSET = 32;

  function automatic bit idle(input symbol_t value);
    return value.k && value.value == K28_5;
  endfunction

  typedef struct {
    symbol_t symbol[3];
  } slot_t;

  slot_t slots[$];

  // Every idle symbol of the lower lane meets an idle symbol of the higher
  function automatic bit offset_fits(input int lower, input int lower_offset, input int higher, input int offset);
    int last = symbol_count[0] - MAX_OFFSET;
    if (last > symbol_count[1] - MAX_OFFSET) last = symbol_count[1] - MAX_OFFSET;
    if (last > symbol_count[2] - MAX_OFFSET) last = symbol_count[2] - MAX_OFFSET;
    for (int j = MAX_OFFSET; j < last; j++)
      if (idle(lane_symbols[lower][j + lower_offset]) && !idle(lane_symbols[higher][j + offset])) return 0;
    return 1;
  endfunction

  task automatic build_slots();
    int fits1 = 0;
    int fits2 = 0;
    int offset1 = 0;
    int offset2 = 0;
    int last;
    int lockstep_errors = 0;
    int fill_errors = 0;
    int run = 0;
    int max_run = 0;
    int forced = 0;

    for (int o = -MAX_OFFSET; o <= MAX_OFFSET; o++)
      if (offset_fits(0, 0, 1, o)) begin
        fits1++;
        offset1 = o;
      end
    for (int o = -MAX_OFFSET; o <= MAX_OFFSET; o++)
      if (offset_fits(1, offset1, 2, o)) begin
        fits2++;
        offset2 = o;
      end
    check("deskew", fits1 == 1 && fits2 == 1,
          $sformatf("%0d and %0d offsets fit, lane 1 %0d, lane 2 %0d symbols", fits1, fits2, offset1, offset2));
    if (fits1 != 1 || fits2 != 1) return;

    last = symbol_count[0];
    if (last > symbol_count[1] - offset1) last = symbol_count[1] - offset1;
    if (last > symbol_count[2] - offset2) last = symbol_count[2] - offset2;
    for (int j = MAX_OFFSET; j < last; j++) begin
      slot_t slot;
      slot.symbol[0] = lane_symbols[0][j];
      slot.symbol[1] = lane_symbols[1][j + offset1];
      slot.symbol[2] = lane_symbols[2][j + offset2];
      if (slot.symbol[1].cycle != slot.symbol[0].cycle || slot.symbol[2].cycle != slot.symbol[0].cycle)
        lockstep_errors++;
      if ((idle(slot.symbol[0]) && !idle(slot.symbol[1])) || (idle(slot.symbol[1]) && !idle(slot.symbol[2])))
        fill_errors++;
      if (idle(slot.symbol[0])) begin
        if (run == DESKEW_SLOTS - 1) forced++;
        run = 0;
      end else begin
        run++;
        if (run > max_run) max_run = run;
      end
      slots.push_back(slot);
    end

    check("lanes in lockstep", lockstep_errors == 0, $sformatf("%0d slots, %0d apart", slots.size(), lockstep_errors));
    check("fill at slot end", fill_errors == 0, $sformatf("%0d slots with data after K28.5", fill_errors));
    check("deskew slot every 64", max_run <= 63,
          $sformatf("longest run of slots without an idle slot %0d, %0d deskew slots after 63", max_run, forced));
    if (expected_max_run >= 0)
      check("deskew slot forced", max_run == int'(expected_max_run),
            $sformatf("longest run %0d, expected %0d", max_run, expected_max_run));
  endtask

  // ===========================================================================
  // Stream parser
  // ===========================================================================

  string   observed[$];
  int      observed_hits   = 0;
  int      observed_frames = 0;
  longint  max_latency     = -1;
  int      latency_limit   = 16;
  int      gap_slots       = 16;
  longint  header_cycles[$];
  longint  hit_cycles[$];

  task automatic parse_stream();
    symbol_t stream[$];
    int      stream_slot[$];
    int      errors = 0;
    string   first_error = "";
    bit      in_frame = 0;
    bit      sub_open = 0;
    int      sub = -1;
    int      sub_hits = 0;
    int      frame_hits = 0;
    longint  frame_time = 0;
    int      unmatched = 0;
    int      i = 0;

    for (int s = 0; s < slots.size(); s++)
      for (int p = 0; p < 3; p++)
        if (!idle(slots[s].symbol[p])) begin
          stream.push_back(slots[s].symbol[p]);
          stream_slot.push_back(s);
        end

    while (i < stream.size()) begin
      symbol_t head = stream[i];
      string   error = "";
      int      need = 0;

      if (head.k) begin
        case (head.value)
          K28_0:   need = 7;
          K28_1:   need = 2;
          K28_4:   need = 5;
          default: error = $sformatf("unexpected K code %02h", head.value);
        endcase
      end else begin
        need = 4;
      end
      if (error == "" && i + need > stream.size()) error = "stream ends inside an item";
      for (int n = 1; error == "" && n < need; n++)
        if (stream[i + n].k) error = "K code inside an item";
      if (error == "" && !head.k) begin
        if (!in_frame || !sub_open) error = "hit outside a subframe";
      end

      if (error == "") begin
        if (head.k && head.value == K28_0) begin
          if (in_frame) observed.push_back("abort");
          frame_time = 0;
          for (int n = 1; n < 7; n++) frame_time = (frame_time << 8) | longint'(stream[i + n].value);
          observed.push_back($sformatf("header T=%012h", 48'(frame_time)));
          header_cycles.push_back(head.cycle);
          if (frame_time[6:0] != 0) error = "frame time not on a frame boundary";
          in_frame   = 1;
          sub_open   = 0;
          sub        = -1;
          frame_hits = 0;
        end else if (head.k && head.value == K28_1) begin
          if (!in_frame) error = "subheader outside a frame";
          else if (sub_open && sub_hits == 0) error = "empty subframe";
          else if (stream[i + 1].value > 7 || stream[i + 1].value <= sub) error = "subframe out of order";
          sub      = stream[i + 1].value;
          sub_open = 1;
          sub_hits = 0;
          observed.push_back($sformatf("sub %0d", sub));
        end else if (head.k) begin
          int sent    = stream[i + 1].value * 256 + stream[i + 2].value;
          int dropped = stream[i + 3].value * 256 + stream[i + 4].value;
          if (!in_frame) error = "trailer outside a frame";
          else if (sub_open && sub_hits == 0) error = "empty subframe";
          else if (sent != frame_hits) error = $sformatf("trailer says %0d hits, frame held %0d", sent, frame_hits);
          observed.push_back($sformatf("trailer sent=%0d dropped=%0d", sent, dropped));
          observed_frames++;
          in_frame = 0;
          sub_open = 0;
        end else begin
          logic [31:0] word;
          longint      key;
          longint      full_time;
          for (int n = 0; n < 4; n++) word = {word[23:0], 8'(stream[i + n].value)};
          full_time = frame_time + 16 * sub + longint'(word[25:22]);
          observed.push_back(hit_text(full_time, longint'(word[31:26]), longint'(word[21:0])));
          key = longint'({word[31:26], 3'(sub), word[25:22], word[21:0]});
          if (take_cycle.exists(key)) begin
            longint latency = stream[i + 3].cycle - take_cycle[key];
            if (latency > max_latency) max_latency = latency;
          end else begin
            unmatched++;
          end
          hit_cycles.push_back(head.cycle);
          observed_hits++;
          frame_hits++;
          sub_hits++;
        end
      end

      if (error != "") begin
        errors++;
        if (first_error == "") first_error = $sformatf("%s at symbol %0d, cycle %0d", error, i, head.cycle);
        i++;
      end else begin
        i += need;
      end
    end
    if (in_frame) observed.push_back("abort");

    check("stream well formed", errors == 0,
          errors == 0 ? $sformatf("%0d symbols", stream.size()) : $sformatf("%0d errors, first: %s", errors, first_error));
    check("hits matched to reads", unmatched == 0, $sformatf("%0d unmatched", unmatched));
    check("read to last nibble", max_latency >= 0 && max_latency <= longint'(latency_limit),
          $sformatf("longest %0d cycles (%0d ns) from the read edge to the ODDRX2F capture edge, limit %0d",
                    max_latency, 8 * max_latency, latency_limit));

    // Idle slots before the first header after each reset
    foreach (release_cycles[r]) begin
      int header_slot = -1;
      int idle_before = 0;
      if (release_cycles[r] < 20) continue;
      for (int s = 0; s < slots.size() && header_slot < 0; s++)
        if (slots[s].symbol[0].cycle > release_cycles[r])
          for (int p = 0; p < 3; p++)
            if (slots[s].symbol[p].k && slots[s].symbol[p].value == K28_0) header_slot = s;
      for (int s = header_slot - 1; s >= 0 && idle(slots[s].symbol[0]) &&
                                    slots[s].symbol[0].cycle > release_cycles[r]; s--)
        idle_before++;
      check("idle slots after reset", header_slot >= 0 && idle_before >= gap_slots,
            $sformatf("%0d idle slots between the release at cycle %0d and the next header",
                      idle_before, release_cycles[r]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sent rate and frame spacing
  // ---------------------------------------------------------------------------

  // The rate counts the hits that begin between the first and the last frame
  // header inside the scripted cycles, over the time between those headers.
  task automatic check_flow();
    if (expected_rate >= 0.0) begin
      longint first = -1;
      longint last  = -1;
      int     hits  = 0;
      real    rate  = 0.0;
      foreach (header_cycles[h])
        if (header_cycles[h] >= rate_from && header_cycles[h] <= rate_until) begin
          if (first < 0) first = header_cycles[h];
          last = header_cycles[h];
        end
      foreach (hit_cycles[n])
        if (hit_cycles[n] >= first && hit_cycles[n] < last) hits++;
      if (last > first) rate = real'(hits) * 125.0 / real'(last - first);
      check("sent rate", last > first && rate >= expected_rate,
            $sformatf("%0d hits in %0d cycles between headers at %0d and %0d, %.2f Mhit/s, at least %.3f",
                      hits, last - first, first, last, rate, expected_rate));
    end

    if (spacing_low >= 0) begin
      longint shortest = -1;
      longint longest  = -1;
      int     pairs    = 0;
      int     outside  = 0;
      string  first_outside = "";
      for (int h = 1; h < header_cycles.size(); h++)
        if (header_cycles[h - 1] >= spacing_from && header_cycles[h] <= spacing_until) begin
          longint gap = header_cycles[h] - header_cycles[h - 1];
          pairs++;
          if (shortest < 0 || gap < shortest) shortest = gap;
          if (gap > longest) longest = gap;
          if (gap < spacing_low || gap > spacing_high) begin
            outside++;
            if (first_outside == "")
              first_outside = $sformatf(", first %0d cycles after the header at %0d", gap, header_cycles[h - 1]);
          end
        end
      check("frame spacing", pairs > 0 && outside == 0,
            $sformatf("%0d spacings from cycle %0d to %0d, %0d to %0d cycles, %0d outside %0d to %0d%s",
                      pairs, spacing_from, spacing_until, shortest, longest, outside, spacing_low, spacing_high,
                      first_outside));
    end
  endtask

  task automatic compare_stream();
    int    mismatch = -1;
    int    length = observed.size() > expected.size() ? observed.size() : expected.size();
    if (!compare_items) begin
      check("frames as expected", observed.size() != 0, $sformatf("%0d items, order not scripted", observed.size()));
      return;
    end
    for (int i = 0; i < length && mismatch < 0; i++)
      if (i >= observed.size() || i >= expected.size() || observed[i] != expected[i]) mismatch = i;
    if (mismatch < 0)
      check("frames as expected", 1, $sformatf("%0d items", observed.size()));
    else
      check("frames as expected", 0,
            $sformatf("item %0d: got '%s', expected '%s'", mismatch,
                      mismatch < observed.size() ? observed[mismatch] : "nothing",
                      mismatch < expected.size() ? expected[mismatch] : "nothing"));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    string path;

    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case=<file>");
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("gap_slots=%d", gap_slots));
    void'($value$plusargs("flip_cycle=%d", flip_cycle));
    void'($value$plusargs("spacing_until=%d", spacing_until_override));
    void'($value$plusargs("skip1=%d", lane_skip[1]));
    void'($value$plusargs("skip2=%d", lane_skip[2]));
    $display("case %s, deskew interval %0d", path, DESKEW_SLOTS);

    load_case(path);
    if (spacing_until_override >= 0) spacing_until = spacing_until_override;
    build_decoder();
    run_script();

    check("pop only when valid", pop_without_valid == 0, $sformatf("%0d pops", pop_without_valid));
    check("no pop in reset", pop_in_reset == 0, $sformatf("%0d pops", pop_in_reset));
    check("item always has room", queue_overflows == 0, $sformatf("%0d items pushed past room", queue_overflows));
    check("queue base register", base_mismatches == 0, $sformatf("%0d cycles off the slot", base_mismatches));
    check("no FIFO full", words_full == 0,
          $sformatf("%0d words lost, at most %0d words held, %0d refused in reset",
                    words_full, max_read_level, words_refused));

    for (int lane = 0; lane < 3; lane++) receive_lane(lane);
    build_slots();
    parse_stream();
    check_flow();
    compare_stream();
    check_registers(observed_hits, observed_frames);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "transmit testbench failed");
    $finish;
  end

endmodule
