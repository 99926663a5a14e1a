// Long runs of lsp_top that drive the register counters past 65,535
`timescale 1ns/1ps

module lsp_counters_tb;

  localparam int LANES = 4;
  localparam int LINE_BEATS = 512;
  localparam longint LIMIT = 65535;
  localparam longint WRAP = 65536;
  localparam int NODE_FIT = 4;
  localparam int NODE_TOP = 5;
  localparam int SPACE_CORE = 0;
  localparam int SPACE_NODE = 7;

  // Register numbers
  localparam int LINE_COUNT = 3;
  localparam int SHORT_COUNT = 4;
  localparam int DROP_BEATS = 5;
  localparam int DROP_LINES = 6;
  localparam int OVERRUN_COUNT = 16;
  localparam int FIT_COUNT = 17;
  localparam int REC_DROPS = 0;
  localparam int FIFO_LEVEL = 1;
  localparam int NO_TRIG_COUNT = 2;
  localparam int FRAME_ERRORS = 1;

  // Every record of a short line is out well within this many cycles of the
  // last beat, and a fitted window within 700 plus three windows ahead
  localparam int SETTLE_CYCLES = 2000;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [47:0] pix_data [LANES];
  logic pix_valid [LANES];
  logic pix_sol [LANES];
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Clocks, 941 ps and 20 ns, both rising first at 1 ns
  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #0.470;
      clk = 1'b0;
      #0.471;
    end
  end

  initial begin
    #1.0;
    forever begin
      ring_clk = 1'b1;
      #10.0;
      ring_clk = 1'b0;
      #10.0;
    end
  end

  string run_name = "";
  int fail_count = 0;
  int check_count = 0;
  longint cycle = 0;
  longint cycle_limit = 0;

  function automatic void fail(string what);
    fail_count++;
    $display("FAIL %s", what);
  endfunction

  function automatic void finish_run();
    $display("run %s: %0d checks, %0d failed, %0d clk cycles", run_name, check_count, fail_count, cycle);
    if (fail_count == 0 && check_count > 0)
      $display("COUNTERS PASS");
    else
      $display("COUNTERS FAIL");
    $finish(0);
  endfunction

  // Watchdog on clk cycles, set by each run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    timebase <= timebase + 64'd1;
    if (cycle_limit > 0 && cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run %s still going after %0d clk cycles", run_name, cycle));
      finish_run();
    end
  end

  // Pixel events as the ports see them
  longint lines_opened [LANES];
  longint lines_closed [LANES];
  longint short_lines [LANES];
  longint beats_discarded [LANES];
  bit line_open [LANES];
  int line_beats [LANES];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (pix_valid[lane] === 1'b1) begin
        if (pix_sol[lane] === 1'b1) begin
          if (line_open[lane]) begin
            lines_closed[lane]++;
            short_lines[lane]++;
          end
          lines_opened[lane]++;
          line_open[lane] = 1'b1;
          line_beats[lane] = 1;
        end else if (line_open[lane]) begin
          line_beats[lane]++;
          if (line_beats[lane] == LINE_BEATS) begin
            lines_closed[lane]++;
            line_open[lane] = 1'b0;
          end
        end else begin
          beats_discarded[lane]++;
        end
      end
    end
  end

  // Records as they leave
  longint records [LANES];
  longint fitted_records [LANES];
  longint overrun_records = 0;
  longint no_trigger_records = 0;
  longint records_total = 0;
  bit have_beat0 = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (!have_beat0) begin
        if (res_last !== 1'b0)
          fail($sformatf("clk cycle %0d: res_last high on the first beat of a record", cycle));
        have_beat0 = 1'b1;
      end else if (res_last !== 1'b1) begin
        fail($sformatf("clk cycle %0d: res_last low on the second beat of a record", cycle));
      end else begin
        int spot = int'(res_data[57:56]);
        have_beat0 = 1'b0;
        records_total++;
        records[spot]++;
        overrun_records += res_data[60];
        no_trigger_records += res_data[62];
        if (res_data[60:58] == 3'b000)
          fitted_records[spot]++;
      end
    end
  end

  // Ring output frames
  logic [15:0] frame_beats [$];
  logic [15:0] last_frame [$];
  int frames_seen = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      if (ring_out_valid === 1'b1) begin
        frame_beats.push_back(ring_out_data);
      end else if (frame_beats.size() > 0) begin
        last_frame = frame_beats;
        frame_beats.delete();
        frames_seen++;
      end
    end
  end

  // Ring access
  function automatic logic [15:0] header(int node, int op, int space, int address);
    return {3'(node), 2'(op), 3'(space), 8'(address)};
  endfunction

  task automatic ring_send(logic [15:0] beats [$], int gap);
    foreach (beats[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = beats[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (gap) @(negedge ring_clk);
  endtask

  task automatic ring_write(int node, int space, int address, logic [15:0] value);
    logic [15:0] beats [$];
    beats.push_back(header(node, 0, space, address));
    beats.push_back(value);
    ring_send(beats, 9);
  endtask

  task automatic ring_read(int node, int space, int address, output logic [15:0] status, output logic [15:0] value);
    logic [15:0] sent [$];
    int seen = frames_seen;
    sent.push_back(header(node, 1, space, address));
    repeat (6)
      sent.push_back(16'h0000);
    ring_send(sent, 0);
    wait (frames_seen > seen);
    if (last_frame.size() != 7 || last_frame[0] !== sent[0]) begin
      fail($sformatf("ring read of node %0d space %0d address %0d came back as %p", node, space, address, last_frame));
      status = 16'hffff;
      value = 16'hffff;
    end else begin
      status = last_frame[5];
      value = last_frame[6];
    end
    repeat (9) @(negedge ring_clk);
  endtask

  // Counter checks
  function automatic string node_name(int node);
    if (node < LANES)
      return $sformatf("lane %0d", node);
    return node == NODE_FIT ? "fit" : "top";
  endfunction

  function automatic longint expected_value(longint events, bit wraps);
    if (wraps)
      return events % WRAP;
    return events > LIMIT ? LIMIT : events;
  endfunction

  task automatic check_register(int node, int space, int address, string name, longint events, bit wraps,
                                string unit = "events");
    logic [15:0] status;
    logic [15:0] value;
    longint expected = expected_value(events, wraps);
    string text;
    ring_read(node, space, address, status, value);
    check_count++;
    text = $sformatf("%s %s: read %0d, expected %0d after %0d %s", node_name(node), name, value, expected, events, unit);
    if (status !== 16'h0000)
      fail($sformatf("%s (status %h)", text, status));
    else if (value !== 16'(expected))
      fail(text);
    else
      $display("PASS %s", text);
  endtask

  task automatic check_counter(int node, int address, string name, longint events, bit wraps = 1'b0,
                               string unit = "events");
    check_register(node, SPACE_CORE, address, name, events, wraps, unit);
  endtask

  task automatic check_equal(string what, longint value, longint expected);
    check_count++;
    if (value != expected)
      fail($sformatf("%s: %0d, expected %0d", what, value, expected));
    else
      $display("PASS %s: %0d", what, value);
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // Reset both domains for 10 ring cycles (212 clk cycles, above 86)
  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
  endtask

  // Pixel traffic
  task automatic idle_lane(int lane);
    pix_valid[lane] = 1'b0;
    pix_sol[lane] = 1'b0;
    pix_data[lane] = '0;
  endtask

  // One-beat lines in consecutive cycles: each sol closes the line before
  task automatic line_burst(int lane, longint count);
    for (longint i = 0; i < count; i++) begin
      @(negedge clk);
      pix_valid[lane] = 1'b1;
      pix_sol[lane] = 1'b1;
      pix_data[lane] = 48'(i);
    end
    @(negedge clk);
    idle_lane(lane);
  endtask

  // One-beat lines every spacing cycles
  task automatic spaced_lines(int lane, longint count, int spacing);
    for (longint i = 0; i < count; i++) begin
      @(negedge clk);
      pix_valid[lane] = 1'b1;
      pix_sol[lane] = 1'b1;
      pix_data[lane] = 48'(i);
      @(negedge clk);
      idle_lane(lane);
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  // Beats without sol, which no open line takes
  task automatic stray_beats(int lane, longint count);
    for (longint i = 0; i < count; i++) begin
      @(negedge clk);
      pix_valid[lane] = 1'b1;
      pix_sol[lane] = 1'b0;
      pix_data[lane] = 48'(i);
    end
    @(negedge clk);
    idle_lane(lane);
  endtask

  // Lines that the lane drops, from the ports at rest: every closed line
  // either gives a record or is dropped, while the output FIFO drops nothing
  function automatic longint lines_dropped(int lane);
    return lines_closed[lane] - records[lane];
  endfunction

  // A lane's counters, at rest
  task automatic check_lane_counters(int lane);
    check_counter(lane, LINE_COUNT, "LINE_COUNT", lines_opened[lane], 1'b1, "lines opened");
    check_counter(lane, SHORT_COUNT, "SHORT_COUNT", short_lines[lane], 1'b0, "short lines");
    check_counter(lane, DROP_BEATS, "DROP_BEATS", beats_discarded[lane], 1'b0, "stray beats");
    check_counter(lane, DROP_LINES, "DROP_LINES", lines_dropped(lane), 1'b0, "lines dropped");
  endtask

  // DROP_LINES. A burst of one-beat lines closes a line in every cycle, and a
  // line that closes while the lane still holds an earlier one not yet
  // offered is dropped. The first line of a burst on a lane at rest is never
  // dropped, so a burst of n lines drops at most n - 1.
  longint drop_base [LANES];
  longint opened_base [LANES];
  longint short_base [LANES];

  task automatic bring_drops_to(int lane, longint target, longint burst_limit);
    int idle_bursts = 0;
    while (lines_dropped(lane) < target) begin
      longint dropped = lines_dropped(lane);
      longint count = target - dropped + 1;
      if (count > burst_limit)
        count = burst_limit;
      line_burst(lane, count);
      settle();
      if (count < burst_limit)
        $display("lane %0d: a burst of %0d lines dropped %0d", lane, count, lines_dropped(lane) - dropped);
      if (lines_dropped(lane) == dropped)
        idle_bursts++;
      if (idle_bursts > 20) begin
        fail($sformatf("lane %0d drops no line in bursts of %0d", lane, count));
        return;
      end
    end
  endtask

  task automatic run_drop_lines();
    cycle_limit = 3_000_000;
    reset_all();

    // One burst of 4,096 lines on each lane, well below the limits
    for (int lane = 0; lane < LANES; lane++) begin
      line_burst(lane, 1);
      settle();
      line_burst(lane, 4096);
      settle();
      $display("lane %0d: a burst of 4096 one-beat lines gave %0d records and %0d dropped lines",
               lane, records[lane], lines_dropped(lane));
    end
    for (int lane = 0; lane < LANES; lane++)
      check_lane_counters(lane);

    // Up to the limit, then past it
    for (int lane = 0; lane < LANES; lane++)
      bring_drops_to(lane, LIMIT - 1, 8192);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_counters(lane);
    check_counter(NODE_TOP, REC_DROPS, "REC_DROPS", 0, 1'b0, "records dropped");
    check_counter(NODE_TOP, NO_TRIG_COUNT, "NO_TRIG_COUNT", no_trigger_records, 1'b0, "records without trigger");
    for (int lane = 0; lane < LANES; lane++)
      bring_drops_to(lane, LIMIT + 100, 256);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_counters(lane);

    // A write clears, and counting goes on from zero
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(lane, SPACE_CORE, DROP_LINES, 16'h5a5a);
      ring_write(lane, SPACE_CORE, LINE_COUNT, 16'hffff);
      drop_base[lane] = lines_dropped(lane);
      opened_base[lane] = lines_opened[lane];
      check_counter(lane, DROP_LINES, "DROP_LINES", 0, 1'b0, "lines dropped since the write");
      check_counter(lane, LINE_COUNT, "LINE_COUNT", 0, 1'b1, "lines opened since the write");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      line_burst(lane, 64);
      settle();
      check_counter(lane, DROP_LINES, "DROP_LINES", lines_dropped(lane) - drop_base[lane], 1'b0,
                    "lines dropped since the write");
      check_counter(lane, LINE_COUNT, "LINE_COUNT", lines_opened[lane] - opened_base[lane], 1'b1,
                    "lines opened since the write");
    end
    check_counter(NODE_TOP, REC_DROPS, "REC_DROPS", 0, 1'b0, "records dropped");
  endtask

  task automatic run_stray_beats();
    cycle_limit = 500_000;
    reset_all();

    // The lanes take no line after reset, so every beat without sol is discarded
    fork
      stray_beats(0, LIMIT - 1);
      stray_beats(1, LIMIT - 1);
      stray_beats(2, LIMIT - 1);
      stray_beats(3, LIMIT - 1);
    join
    settle();
    for (int lane = 0; lane < LANES; lane++)
      check_counter(lane, DROP_BEATS, "DROP_BEATS", beats_discarded[lane], 1'b0, "stray beats");

    for (int lane = 0; lane < LANES; lane++)
      stray_beats(lane, 1 + 200 * lane);
    settle();
    for (int lane = 0; lane < LANES; lane++) begin
      check_counter(lane, DROP_BEATS, "DROP_BEATS", beats_discarded[lane], 1'b0, "stray beats");
      check_counter(lane, LINE_COUNT, "LINE_COUNT", lines_opened[lane], 1'b1, "lines opened");
    end

    for (int lane = 0; lane < LANES; lane++)
      stray_beats(lane, 300);
    settle();
    for (int lane = 0; lane < LANES; lane++) begin
      longint base;
      check_counter(lane, DROP_BEATS, "DROP_BEATS", beats_discarded[lane], 1'b0, "stray beats");
      ring_write(lane, SPACE_CORE, DROP_BEATS, 16'hffff);
      base = beats_discarded[lane];
      check_counter(lane, DROP_BEATS, "DROP_BEATS", 0, 1'b0, "stray beats since the write");
      stray_beats(lane, 10 + lane);
      settle();
      check_counter(lane, DROP_BEATS, "DROP_BEATS", beats_discarded[lane] - base, 1'b0, "stray beats since the write");
    end
  endtask

  // SHORT_COUNT, NO_TRIG_COUNT and REC_DROPS. One-beat lines far enough apart
  // that each is offered before the next closes, on all four lanes, with no
  // trigger ever, so that every record carries no_trigger.
  localparam int LINE_SPACING = 16;

  // Lines on every lane at once, lane k starting 4k cycles late so that
  // records take turns at the port
  task automatic late_lines(int lane, longint count);
    repeat (4 * lane) @(negedge clk);
    spaced_lines(lane, count, LINE_SPACING);
  endtask

  task automatic lines_on_lanes(longint counts [LANES]);
    fork
      late_lines(0, counts[0]);
      late_lines(1, counts[1]);
      late_lines(2, counts[2]);
      late_lines(3, counts[3]);
    join
  endtask

  task automatic bring_no_trigger_to(longint target);
    while (no_trigger_records < target) begin
      longint counts [LANES];
      longint remaining = target - no_trigger_records;
      if (remaining > 4 * 4096)
        remaining = 4 * 4096;
      for (int lane = 0; lane < LANES; lane++)
        counts[lane] = (remaining + lane) / LANES;
      lines_on_lanes(counts);
      settle();
    end
  endtask

  task automatic bring_short_to(longint target);
    longint counts [LANES];
    bit more = 1'b1;
    while (more) begin
      more = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        counts[lane] = target - (short_lines[lane] - short_base[lane]);
        if (counts[lane] > 4096)
          counts[lane] = 4096;
        if (counts[lane] < 0)
          counts[lane] = 0;
        more |= counts[lane] > 0;
      end
      if (more) begin
        lines_on_lanes(counts);
        settle();
      end
    end
  endtask

  task automatic run_records();
    longint produced;
    longint counts [LANES];
    longint closed_before [LANES];
    longint dropped_before [LANES];
    longint no_trigger_base;
    longint records_base;
    cycle_limit = 4_000_000;
    reset_all();

    // Open a line on every lane; the lines below close it first
    for (int lane = 0; lane < LANES; lane++)
      counts[lane] = 1;
    lines_on_lanes(counts);
    settle();

    // NO_TRIG_COUNT at the limit
    bring_no_trigger_to(LIMIT - 1);
    check_counter(NODE_TOP, NO_TRIG_COUNT, "NO_TRIG_COUNT", no_trigger_records, 1'b0, "records without trigger");
    check_counter(NODE_TOP, REC_DROPS, "REC_DROPS", 0, 1'b0, "records dropped");

    // SHORT_COUNT at the limit on every lane, then past it
    bring_short_to(LIMIT - 1);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_counters(lane);
    check_counter(NODE_TOP, NO_TRIG_COUNT, "NO_TRIG_COUNT", no_trigger_records, 1'b0, "records without trigger");
    bring_short_to(LIMIT + 20);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_counters(lane);
    check_counter(NODE_TOP, REC_DROPS, "REC_DROPS", 0, 1'b0, "records dropped");
    check_equal("records without no_trigger", records_total - no_trigger_records, 0);

    // A write clears them
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(lane, SPACE_CORE, SHORT_COUNT, 16'h0001);
      short_base[lane] = short_lines[lane];
      check_counter(lane, SHORT_COUNT, "SHORT_COUNT", 0, 1'b0, "short lines since the write");
    end
    ring_write(NODE_TOP, SPACE_CORE, NO_TRIG_COUNT, 16'h8000);
    no_trigger_base = no_trigger_records;
    check_counter(NODE_TOP, NO_TRIG_COUNT, "NO_TRIG_COUNT", 0, 1'b0, "records without trigger since the write");

    // REC_DROPS: with res_ready low the output FIFO keeps eight records and
    // drops every later one. Nothing leaves, so the lane closures count the
    // records, and DROP_LINES shows that no lane dropped a line meanwhile.
    @(negedge clk);
    res_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      closed_before[lane] = lines_closed[lane];
      dropped_before[lane] = lines_dropped(lane);
    end
    produced = 0;
    while (produced - 8 < LIMIT - 1) begin
      longint remaining = LIMIT - 1 - (produced - 8);
      if (remaining > 4 * 4096)
        remaining = 4 * 4096;
      for (int lane = 0; lane < LANES; lane++)
        counts[lane] = (remaining + lane) / LANES;
      lines_on_lanes(counts);
      settle();
      produced = 0;
      for (int lane = 0; lane < LANES; lane++)
        produced += lines_closed[lane] - closed_before[lane];
    end
    check_counter(NODE_TOP, REC_DROPS, "REC_DROPS", produced - 8, 1'b0, "records dropped");
    check_counter(NODE_TOP, FIFO_LEVEL, "FIFO_LEVEL", 8, 1'b0, "records held");
    for (int lane = 0; lane < LANES; lane++)
      counts[lane] = 25;
    lines_on_lanes(counts);
    settle();
    produced += 4 * 25;
    check_counter(NODE_TOP, REC_DROPS, "REC_DROPS", produced - 8, 1'b0, "records dropped");
    for (int lane = 0; lane < LANES; lane++) begin
      check_counter(lane, DROP_LINES, "DROP_LINES", dropped_before[lane], 1'b0, "lines dropped");
      check_counter(lane, SHORT_COUNT, "SHORT_COUNT", short_lines[lane] - short_base[lane], 1'b0,
                    "short lines since the write");
    end
    ring_write(NODE_TOP, SPACE_CORE, REC_DROPS, 16'h0000);
    check_counter(NODE_TOP, REC_DROPS, "REC_DROPS", 0, 1'b0, "records dropped since the write");

    // The eight held records leave and count again
    records_base = records_total;
    @(negedge clk);
    res_ready = 1'b1;
    settle();
    check_counter(NODE_TOP, NO_TRIG_COUNT, "NO_TRIG_COUNT", no_trigger_records - no_trigger_base, 1'b0,
                  "records without trigger since the write");
    check_counter(NODE_TOP, FIFO_LEVEL, "FIFO_LEVEL", 0, 1'b0, "records held");
    check_equal("records out after res_ready rose", records_total - records_base, 8);
  endtask

  // FIT_COUNT. Complete lines back to back on all four lanes, one window each
  // per 512 cycles, after dark 0 and gain 1.0 were filled on every lane.
  logic [47:0] fringe [LINE_BEATS];

  function automatic longint sum_fitted();
    longint total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += fitted_records[lane];
    return total;
  endfunction

  task automatic fill_calibration();
    logic [15:0] beats [$];
    for (int space = 1; space <= 2; space++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        beats.delete();
        beats.push_back(header(lane, 2, space, 0));
        repeat (8)
          beats.push_back(space == 1 ? 16'h0000 : 16'h4000);
        ring_send(beats, 1);
      end
      repeat (41) @(negedge ring_clk);
    end
  endtask

  // Whole lines on the lanes whose bit is set, all in step
  task automatic full_lines(longint count, logic [LANES-1:0] lanes);
    for (longint line = 0; line < count; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
          pix_valid[lane] = lanes[lane];
          pix_sol[lane] = lanes[lane] && beat == 0;
          pix_data[lane] = fringe[beat];
        end
      end
    end
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      idle_lane(lane);
  endtask

  task automatic check_fit_counters(string unit);
    longint fitted = sum_fitted();
    check_counter(NODE_FIT, FIT_COUNT, "FIT_COUNT", fitted, 1'b1, unit);
    check_counter(NODE_FIT, OVERRUN_COUNT, "OVERRUN_COUNT", overrun_records, 1'b0, "records flagged overrun");
  endtask

  task automatic run_fits();
    longint lines_each;
    cycle_limit = 9_500_000;
    reset_all();
    fill_calibration();

    // A triangular fringe of period 32 pixels on a pedestal
    for (int beat = 0; beat < LINE_BEATS; beat++)
      for (int k = 0; k < 4; k++) begin
        int x = 4 * beat + k;
        int phase = x % 32;
        fringe[beat][12*k +: 12] = 12'(600 + 40 * (phase < 16 ? phase : 32 - phase));
      end

    // 65,532 windows, then three more to reach 65,535, then past the wrap
    lines_each = (LIMIT - 3) / LANES;
    for (longint done = 0; done < lines_each; done += 4096) begin
      longint count = lines_each - done < 4096 ? lines_each - done : 4096;
      full_lines(count, 4'b1111);
      settle();
      $display("clk cycle %0d: %0d windows fitted", cycle, sum_fitted());
    end
    check_fit_counters("windows fitted");
    full_lines(1, 4'b0111);
    settle();
    check_fit_counters("windows fitted");
    full_lines(20, 4'b1111);
    settle();
    check_fit_counters("windows fitted");
    for (int lane = 0; lane < LANES; lane++)
      check_lane_counters(lane);
    check_counter(NODE_TOP, NO_TRIG_COUNT, "NO_TRIG_COUNT", no_trigger_records, 1'b0, "records without trigger");
    check_counter(NODE_TOP, REC_DROPS, "REC_DROPS", 0, 1'b0, "records dropped");

    // A write clears it
    ring_write(NODE_FIT, SPACE_CORE, FIT_COUNT, 16'h1234);
    check_counter(NODE_FIT, FIT_COUNT, "FIT_COUNT", 0, 1'b1, "windows fitted since the write");
  endtask

  // FRAME_ERRORS. One-beat frames with op 3 go to the six nodes in turn with
  // an idle beat between them, so that each node sees one every 12 ring
  // cycles, more than the 8 idle cycles that one node needs between frames.
  longint frames_sent [NODE_TOP + 1];

  task automatic bad_frames(longint rounds);
    for (longint round = 0; round < rounds; round++)
      for (int node = 0; node <= NODE_TOP; node++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = header(node, 3, SPACE_CORE, 0);
        frames_sent[node]++;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    repeat (9) @(negedge ring_clk);
  endtask

  task automatic check_frame_errors(longint base = 0);
    for (int node = 0; node <= NODE_TOP; node++)
      check_register(node, SPACE_NODE, FRAME_ERRORS, "FRAME_ERRORS", frames_sent[node] - base, 1'b0,
                     "op 3 frames");
  endtask

  task automatic run_frames();
    cycle_limit = 18_000_000;
    reset_all();
    bad_frames(LIMIT - 1);
    check_frame_errors();
    bad_frames(1);
    check_frame_errors();
    bad_frames(100);
    check_frame_errors();
    for (int node = 0; node <= NODE_TOP; node++)
      ring_write(node, SPACE_NODE, FRAME_ERRORS, 16'h00ff);
    for (int node = 0; node <= NODE_TOP; node++)
      frames_sent[node] = 0;
    check_frame_errors();
    bad_frames(3);
    check_frame_errors();
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      idle_lane(lane);
      line_open[lane] = 1'b0;
      line_beats[lane] = 0;
    end
    if (!$value$plusargs("run=%s", run_name)) begin
      fail("no +run=NAME given");
      finish_run();
    end
    $display("run %s", run_name);
    case (run_name)
      "drop_lines": run_drop_lines();
      "stray_beats": run_stray_beats();
      "records": run_records();
      "fits": run_fits();
      "frames": run_frames();
      default: fail($sformatf("unknown run %s", run_name));
    endcase
    finish_run();
  end

endmodule
