// Self-checking testbench of lsp_top, driven by one case folder of tests/cases
`timescale 1ns/1ps

module lsp_top_tb;

  localparam int LANES = 4;
  localparam int BEATS_PER_LINE = lsp_pkg::LINE_BEATS;
  localparam int IMAGE_LIMIT = 64;
  localparam int IMAGE_WORDS = IMAGE_LIMIT * BEATS_PER_LINE;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real FIRST_EDGE_NS = 1.0;
  localparam int PRINT_LIMIT = 100;

  // Reset reach at the outputs, in edges of the reset's own clock. A reset
  // first sampled low at edge L holds the logic from edge L + 4, so the
  // outputs shown at edges L to L + 4 come from the state before the reset
  // (random after power-up) and are not checked. res_valid must be low from
  // L + 5. After the release at edge E the port stays idle up to and
  // including edge E + 4.
  localparam int RESET_SETTLE = 5;
  localparam int RESET_RELEASE = 5;

  // Records of the sustained workload before the steady state
  localparam int WARMUP_RECORDS = 2;
  localparam int MIN_STEADY_RECORDS = 4;

  typedef struct {
    int lane;
    int start;
    int image;
    int beats;
    bit sol;
    int stride;
    int source_line;
  } line_t;

  typedef struct {
    bit optional;
    int spot;
    bit [63:0] beat0;
    bit [63:0] mask0;
    bit [63:0] beat1;
    bit [63:0] mask1;
    int source_line;
  } record_t;

  typedef struct {
    int cycle;
    bit valid;
    bit [15:0] data;
    bit [15:0] mask;
    int source_line;
  } ring_check_t;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [47:0] pix_data [LANES];
  logic [LANES-1:0] pix_valid = '0;
  logic [LANES-1:0] pix_sol = '0;
  logic [63:0] timebase = '0;
  logic line_trig = 1'b0;
  logic [63:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_ready = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lsp_top dut (
    .pix0_data(pix_data[0]),
    .pix0_valid(pix_valid[0]),
    .pix0_sol(pix_sol[0]),
    .pix1_data(pix_data[1]),
    .pix1_valid(pix_valid[1]),
    .pix1_sol(pix_sol[1]),
    .pix2_data(pix_data[2]),
    .pix2_valid(pix_valid[2]),
    .pix2_sol(pix_sol[2]),
    .pix3_data(pix_data[3]),
    .pix3_valid(pix_valid[3]),
    .pix3_sol(pix_sol[3]),
    .clk(clk),
    .rst_n(rst_n),
    .timebase(timebase),
    .line_trig(line_trig),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_ready(res_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case contents
  string test_name = "";
  string case_dir = "";
  real period_ns = 0.941;
  bit workload = 1'b0;
  bit line_cycles = 1'b0;
  int run_cycles = 0;
  int image_total = 0;
  logic [63:0] tb_base = '0;
  logic [63:0] tb_step = 64'd1;
  logic [LANES-1:0] lanes_active = '1;

  logic [47:0] images [IMAGE_WORDS];
  int image_count = 0;
  line_t lines [LANES][$];
  bit trig_at [int];
  logic [15:0] ring_beat_at [int];
  ring_check_t ring_checks [$];
  bit core_reset_at [int];
  bit ring_reset_at [int];
  bit ready_at [int];
  record_t expected [LANES][$];

  string words [$];
  int fail_count = 0;
  bit case_loaded = 1'b0;
  bit run_done = 1'b0;

  // Failure report
  function automatic void fail(string where, string what);
    fail_count++;
    if (fail_count <= PRINT_LIMIT)
      $display("FAIL %s: %s", where, what);
  endfunction

  function automatic string at_clk(int cycle);
    return $sformatf("clk cycle %0d", cycle);
  endfunction

  // Text parsing
  function automatic void split_words(string text);
    int first = -1;
    words.delete();
    for (int i = 0; i <= text.len(); i++) begin
      byte ch = (i < text.len()) ? text.getc(i) : 8'd32;
      bit space = (ch == 8'd32) || (ch == 8'd9) || (ch == 8'd10) || (ch == 8'd13);
      if (space && first >= 0) begin
        words.push_back(text.substr(first, i - 1));
        first = -1;
      end else if (!space && first < 0) begin
        first = i;
      end
    end
  endfunction

  function automatic bit parse_number(string word, bit hex, output logic [63:0] value);
    int i = 0;
    bit any = 1'b0;
    value = '0;
    if (word.len() > 2 && word.getc(0) == "0" && (word.getc(1) == "x" || word.getc(1) == "X")) begin
      hex = 1'b1;
      i = 2;
    end
    for (; i < word.len(); i++) begin
      byte ch = word.getc(i);
      int digit;
      if (ch == "_")
        continue;
      if (ch >= "0" && ch <= "9")
        digit = ch - "0";
      else if (hex && ch >= "a" && ch <= "f")
        digit = ch - "a" + 10;
      else if (hex && ch >= "A" && ch <= "F")
        digit = ch - "A" + 10;
      else
        return 1'b0;
      value = hex ? ((value << 4) | 64'(digit)) : (value * 10 + 64'(digit));
      any = 1'b1;
    end
    return any;
  endfunction

  function automatic int word_int(string file, int source_line, int index, bit hex = 1'b0);
    logic [63:0] value;
    if (index >= words.size() || !parse_number(words[index], hex, value)) begin
      fail("setup", $sformatf("%s line %0d: bad field %0d", file, source_line, index + 1));
      return 0;
    end
    return int'(value);
  endfunction

  function automatic int open_case_file(string file, bit required);
    int fd = $fopen({case_dir, "/", file}, "r");
    if (fd == 0 && required)
      fail("setup", $sformatf("cannot read %s/%s", case_dir, file));
    return fd;
  endfunction

  // Reads the next line that holds words; returns 0 at the end of the file
  function automatic bit next_line(int fd, inout int source_line);
    string text;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        return 1'b0;
      source_line++;
      split_words(text);
      if (words.size() > 0 && words[0].getc(0) != "#" && words[0].substr(0, 1) != "//")
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void expect_fields(string file, int source_line, int count);
    if (words.size() != count)
      fail("setup", $sformatf("%s line %0d: %0d fields, expected %0d", file, source_line, words.size(), count));
  endfunction

  // Case loading
  function automatic void load_params();
    int fd = open_case_file("params.txt", 1'b1);
    int source_line = 0;
    logic [63:0] value;
    bit have_cycles = 1'b0;
    int clk_period_ps = 0;
    int ring_period_ps = 0;
    if (fd == 0)
      return;
    while (next_line(fd, source_line)) begin
      expect_fields("params.txt", source_line, 2);
      if (words.size() != 2)
        continue;
      if (!parse_number(words[1], 1'b0, value)) begin
        fail("setup", $sformatf("params.txt line %0d: bad value %s", source_line, words[1]));
        continue;
      end
      case (words[0])
        "cycles": begin
          run_cycles = int'(value);
          have_cycles = 1'b1;
        end
        "tb_base": tb_base = value;
        "tb_step": tb_step = value;
        "images": image_total = int'(value);
        "lanes_active": lanes_active = value[LANES-1:0];
        "line_cycles": line_cycles = value != 0;
        "clk_period_ps": clk_period_ps = int'(value);
        "ring_period_ps": ring_period_ps = int'(value);
        default: fail("setup", $sformatf("params.txt line %0d: unknown key %s", source_line, words[0]));
      endcase
    end
    $fclose(fd);
    if (!have_cycles || run_cycles <= 0)
      fail("setup", "params.txt gives no run length (cycles)");

    // The model's ring timing holds only for the periods that it assumed
    if (ring_period_ps != int'(RING_PERIOD_NS * 1000.0))
      fail("setup", $sformatf("params.txt assumes a ring period of %0d ps, the bench runs %0.0f ps",
                              ring_period_ps, RING_PERIOD_NS * 1000.0));
    if (clk_period_ps <= 0 || period_ns * 1000.0 > 1.01 * clk_period_ps || period_ns * 1000.0 < 0.99 * clk_period_ps)
      fail("setup", $sformatf("params.txt assumes a clk period of %0d ps, the run asks for %0.0f ps",
                              clk_period_ps, period_ns * 1000.0));
  endfunction

  function automatic void load_images();
    int fd;
    int source_line = 0;
    int count = 0;
    for (int i = 0; i < IMAGE_WORDS; i++)
      images[i] = '0;
    fd = open_case_file("images.hex", 1'b1);
    if (fd == 0)
      return;
    while (next_line(fd, source_line))
      count++;
    $fclose(fd);
    if (count != image_total * BEATS_PER_LINE || count > IMAGE_WORDS) begin
      fail("setup", $sformatf("images.hex holds %0d beats, params.txt gives %0d images (at most %0d)",
                              count, image_total, IMAGE_LIMIT));
      return;
    end
    image_count = image_total;
    if (count > 0)
      $readmemh({case_dir, "/images.hex"}, images, 0, count - 1);
  endfunction

  function automatic void load_lines();
    int fd = open_case_file("lines.txt", 1'b1);
    int source_line = 0;
    line_t line;
    if (fd == 0)
      return;
    while (next_line(fd, source_line)) begin
      expect_fields("lines.txt", source_line, 6);
      line.lane = word_int("lines.txt", source_line, 0);
      line.start = word_int("lines.txt", source_line, 1);
      line.image = word_int("lines.txt", source_line, 2);
      line.beats = word_int("lines.txt", source_line, 3);
      line.sol = word_int("lines.txt", source_line, 4) != 0;
      line.stride = word_int("lines.txt", source_line, 5);
      line.source_line = source_line;
      if (line.lane < 0 || line.lane >= LANES || line.stride < 1 || line.image >= image_count) begin
        fail("setup", $sformatf("lines.txt line %0d: lane, image or stride out of range", source_line));
        continue;
      end
      if (line.beats > 0)
        lines[line.lane].push_back(line);
    end
    $fclose(fd);

    // Each lane sends one line at a time
    for (int lane = 0; lane < LANES; lane++) begin
      lines[lane].sort() with (item.start);
      for (int i = 1; i < lines[lane].size(); i++) begin
        line_t previous = lines[lane][i - 1];
        if (lines[lane][i].start <= previous.start + (previous.beats - 1) * previous.stride)
          fail("setup", $sformatf("lines.txt line %0d: overlaps line %0d of lane %0d",
                                  lines[lane][i].source_line, previous.source_line, lane));
      end
    end
  endfunction

  function automatic void load_triggers();
    int fd = open_case_file("trig.txt", 1'b0);
    int source_line = 0;
    if (fd == 0)
      return;
    while (next_line(fd, source_line)) begin
      expect_fields("trig.txt", source_line, 1);
      trig_at[word_int("trig.txt", source_line, 0)] = 1'b1;
    end
    $fclose(fd);
  endfunction

  function automatic void load_ready();
    int fd = open_case_file("ready.txt", 1'b0);
    int source_line = 0;
    if (fd == 0)
      return;
    while (next_line(fd, source_line)) begin
      expect_fields("ready.txt", source_line, 2);
      ready_at[word_int("ready.txt", source_line, 0)] = word_int("ready.txt", source_line, 1) != 0;
    end
    $fclose(fd);
  endfunction

  function automatic void load_resets();
    int fd = open_case_file("resets.txt", 1'b1);
    int source_line = 0;
    int cycle;
    bit level;
    if (fd == 0)
      return;
    while (next_line(fd, source_line)) begin
      expect_fields("resets.txt", source_line, 3);
      cycle = word_int("resets.txt", source_line, 1);
      level = word_int("resets.txt", source_line, 2) != 0;
      if (words[0] == "clk")
        core_reset_at[cycle] = level;
      else if (words[0] == "ring")
        ring_reset_at[cycle] = level;
      else
        fail("setup", $sformatf("resets.txt line %0d: unknown clock %s", source_line, words[0]));
    end
    $fclose(fd);
    if (core_reset_at.num() == 0 || ring_reset_at.num() == 0)
      fail("setup", "resets.txt does not release both resets");
  endfunction

  function automatic void load_ring();
    int fd = open_case_file("ring.txt", 1'b0);
    int source_line = 0;
    ring_check_t check;
    if (fd != 0) begin
      while (next_line(fd, source_line)) begin
        expect_fields("ring.txt", source_line, 2);
        ring_beat_at[word_int("ring.txt", source_line, 0)] = 16'(word_int("ring.txt", source_line, 1, 1'b1));
      end
      $fclose(fd);
    end

    fd = open_case_file("ring_expect.txt", 1'b0);
    source_line = 0;
    if (fd != 0) begin
      while (next_line(fd, source_line)) begin
        expect_fields("ring_expect.txt", source_line, 4);
        check.cycle = word_int("ring_expect.txt", source_line, 0);
        check.valid = word_int("ring_expect.txt", source_line, 1) != 0;
        check.data = 16'(word_int("ring_expect.txt", source_line, 2, 1'b1));
        check.mask = 16'(word_int("ring_expect.txt", source_line, 3, 1'b1));
        check.source_line = source_line;
        ring_checks.push_back(check);
      end
      $fclose(fd);
    end
    ring_checks.sort() with (item.cycle);
  endfunction

  function automatic void load_records();
    int fd = open_case_file("records.txt", 1'b1);
    int source_line = 0;
    record_t record;
    logic [63:0] value [4];
    bit ok;
    if (fd == 0)
      return;
    while (next_line(fd, source_line)) begin
      expect_fields("records.txt", source_line, 7);
      if (words.size() != 7)
        continue;
      record = '{default: 0};
      record.source_line = source_line;
      record.optional = word_int("records.txt", source_line, 0) != 0;
      record.spot = word_int("records.txt", source_line, 1);
      ok = 1'b1;
      for (int i = 0; i < 4; i++)
        ok &= parse_number(words[3 + i], 1'b1, value[i]);
      record.beat0 = value[0];
      record.mask0 = value[1];
      record.beat1 = value[2];
      record.mask1 = value[3];
      if (!ok || record.spot < 0 || record.spot >= LANES || record.beat1[57:56] != 2'(record.spot)
          || record.beat1[55:48] != 8'(word_int("records.txt", source_line, 2)) || record.mask1[57:48] != '1) begin
        fail("setup", $sformatf("records.txt line %0d: bad record", source_line));
        continue;
      end
      expected[record.spot].push_back(record);
    end
    $fclose(fd);
  endfunction

  function automatic void load_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("setup", "no +test=<case> given");
      return;
    end
    case_dir = {"tests/cases/", test_name};
    workload = test_name == "workload";
    load_params();
    workload = workload || line_cycles;
    load_images();
    load_lines();
    load_triggers();
    load_ready();
    load_resets();
    load_ring();
    load_records();
  endfunction

  // Clocks. Edge 0 of both comes at FIRST_EDGE_NS rather than at time 0, so
  // that it rises from a settled low level; the phase between the clocks is
  // the one the cases assume.
  int core_edge = 0;
  int ring_edge = 0;

  initial begin : core_clock
    real high_ns;
    real low_ns;
    int period_ps;
    wait (case_loaded);
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #(FIRST_EDGE_NS);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin : ring_clock
    wait (case_loaded);
    #(FIRST_EDGE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Watchdog on simulated time, in case the clocks or the run stop
  initial begin : watchdog
    wait (case_loaded);
    #(FIRST_EDGE_NS + (real'(run_cycles) + 1000.0) * period_ns);
    if (!run_done) begin
      fail(at_clk(core_edge), "watchdog: the run did not end");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Core inputs; values for cycle c are set before rising edge c
  bit core_reset_level = 1'b0;
  bit ready_level = 1'b1;
  int line_index [LANES];

  function automatic void drive_core(int cycle);
    if (core_reset_at.exists(cycle))
      core_reset_level = core_reset_at[cycle];
    rst_n = core_reset_level;

    if (ready_at.exists(cycle))
      ready_level = ready_at[cycle];
    res_ready = ready_level;

    timebase = tb_base + tb_step * 64'(cycle);
    line_trig = trig_at.exists(cycle);

    for (int lane = 0; lane < LANES; lane++) begin
      int index = line_index[lane];
      pix_valid[lane] = 1'b0;
      pix_sol[lane] = 1'b0;
      pix_data[lane] = '0;
      while (index < lines[lane].size()
             && cycle > lines[lane][index].start + (lines[lane][index].beats - 1) * lines[lane][index].stride)
        index++;
      line_index[lane] = index;
      if (index < lines[lane].size() && cycle >= lines[lane][index].start) begin
        line_t line = lines[lane][index];
        int offset = cycle - line.start;
        if (offset % line.stride == 0) begin
          int number = offset / line.stride;
          pix_valid[lane] = 1'b1;
          pix_sol[lane] = line.sol && number == 0;
          pix_data[lane] = images[line.image * BEATS_PER_LINE + number % BEATS_PER_LINE];
        end
      end
    end
  endfunction

  // Ring inputs, likewise on ring_clk
  bit ring_reset_level = 1'b0;

  function automatic void drive_ring(int cycle);
    if (ring_reset_at.exists(cycle))
      ring_reset_level = ring_reset_at[cycle];
    ring_rst_n = ring_reset_level;
    ring_in_valid = ring_beat_at.exists(cycle);
    ring_in_data = ring_in_valid ? ring_beat_at[cycle] : 16'h0000;
  endfunction

  always @(negedge clk)
    if (case_loaded)
      drive_core(core_edge);

  always @(negedge ring_clk)
    if (case_loaded)
      drive_ring(ring_edge);

  // Record checking
  int record_cycles [LANES][$];
  int records_seen = 0;

  function automatic string record_text(logic [63:0] beat0, logic [63:0] beat1);
    return $sformatf("spot %0d seq %0d beat0 %h beat1 %h (flags %b amp %h height %h)", beat1[57:56], beat1[55:48],
                     beat0, beat1, beat1[63:58], beat1[47:32], beat1[31:0]);
  endfunction

  function automatic string expected_text(record_t record);
    string text;
    text = $sformatf("beat0 %h mask %h beat1 %h mask %h (records.txt line %0d)",
                     record.beat0, record.mask0, record.beat1, record.mask1, record.source_line);
    if (record.optional)
      text = {"optional ", text};
    return text;
  endfunction

  function automatic bit record_matches(record_t record, logic [63:0] beat0, logic [63:0] beat1);
    return ((beat0 ^ record.beat0) & record.mask0) == 64'h0 && ((beat1 ^ record.beat1) & record.mask1) == 64'h0;
  endfunction

  function automatic void check_record(int cycle, logic [63:0] beat0, logic [63:0] beat1);
    int spot = int'(beat1[57:56]);
    string got = record_text(beat0, beat1);
    int later = -1;
    record_t record;

    records_seen++;
    record_cycles[spot].push_back(cycle);
    if ($isunknown({beat0, beat1})) begin
      fail(at_clk(cycle), $sformatf("record with unknown bits: %s", got));
      return;
    end
    if (workload && beat1[60])
      fail(at_clk(cycle), $sformatf("record flagged overrun: %s", got));

    // Optional entries that do not match are left out
    while (expected[spot].size() > 0 && expected[spot][0].optional && !record_matches(expected[spot][0], beat0, beat1))
      void'(expected[spot].pop_front());
    if (expected[spot].size() == 0) begin
      fail(at_clk(cycle), $sformatf("extra record: %s", got));
      return;
    end
    if (record_matches(expected[spot][0], beat0, beat1)) begin
      void'(expected[spot].pop_front());
      return;
    end

    // A failure; resynchronize on a later entry that matches, if there is one
    foreach (expected[spot][i]) begin
      if (i > 0 && record_matches(expected[spot][i], beat0, beat1)) begin
        later = i;
        break;
      end
    end
    if (later < 0 && expected[spot][0].beat1[55:48] != beat1[55:48]) begin
      fail(at_clk(cycle), $sformatf("extra record: %s, next expected %s", got, expected_text(expected[spot][0])));
      return;
    end
    if (later < 0) begin
      record = expected[spot].pop_front();
      fail(at_clk(cycle), $sformatf("wrong record: got %s, expected %s", got, expected_text(record)));
      return;
    end
    for (int i = 0; i <= later; i++) begin
      record = expected[spot].pop_front();
      if (i < later && !record.optional)
        fail(at_clk(cycle), $sformatf("missing record: expected %s before %s", expected_text(record), got));
    end
  endfunction

  // Record port monitor
  int reset_start = 0;
  int last_low = -1;
  bit reset_reported = 1'b0;
  bit have_beat0 = 1'b0;
  logic [63:0] beat0 = '0;
  bit held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;

  function automatic void check_core_edge(int cycle);
    bit quiet;
    bit settled;

    // Reset windows
    if (rst_n !== 1'b1) begin
      if (last_low != cycle - 1) begin
        reset_start = cycle;
        reset_reported = 1'b0;
      end
      last_low = cycle;
    end
    quiet = last_low >= 0 && cycle <= last_low + RESET_RELEASE;
    settled = cycle >= reset_start + RESET_SETTLE;

    // Nothing moves across a reset, and a record cut by it is dropped
    if (quiet) begin
      have_beat0 = 1'b0;
      held = 1'b0;
      if (settled && res_valid !== 1'b0 && !reset_reported) begin
        fail(at_clk(cycle), $sformatf("res_valid is %b while the core logic is in reset", res_valid));
        reset_reported = 1'b1;
      end
      return;
    end
    if ($isunknown(res_valid)) begin
      fail(at_clk(cycle), "res_valid is unknown");
      return;
    end

    // A stalled beat stays put
    if (held) begin
      if (res_valid !== 1'b1)
        fail(at_clk(cycle), "res_valid fell before its beat moved");
      else if (res_data !== held_data || res_last !== held_last)
        fail(at_clk(cycle), $sformatf("beat changed before it moved: data %h last %b, was %h last %b",
                                      res_data, res_last, held_data, held_last));
    end
    held = res_valid === 1'b1 && res_ready !== 1'b1;
    held_data = res_data;
    held_last = res_last;

    // Beats that move
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if ($isunknown(res_last))
        fail(at_clk(cycle), "res_last is unknown on a beat");
      if (!have_beat0) begin
        if (res_last !== 1'b0)
          fail(at_clk(cycle), $sformatf("res_last high on the first beat of a record (data %h)", res_data));
        else begin
          beat0 = res_data;
          have_beat0 = 1'b1;
        end
      end else if (res_last !== 1'b1) begin
        fail(at_clk(cycle), $sformatf("res_last low on the second beat of a record (data %h)", res_data));
        beat0 = res_data;
      end else begin
        have_beat0 = 1'b0;
        check_record(cycle, beat0, res_data);
      end
    end
  endfunction

  // Ring output monitor
  int ring_check_index = 0;
  int ring_checks_done = 0;
  int ring_checks_skipped = 0;
  int ring_reset_start = 0;
  int ring_last_low = -1;

  function automatic void check_ring_edge(int cycle);
    bit settled;

    // Reset windows
    if (ring_rst_n !== 1'b1) begin
      if (ring_last_low != cycle - 1)
        ring_reset_start = cycle;
      ring_last_low = cycle;
    end
    settled = ring_last_low < 0 || cycle >= ring_reset_start + RESET_SETTLE;

    while (ring_check_index < ring_checks.size() && ring_checks[ring_check_index].cycle == cycle) begin
      ring_check_t check = ring_checks[ring_check_index];
      string where = $sformatf("ring cycle %0d (clk cycle %0d)", cycle, core_edge);
      ring_check_index++;
      if (!settled) begin
        ring_checks_skipped++;
        continue;
      end
      ring_checks_done++;
      if ($isunknown(ring_out_valid) || ring_out_valid != check.valid)
        fail(where, $sformatf("ring_out_valid %b, expected %b (ring_expect.txt line %0d)",
                              ring_out_valid, check.valid, check.source_line));
      else if ($isunknown(ring_out_data & check.mask) || ((ring_out_data ^ check.data) & check.mask) != 16'h0000)
        fail(where, $sformatf("ring_out_data %h, expected %h under mask %h (ring_expect.txt line %0d)",
                              ring_out_data, check.data, check.mask, check.source_line));
    end
  endfunction

  always @(posedge ring_clk) begin
    int cycle;
    cycle = ring_edge;
    ring_edge = cycle + 1;
    if (case_loaded && !run_done)
      check_ring_edge(cycle);
  end

  // Spacing of records of one spot in the steady state
  function automatic void report_line_cycles();
    real worst = 0.0;
    for (int spot = 0; spot < LANES; spot++) begin
      int count = record_cycles[spot].size() - WARMUP_RECORDS;
      real spacing;
      if (!lanes_active[spot])
        continue;
      if (count < MIN_STEADY_RECORDS) begin
        fail("end", $sformatf("line_cycles: spot %0d has %0d steady-state records, at least %0d needed",
                              spot, count < 0 ? 0 : count, MIN_STEADY_RECORDS));
        continue;
      end
      spacing = real'(record_cycles[spot][$] - record_cycles[spot][WARMUP_RECORDS]) / real'(count - 1);
      $display("line spacing: spot %0d, %0d records, average %0.2f cycles", spot, count, spacing);
      if (spacing > worst)
        worst = spacing;
    end
    $display("FIGURE line_cycles %0d", int'(worst));
  endfunction

  // End of run
  function automatic void end_run();
    run_done = 1'b1;
    for (int spot = 0; spot < LANES; spot++)
      foreach (expected[spot][i])
        if (!expected[spot][i].optional)
          fail(at_clk(run_cycles), $sformatf("missing record at end of run, expected %s", expected_text(expected[spot][i])));
    if (ring_check_index < ring_checks.size())
      fail($sformatf("ring cycle %0d", ring_edge), $sformatf("%0d ring_out checks lie beyond the run, first from ring_expect.txt line %0d",
                                                             ring_checks.size() - ring_check_index,
                                                             ring_checks[ring_check_index].source_line));
    if (line_cycles)
      report_line_cycles();
    $display("test %s: %0d clk cycles, %0d ring cycles, %0d records, %0d ring checks",
             test_name, run_cycles, ring_edge, records_seen, ring_checks_done);
    if (ring_checks_skipped > 0)
      $display("%0d ring_out checks fell before a ring reset took effect and were not made", ring_checks_skipped);
    if (fail_count > PRINT_LIMIT)
      $display("%0d more failures not shown", fail_count - PRINT_LIMIT);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge clk) begin
    int cycle;
    cycle = core_edge;
    core_edge = cycle + 1;
    if (case_loaded && !run_done) begin
      check_core_edge(cycle);
      if (core_edge == run_cycles)
        end_run();
    end
  end

  // Start
  initial begin : start
    for (int lane = 0; lane < LANES; lane++) begin
      pix_data[lane] = '0;
      line_index[lane] = 0;
    end
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 0.1 || period_ns > 100.0))
      fail("setup", $sformatf("+period_ns=%f out of range", period_ns));
    load_case();
    if (fail_count != 0) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      start_run();
    end
  end

  function automatic void start_run();
    $display("test %s: %0d lines, %0d images, %0d triggers, %0d ring beats, %0d ring checks, %0d expected records",
             test_name, lines[0].size() + lines[1].size() + lines[2].size() + lines[3].size(), image_count,
             trig_at.num(), ring_beat_at.num(), ring_checks.size(),
             expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size());
    drive_core(0);
    drive_ring(0);
    case_loaded = 1'b1;
  endfunction

endmodule
