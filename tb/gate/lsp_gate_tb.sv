// Gate-level testbench of lsp_top: unknown outputs after reset, read latency
`timescale 1ns/1ps

module lsp_gate_tb;

  localparam int LANES = 4;
  localparam int BEATS_PER_LINE = 512;
  localparam real CLK_PERIOD_NS = 0.941;
  localparam real CLK_HIGH_NS = 0.470;
  localparam real CLK_LOW_NS = 0.471;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real CLK_FIRST_EDGE_NS = 1.0;
  localparam real RING_FIRST_EDGE_NS = 1.3;

  // Minimum reset length (Wanaka-LSP interface, Resets)
  localparam int RESET_CLK_CYCLES = 86;
  localparam int RESET_RING_CYCLES = 4;

  // A reset sampled low at edge L holds the logic from edge L + 4, and the
  // output registers follow one edge later. We allow one edge more.
  localparam int RESET_REACH = 6;

  // Stimulus schedule, in ring_clk cycles before the reset and clk cycles after it
  localparam int POWER_UP_RING_CYCLES = 1;
  localparam int IDLE_CYCLES = 300;
  localparam int LANE_STAGGER = 3;
  localparam int LINES_PER_LANE = 1;
  localparam int RECORD_TIMEOUT = 4000;
  localparam int TAIL_CYCLES = 100;

  // Read port timing (Wanaka-LSP interface, Read port). Word 2*pair reaches
  // the fit engine three cycles after the lane's input register, and word
  // 2*pair + 1 one cycle later.
  localparam int LATENCY_SPEC = 5;
  localparam int LATENCY_LIMIT = 6;
  localparam int PENDING_DEPTH = 16;
  localparam int PRINT_LIMIT = 40;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [LANES-1:0][47:0] pix_data = '0;
  logic [LANES-1:0] pix_valid = '0;
  logic [LANES-1:0] pix_sol = '0;
  logic [63:0] timebase = 64'h0123_4567_0000_0000;
  logic line_trig = 1'b0;
  wire [63:0] res_data;
  wire res_valid;
  wire res_last;
  logic res_ready = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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

  // Run control
  string mode = "";
  bit check_unknown = 1'b0;
  bit check_latency = 1'b0;
  int fail_count = 0;
  bit run_done = 1'b0;

  function automatic void fail(string what);
    fail_count++;
    if (fail_count <= PRINT_LIMIT)
      $display("FAIL %s", what);
  endfunction

  // Clocks
  int clk_edge = 0;
  int ring_edge = 0;

  initial begin : core_clock
    #(CLK_FIRST_EDGE_NS);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
      #(CLK_LOW_NS);
    end
  end

  initial begin : ring_clock
    #(RING_FIRST_EDGE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Resets of both domains together, held for the minimum length. The pulse
  // starts just after a ring edge, so it covers exactly 4 ring edges and 86
  // clk edges.
  real reset_length_ns;
  bit released = 1'b0;
  int release_edge = -1;

  initial begin : resets
    reset_length_ns = RESET_CLK_CYCLES * CLK_PERIOD_NS;
    if (RESET_RING_CYCLES * RING_PERIOD_NS > reset_length_ns)
      reset_length_ns = RESET_RING_CYCLES * RING_PERIOD_NS;
    repeat (POWER_UP_RING_CYCLES) @(posedge ring_clk);
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    release_edge = clk_edge;
    released = 1'b1;
  end

  // Edges at which each reset is sampled low
  int rst_low_clk = 0;
  int rst_low_ring = 0;
  int ring_rst_low_clk = 0;
  int ring_rst_low_ring = 0;
  int core_reach_edge = -1;
  int ring_reach_edge = -1;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      rst_low_clk++;
      if (core_reach_edge < 0)
        core_reach_edge = clk_edge + RESET_REACH;
    end
    if (ring_rst_n === 1'b0)
      ring_rst_low_clk++;
  end

  always @(posedge ring_clk) begin
    if (rst_n === 1'b0)
      rst_low_ring++;
    if (ring_rst_n === 1'b0) begin
      ring_rst_low_ring++;
      if (ring_reach_edge < 0)
        ring_reach_edge = ring_edge + RESET_REACH;
    end
  end

  // Stimulus: a fringe under a Gaussian envelope, one period of 16 pixels,
  // which matches the reset frequency F = 0x100000 of every spot
  function automatic logic [11:0] pixel(int lane, int line, int x);
    real centre;
    real envelope;
    real fringe;
    centre = 800.0 + 150.0 * lane + 40.0 * line;
    envelope = $exp(-((x - centre) / 260.0) * ((x - centre) / 260.0));
    fringe = 0.5 + 0.5 * $cos(6.283185307 * (x / 16.0 + 0.1 * lane + 0.05 * line));
    return 12'($rtoi(100.0 + 3000.0 * envelope * fringe));
  endfunction

  function automatic logic [47:0] beat_data(int lane, int line, int beat);
    logic [47:0] data;
    for (int i = 0; i < 4; i++)
      data[12*i +: 12] = pixel(lane, line, 4 * beat + i);
    return data;
  endfunction

  // Line-buffer word as the lane writes it, with dark 0 and gain 1.0
  function automatic logic [127:0] buffer_word(int lane, int line, int word);
    logic [127:0] data;
    for (int k = 0; k < 8; k++)
      data[16*k +: 16] = {pixel(lane, line, 8 * word + k), 4'd0};
    return data;
  endfunction

  // Table contents, loaded straight into the SRAM models in place of ring
  // fills, which would take far longer than the run
  function automatic logic [63:0] height_word(int spot, int index);
    logic [31:0] base;
    logic [31:0] slope;
    base = 32'(index * 4096 + spot * 1000000);
    slope = 32'(4096 + 256 * spot);
    return {slope, base};
  endfunction

  task automatic load_tables();
    for (int w = 0; w < 256; w++) begin
      dut.u_lane0.\u_calib/u_dark/u_ram .mem[w] = '0;
      dut.u_lane1.\u_calib/u_dark/u_ram .mem[w] = '0;
      dut.u_lane2.\u_calib/u_dark/u_ram .mem[w] = '0;
      dut.u_lane3.\u_calib/u_dark/u_ram .mem[w] = '0;
      dut.u_lane0.\u_calib/u_gain/u_ram .mem[w] = {8{16'h4000}};
      dut.u_lane1.\u_calib/u_gain/u_ram .mem[w] = {8{16'h4000}};
      dut.u_lane2.\u_calib/u_gain/u_ram .mem[w] = {8{16'h4000}};
      dut.u_lane3.\u_calib/u_gain/u_ram .mem[w] = {8{16'h4000}};
      dut.u_fit.\u_backend/u_tables/g_table[0].u_sram/u_ram .mem[w] = height_word(0, w);
      dut.u_fit.\u_backend/u_tables/g_table[1].u_sram/u_ram .mem[w] = height_word(1, w);
      dut.u_fit.\u_backend/u_tables/g_table[2].u_sram/u_ram .mem[w] = height_word(2, w);
      dut.u_fit.\u_backend/u_tables/g_table[3].u_sram/u_ram .mem[w] = height_word(3, w);
    end
  endtask

  // Core inputs change at the falling edge
  int traffic_edge = -1;

  always @(negedge clk) begin : core_inputs
    int offset;
    int line;
    int beat;
    timebase <= timebase + 64'd3;
    line_trig <= 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      pix_valid[lane] <= 1'b0;
      pix_sol[lane] <= 1'b0;
      pix_data[lane] <= '0;
    end
    if (traffic_edge >= 0 && clk_edge >= traffic_edge) begin
      for (int lane = 0; lane < LANES; lane++) begin
        offset = clk_edge - traffic_edge - LANE_STAGGER * lane;
        line = offset / BEATS_PER_LINE;
        beat = offset % BEATS_PER_LINE;
        if (offset >= 0 && line < LINES_PER_LANE) begin
          pix_valid[lane] <= 1'b1;
          pix_sol[lane] <= beat == 0;
          pix_data[lane] <= beat_data(lane, line, beat);
          if (beat == 0 && lane == 0)
            line_trig <= 1'b1;
        end
      end
    end

    // Host stalls on a fixed pattern
    res_ready <= (clk_edge % 7) < 4;
  end

  // Ring frames: a node register of the top, a core register of lane 0, a
  // write to lane 3, and a core register of the fit engine after the
  // windows. Answers come back 7 ring cycles after each beat went in.
  localparam logic [15:0] READ_TOP_NODE_INFO = {3'd5, 2'd1, 3'd7, 8'd0};
  localparam logic [15:0] READ_LANE0_WIN_LEN = {3'd0, 2'd1, 3'd0, 8'd0};
  localparam logic [15:0] WRITE_LANE3_LOST_LEVEL = {3'd3, 2'd0, 3'd0, 8'd2};
  localparam logic [15:0] READ_FIT_COUNT = {3'd4, 2'd1, 3'd0, 8'd17};
  localparam int RING_BEATS = 20;
  logic [16:0] ring_frame [RING_BEATS];
  int ring_start = -1;
  int fit_count_start = -1;

  initial begin
    for (int i = 0; i < RING_BEATS; i++)
      ring_frame[i] = 17'h0_0000;
    ring_frame[0] = {1'b1, READ_TOP_NODE_INFO};
    for (int i = 1; i <= 6; i++)
      ring_frame[i] = {1'b1, 16'h0000};
    ring_frame[8] = {1'b1, READ_LANE0_WIN_LEN};
    for (int i = 9; i <= 14; i++)
      ring_frame[i] = {1'b1, 16'h0000};
    ring_frame[16] = {1'b1, WRITE_LANE3_LOST_LEVEL};
    ring_frame[17] = {1'b1, 16'h0001};
  end

  always @(negedge ring_clk) begin : ring_inputs
    int index;
    index = ring_edge - ring_start;
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    if (ring_start >= 0 && index >= 0 && index < RING_BEATS) begin
      ring_in_valid <= ring_frame[index][16];
      ring_in_data <= ring_frame[index][15:0];
    end
    index = ring_edge - fit_count_start;
    if (fit_count_start >= 0 && index >= 0 && index <= 6) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= index == 0 ? READ_FIT_COUNT : 16'h0000;
    end
  end

  // Ring output beats
  int ring_beats_out = 0;
  logic [15:0] ring_answers [$];

  always @(posedge ring_clk) begin
    if (released && ring_out_valid === 1'b1) begin
      ring_beats_out++;
      ring_answers.push_back(ring_out_data);
    end
  end

  // Records
  int records = 0;
  logic [63:0] record_beat0;

  always @(posedge clk) begin
    if (released && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (res_last !== 1'b1) begin
        record_beat0 = res_data;
      end else begin
        records++;
        $display("record %0d at clk edge %0d: stamp %h spot %0d seq %0d flags %b amplitude %h height %h",
                 records, clk_edge, record_beat0, res_data[57:56], res_data[55:48], res_data[63:58],
                 res_data[47:32], res_data[31:0]);
      end
    end
  end

  // Control outputs. Every one must be 0 or 1 at both edges of its clock
  // from the reset's reach on.
  //   top:         res_valid, res_last (clk), ring_out_valid (ring_clk)
  //   each lane:   sol_valid, lb_offer_valid, lb_rd_valid (clk), ring_out_valid (ring_clk)
  //   fit engine:  lbN_offer_done, lbN_req_valid, res_valid (clk), ring_out_valid (ring_clk)
  // The top has no ready output (res_ready is an input).
  // Data outputs may be unknown only while their valid is low, because the
  // specification defines them only with it: res_data with res_valid and
  // ring_out_data with ring_out_valid. Both must be known on a valid beat,
  // since every table is loaded. scan_out carries functional flip-flops
  // without reset in func mode and is not checked.
  localparam int TOP_CONTROLS = 3;
  localparam int TOP_DATA = 2;
  localparam int PARTITION_CONTROLS = 4 * 4 + 10;

  wire [TOP_CONTROLS-1:0] top_controls = {ring_out_valid, res_last, res_valid};
  string top_control_names [TOP_CONTROLS] = '{"res_valid", "res_last", "ring_out_valid"};
  bit [TOP_CONTROLS-1:0] top_control_ring = 3'b100;

  wire [PARTITION_CONTROLS-1:0] partition_controls = {
    dut.u_fit.ring_out_valid, dut.u_fit.res_valid,
    dut.u_fit.lb3_req_valid, dut.u_fit.lb2_req_valid, dut.u_fit.lb1_req_valid, dut.u_fit.lb0_req_valid,
    dut.u_fit.lb3_offer_done, dut.u_fit.lb2_offer_done, dut.u_fit.lb1_offer_done, dut.u_fit.lb0_offer_done,
    dut.u_lane3.ring_out_valid, dut.u_lane3.lb_rd_valid, dut.u_lane3.lb_offer_valid, dut.u_lane3.sol_valid,
    dut.u_lane2.ring_out_valid, dut.u_lane2.lb_rd_valid, dut.u_lane2.lb_offer_valid, dut.u_lane2.sol_valid,
    dut.u_lane1.ring_out_valid, dut.u_lane1.lb_rd_valid, dut.u_lane1.lb_offer_valid, dut.u_lane1.sol_valid,
    dut.u_lane0.ring_out_valid, dut.u_lane0.lb_rd_valid, dut.u_lane0.lb_offer_valid, dut.u_lane0.sol_valid
  };
  string partition_control_names [PARTITION_CONTROLS] = '{
    "u_lane0/sol_valid", "u_lane0/lb_offer_valid", "u_lane0/lb_rd_valid", "u_lane0/ring_out_valid",
    "u_lane1/sol_valid", "u_lane1/lb_offer_valid", "u_lane1/lb_rd_valid", "u_lane1/ring_out_valid",
    "u_lane2/sol_valid", "u_lane2/lb_offer_valid", "u_lane2/lb_rd_valid", "u_lane2/ring_out_valid",
    "u_lane3/sol_valid", "u_lane3/lb_offer_valid", "u_lane3/lb_rd_valid", "u_lane3/ring_out_valid",
    "u_fit/lb0_offer_done", "u_fit/lb1_offer_done", "u_fit/lb2_offer_done", "u_fit/lb3_offer_done",
    "u_fit/lb0_req_valid", "u_fit/lb1_req_valid", "u_fit/lb2_req_valid", "u_fit/lb3_req_valid",
    "u_fit/res_valid", "u_fit/ring_out_valid"
  };
  bit [PARTITION_CONTROLS-1:0] partition_control_ring = 26'b10_0000_0000_1000_1000_1000_1000;

  // First edge at which each one was unknown, -1 for never
  string top_data_names [TOP_DATA] = '{"res_data", "ring_out_data"};
  int top_control_first [TOP_CONTROLS];
  int top_data_first [TOP_DATA];
  int partition_control_first [PARTITION_CONTROLS];
  int unknown_events = 0;
  int core_checks = 0;
  int ring_checks = 0;

  initial begin
    foreach (top_control_first[i])
      top_control_first[i] = -1;
    foreach (top_data_first[i])
      top_data_first[i] = -1;
    foreach (partition_control_first[i])
      partition_control_first[i] = -1;
  end

  function automatic string clock_name(bit ring_domain);
    return ring_domain ? "ring_clk" : "clk";
  endfunction

  // Returns the first edge at which the signal was unknown
  function automatic int unknown_seen(int first, string name, string value, string clock, int cycle);
    unknown_events++;
    if (check_unknown && unknown_events <= PRINT_LIMIT)
      $display("UNKNOWN %s = %s at %s edge %0d", name, value, clock, cycle);
    return first < 0 ? cycle : first;
  endfunction

  function automatic void check_outputs(bit ring_domain, int cycle, bit rising);
    string clock = clock_name(ring_domain);
    bit armed = ring_domain ? ring_reach_edge >= 0 && cycle >= ring_reach_edge
                            : core_reach_edge >= 0 && cycle >= core_reach_edge;
    if (!armed || run_done)
      return;
    if (ring_domain)
      ring_checks++;
    else
      core_checks++;
    for (int i = 0; i < TOP_CONTROLS; i++)
      if (top_control_ring[i] == ring_domain && $isunknown(top_controls[i]))
        top_control_first[i] = unknown_seen(top_control_first[i], top_control_names[i], $sformatf("%b", top_controls[i]),
                                            clock, cycle);
    for (int i = 0; i < PARTITION_CONTROLS; i++)
      if (partition_control_ring[i] == ring_domain && $isunknown(partition_controls[i]))
        partition_control_first[i] = unknown_seen(partition_control_first[i], partition_control_names[i],
                                                  $sformatf("%b", partition_controls[i]), clock, cycle);

    // Data on a valid beat, at the edge that takes it
    if (rising && !ring_domain && res_valid === 1'b1 && $isunknown(res_data))
      top_data_first[0] = unknown_seen(top_data_first[0], "res_data", $sformatf("%h", res_data), clock, cycle);
    if (rising && ring_domain && ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      top_data_first[1] = unknown_seen(top_data_first[1], "ring_out_data", $sformatf("%h", ring_out_data), clock, cycle);
  endfunction

  always @(posedge clk)
    check_outputs(1'b0, clk_edge, 1'b1);

  always @(negedge clk)
    check_outputs(1'b0, clk_edge, 1'b0);

  always @(posedge ring_clk)
    check_outputs(1'b1, ring_edge, 1'b1);

  always @(negedge ring_clk)
    check_outputs(1'b1, ring_edge, 1'b0);

  // Read latency at the fit engine's pins. A request sampled at edge n left
  // the request register at edge n - 1, and its words count from there to
  // the edge at which the fit engine samples them.
  wire [LANES-1:0] fit_req_valid = {dut.u_fit.lb3_req_valid, dut.u_fit.lb2_req_valid,
                                    dut.u_fit.lb1_req_valid, dut.u_fit.lb0_req_valid};
  wire [LANES-1:0][7:0] fit_req_addr = {dut.u_fit.lb3_req_addr, dut.u_fit.lb2_req_addr,
                                        dut.u_fit.lb1_req_addr, dut.u_fit.lb0_req_addr};
  wire [LANES-1:0] fit_rd_valid = {dut.u_fit.lb3_rd_valid, dut.u_fit.lb2_rd_valid,
                                   dut.u_fit.lb1_rd_valid, dut.u_fit.lb0_rd_valid};
  wire [LANES-1:0][127:0] fit_rd_data = {dut.u_fit.lb3_rd_data, dut.u_fit.lb2_rd_data,
                                         dut.u_fit.lb1_rd_data, dut.u_fit.lb0_rd_data};
  wire [LANES-1:0] lane_offer_valid = {dut.u_lane3.lb_offer_valid, dut.u_lane2.lb_offer_valid,
                                       dut.u_lane1.lb_offer_valid, dut.u_lane0.lb_offer_valid};
  wire [LANES-1:0] lane_offer_half = {dut.u_lane3.lb_offer_half, dut.u_lane2.lb_offer_half,
                                      dut.u_lane1.lb_offer_half, dut.u_lane0.lb_offer_half};
  wire [LANES-1:0][7:0] lane_offer_seq = {dut.u_lane3.lb_offer_seq, dut.u_lane2.lb_offer_seq,
                                          dut.u_lane1.lb_offer_seq, dut.u_lane0.lb_offer_seq};

  int half_line [LANES][2];
  int pending_launch [LANES][PENDING_DEPTH];
  logic [7:0] pending_addr [LANES][PENDING_DEPTH];
  int pending_head [LANES];
  int pending_tail [LANES];
  int second_word [LANES];
  int requests [LANES];
  int first_word_min [LANES];
  int first_word_max [LANES];
  int latency_min [LANES];
  int latency_max [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      half_line[lane][0] = -1;
      half_line[lane][1] = -1;
      pending_head[lane] = 0;
      pending_tail[lane] = 0;
      second_word[lane] = 0;
      requests[lane] = 0;
      first_word_min[lane] = 1000;
      first_word_max[lane] = -1;
      latency_min[lane] = 1000;
      latency_max[lane] = -1;
    end
  end

  function automatic void latency_fail(int lane, string what);
    if (check_latency)
      fail($sformatf("lane %0d at clk edge %0d: %s", lane, clk_edge, what));
  endfunction

  function automatic void read_word(int lane);
    int slot = pending_head[lane] % PENDING_DEPTH;
    int launch = pending_launch[lane][slot];
    logic [7:0] addr = pending_addr[lane][slot];
    int word = 2 * addr[6:0] + second_word[lane];
    int line = -1;
    int latency = clk_edge - launch;
    logic [127:0] expected;

    if (!$isunknown(addr))
      line = half_line[lane][addr[7]];
    if ($isunknown(addr)) begin
      latency_fail(lane, $sformatf("request from edge %0d has an unknown address", launch));
    end else if (line < 0) begin
      latency_fail(lane, $sformatf("request for half %0d, which holds no offered line", addr[7]));
    end else begin
      expected = buffer_word(lane, line, word);
      if (fit_rd_data[lane] !== expected)
        latency_fail(lane, $sformatf("word %0d of line %0d (request from edge %0d) reads %h, expected %h",
                                     word, line, launch, fit_rd_data[lane], expected));
    end

    if (second_word[lane] == 0) begin
      if (latency < first_word_min[lane])
        first_word_min[lane] = latency;
      if (latency > first_word_max[lane])
        first_word_max[lane] = latency;
      second_word[lane] = 1;
    end else begin
      if (latency < latency_min[lane])
        latency_min[lane] = latency;
      if (latency > latency_max[lane])
        latency_max[lane] = latency;
      second_word[lane] = 0;
      pending_head[lane]++;
    end
  endfunction

  always @(posedge clk) begin
    if (released && !run_done) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_offer_valid[lane] === 1'b1)
          half_line[lane][lane_offer_half[lane]] = int'(lane_offer_seq[lane]);

        if (fit_rd_valid[lane] === 1'b1) begin
          if (pending_head[lane] == pending_tail[lane])
            latency_fail(lane, "read data without a request");
          else
            read_word(lane);
        end

        if (fit_req_valid[lane] === 1'b1) begin
          if (pending_tail[lane] - pending_head[lane] >= PENDING_DEPTH) begin
            latency_fail(lane, "more requests waiting than the bench can hold");
          end else begin
            pending_launch[lane][pending_tail[lane] % PENDING_DEPTH] = clk_edge - 1;
            pending_addr[lane][pending_tail[lane] % PENDING_DEPTH] = fit_req_addr[lane];
            pending_tail[lane]++;
            requests[lane]++;
          end
        end
      end
    end
  end

  // Edge counters. They move with a nonblocking assignment, so every block
  // at an edge sees the number of that edge.
  always @(posedge clk)
    clk_edge <= clk_edge + 1;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  // Results
  task automatic report_ring();
    string text = "";
    foreach (ring_answers[i])
      text = {text, $sformatf(" %h", ring_answers[i])};
    $display("ring beats out:%s", text);
    if (ring_answers.size() < 14 || ring_answers[5] !== 16'h0000 || ring_answers[6] !== 16'h0005
        || ring_answers[12] !== 16'h0000 || ring_answers[13] !== 16'h0400)
      fail("ring reads of NODE_INFO (node 5) and WIN_LEN (lane 0) did not answer 5 and 1024");
  endtask

  function automatic int count_unknown(logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++)
      count += $isunknown(value[i]) ? 1 : 0;
    return count;
  endfunction

  task automatic report_controls();
    string text = "";
    foreach (top_control_names[i])
      text = {text, " ", top_control_names[i]};
    foreach (partition_control_names[i])
      text = {text, " ", partition_control_names[i]};
    $display("control outputs checked:%s", text);
  endtask

  task automatic report_unknown();
    int top_unknown;
    int partition_unknown;
    $display("resets: rst_n low at %0d clk and %0d ring_clk edges, ring_rst_n low at %0d clk and %0d ring_clk edges",
             rst_low_clk, rst_low_ring, ring_rst_low_clk, ring_rst_low_ring);
    if (rst_low_clk != RESET_CLK_CYCLES || ring_rst_low_ring != RESET_RING_CYCLES
        || rst_low_ring < RESET_RING_CYCLES || ring_rst_low_clk < RESET_CLK_CYCLES)
      fail($sformatf("reset pulse is not the minimum of %0d clk and %0d ring_clk cycles",
                     RESET_CLK_CYCLES, RESET_RING_CYCLES));
    $display("checked %0d clk and %0d ring_clk half cycles from the reset's reach", core_checks, ring_checks);
    $display("traffic: %0d records, %0d ring beats out", records, ring_beats_out);
    top_unknown = 0;
    partition_unknown = 0;
    for (int i = 0; i < TOP_CONTROLS; i++)
      if (top_control_first[i] >= 0) begin
        top_unknown++;
        $display("unknown control output: %s, first at %s edge %0d", top_control_names[i],
                 clock_name(top_control_ring[i]), top_control_first[i]);
      end
    for (int i = 0; i < TOP_DATA; i++)
      if (top_data_first[i] >= 0) begin
        top_unknown++;
        $display("unknown data output on a valid beat: %s, first at %s edge %0d", top_data_names[i],
                 clock_name(i == 1), top_data_first[i]);
      end
    for (int i = 0; i < PARTITION_CONTROLS; i++)
      if (partition_control_first[i] >= 0) begin
        partition_unknown++;
        $display("unknown partition control: %s, first at %s edge %0d", partition_control_names[i],
                 clock_name(partition_control_ring[i]), partition_control_first[i]);
      end
    $display("scan_out bits unknown at the end (not judged in func mode): %0d", count_unknown(64'(scan_out)));
    $display("FIGURE xcheck_unknown_outputs %0d", top_unknown);
    $display("FIGURE xcheck_unknown_partition_controls %0d", partition_unknown);
    if (top_unknown != 0)
      fail($sformatf("%0d top outputs unknown after reset", top_unknown));
    if (partition_unknown != 0)
      fail($sformatf("%0d partition control pins unknown after reset", partition_unknown));
    if (records < LANES || ring_beats_out < 2 * 7 + 2)
      fail("the traffic burst did not run through: fewer records or ring beats than sent");
  endtask

  task automatic report_latency();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d requests, first word after %0d to %0d cycles, second after %0d to %0d cycles",
               lane, requests[lane], first_word_min[lane], first_word_max[lane], latency_min[lane], latency_max[lane]);
      if (pending_head[lane] != pending_tail[lane] || second_word[lane] != 0)
        fail($sformatf("lane %0d: %0d requests never answered", lane, pending_tail[lane] - pending_head[lane]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("FIGURE read_latency_lane%0d_cycles %0d", lane, latency_max[lane]);
      if (requests[lane] == 0) begin
        fail($sformatf("lane %0d: no read request reached the fit engine's pins", lane));
      end else begin
        if (latency_max[lane] > LATENCY_LIMIT)
          fail($sformatf("lane %0d: %0d cycles from request to data, the limit is %0d",
                         lane, latency_max[lane], LATENCY_LIMIT));
        if (latency_min[lane] != LATENCY_SPEC || latency_max[lane] != LATENCY_SPEC
            || first_word_min[lane] != LATENCY_SPEC - 1 || first_word_max[lane] != LATENCY_SPEC - 1)
          fail($sformatf("lane %0d: words after %0d to %0d and %0d to %0d cycles, the read port gives %0d and %0d",
                         lane, first_word_min[lane], first_word_max[lane], latency_min[lane], latency_max[lane],
                         LATENCY_SPEC - 1, LATENCY_SPEC));
      end
    end
  endtask

  // Sequence
  initial begin : run
    if (!$value$plusargs("mode=%s", mode) || (mode != "xcheck" && mode != "latency")) begin
      $display("FAIL no +mode=xcheck or +mode=latency given");
      $display("GATE FAIL");
      $finish;
    end
    check_unknown = mode == "xcheck";
    check_latency = mode == "latency";

    if (check_unknown)
      report_controls();

    wait (released);
    $display("resets released at clk edge %0d", release_edge);
    repeat (IDLE_CYCLES) @(negedge clk);
    load_tables();
    traffic_edge = clk_edge + 2;
    @(negedge ring_clk);
    ring_start = ring_edge + 1;

    // The last beat, then the records
    wait (clk_edge > traffic_edge + LANE_STAGGER * (LANES - 1) + BEATS_PER_LINE * LINES_PER_LANE);
    fork
      wait (records >= LANES * LINES_PER_LANE);
      repeat (RECORD_TIMEOUT) @(posedge clk);
    join_any
    if (records < LANES * LINES_PER_LANE)
      fail($sformatf("%0d of %0d records within %0d cycles of the last beat",
                     records, LANES * LINES_PER_LANE, RECORD_TIMEOUT));

    @(negedge ring_clk);
    fit_count_start = ring_edge + 1;
    repeat (12) @(posedge ring_clk);
    repeat (TAIL_CYCLES) @(posedge clk);

    report_ring();
    if (check_unknown)
      report_unknown();
    if (check_latency)
      report_latency();
    run_done = 1'b1;
    if (fail_count > PRINT_LIMIT)
      $display("%0d more failures not shown", fail_count - PRINT_LIMIT);
    $display("GATE %s", fail_count == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
