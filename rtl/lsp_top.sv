// Wanaka-LSP top: four spot lanes, the fit engine, time stamps and records.
// The top synchronizes and distributes the resets, stamps each line with the
// time base at its trigger, joins every fit result with its stamp into a
// record for the result stream, and holds the ring's root node and output
// register.
module lsp_top (
  input  logic [47:0] pix0_data,
  input  logic        pix0_valid,
  input  logic        pix0_sol,
  input  logic [47:0] pix1_data,
  input  logic        pix1_valid,
  input  logic        pix1_sol,
  input  logic [47:0] pix2_data,
  input  logic        pix2_valid,
  input  logic        pix2_sol,
  input  logic [47:0] pix3_data,
  input  logic        pix3_valid,
  input  logic        pix3_sol,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] timebase,
  input  logic        line_trig,
  output logic [63:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [3:0]        lane_rst_n;
  logic [3:0]        lane_ring_rst_n;
  logic              fit_rst_n;
  logic              fit_ring_rst_n;
  logic              top_rst_n;
  logic              top_ring_rst_n;

  logic [3:0]        sol_valid;
  logic [3:0][7:0]   sol_seq;
  logic [3:0]        offer_valid;
  logic [3:0][7:0]   offer_seq;
  logic [3:0]        offer_half;
  logic [3:0][14:0]  offer_pos;
  logic [3:0][6:0]   offer_start;
  logic [3:0][6:0]   offer_pairs;
  logic [3:0][2:0]   offer_flags;
  logic [3:0]        offer_done;
  logic [3:0]        req_valid;
  logic [3:0][7:0]   req_addr;
  logic [3:0][127:0] rd_data;
  logic [3:0]        rd_valid;

  logic              fit_res_valid;
  logic [1:0]        fit_res_spot;
  logic [7:0]        fit_res_seq;
  logic [31:0]       fit_res_height;
  logic [15:0]       fit_res_amp;
  logic [3:0]        fit_res_flags;

  logic              lookup_valid;
  logic [1:0]        lookup_spot;
  logic [63:0]       lookup_stamp;
  logic              lookup_no_trigger;
  logic [3:0]        fifo_level;
  logic              record_dropped;
  logic              no_trigger_sent;

  logic              acc_valid;
  logic [1:0]        acc_op;
  logic [2:0]        acc_space;
  logic [7:0]        acc_addr;
  logic              acc_done;
  logic [15:0]       acc_rdata;
  logic              acc_err;

  logic [15:0]       root_ring_data;
  logic              root_ring_valid;
  logic [3:0][15:0]  lane_ring_data;
  logic [3:0]        lane_ring_valid;
  logic [15:0]       fit_ring_data;
  logic              fit_ring_valid;

  logic [3:0][2:0]   lane_scan_in;
  logic [3:0][2:0]   lane_scan_out;
  logic [4:0]        fit_scan_in;
  logic [4:0]        fit_scan_out;

  // Resets
  lsp_top_reset u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .lane_rst_n(lane_rst_n),
    .lane_ring_rst_n(lane_ring_rst_n),
    .fit_rst_n(fit_rst_n),
    .fit_ring_rst_n(fit_ring_rst_n),
    .top_rst_n(top_rst_n),
    .top_ring_rst_n(top_ring_rst_n)
  );

  // Scan chains 0 to 11 through the partitions, 15 through every ring domain
  assign lane_scan_in[0] = {lane_scan_out[1][2], scan_in[1:0]};
  assign lane_scan_in[1] = {fit_scan_out[4], scan_in[3:2]};
  assign lane_scan_in[2] = {lane_scan_out[3][2], scan_in[5:4]};
  assign lane_scan_in[3] = {scan_in[15], scan_in[7:6]};
  assign fit_scan_in = {lane_scan_out[2][2], scan_in[11:8]};

  // Chains 12 to 14 are stitched in the netlist
  assign scan_out[1:0] = lane_scan_out[0][1:0];
  assign scan_out[3:2] = lane_scan_out[1][1:0];
  assign scan_out[5:4] = lane_scan_out[2][1:0];
  assign scan_out[7:6] = lane_scan_out[3][1:0];
  assign scan_out[11:8] = fit_scan_out[3:0];
  assign scan_out[14:12] = 3'd0;
  assign scan_out[15] = lane_scan_out[0][2];

  // Lanes
  lsp_lane u_lane0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(lane_rst_n[0]),
    .ring_rst_n(lane_ring_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .lane_id(2'd0),
    .pix_data(pix0_data),
    .pix_valid(pix0_valid),
    .pix_sol(pix0_sol),
    .sol_valid(sol_valid[0]),
    .sol_seq(sol_seq[0]),
    .lb_offer_valid(offer_valid[0]),
    .lb_offer_seq(offer_seq[0]),
    .lb_offer_half(offer_half[0]),
    .lb_offer_pos(offer_pos[0]),
    .lb_offer_start(offer_start[0]),
    .lb_offer_pairs(offer_pairs[0]),
    .lb_offer_flags(offer_flags[0]),
    .lb_offer_done(offer_done[0]),
    .lb_req_valid(req_valid[0]),
    .lb_req_addr(req_addr[0]),
    .lb_rd_data(rd_data[0]),
    .lb_rd_valid(rd_valid[0]),
    .ring_in_data(lane_ring_data[1]),
    .ring_in_valid(lane_ring_valid[1]),
    .ring_out_data(lane_ring_data[0]),
    .ring_out_valid(lane_ring_valid[0]),
    .scan_in(lane_scan_in[0]),
    .scan_out(lane_scan_out[0])
  );

  lsp_lane u_lane1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(lane_rst_n[1]),
    .ring_rst_n(lane_ring_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .lane_id(2'd1),
    .pix_data(pix1_data),
    .pix_valid(pix1_valid),
    .pix_sol(pix1_sol),
    .sol_valid(sol_valid[1]),
    .sol_seq(sol_seq[1]),
    .lb_offer_valid(offer_valid[1]),
    .lb_offer_seq(offer_seq[1]),
    .lb_offer_half(offer_half[1]),
    .lb_offer_pos(offer_pos[1]),
    .lb_offer_start(offer_start[1]),
    .lb_offer_pairs(offer_pairs[1]),
    .lb_offer_flags(offer_flags[1]),
    .lb_offer_done(offer_done[1]),
    .lb_req_valid(req_valid[1]),
    .lb_req_addr(req_addr[1]),
    .lb_rd_data(rd_data[1]),
    .lb_rd_valid(rd_valid[1]),
    .ring_in_data(fit_ring_data),
    .ring_in_valid(fit_ring_valid),
    .ring_out_data(lane_ring_data[1]),
    .ring_out_valid(lane_ring_valid[1]),
    .scan_in(lane_scan_in[1]),
    .scan_out(lane_scan_out[1])
  );

  lsp_lane u_lane2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(lane_rst_n[2]),
    .ring_rst_n(lane_ring_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .lane_id(2'd2),
    .pix_data(pix2_data),
    .pix_valid(pix2_valid),
    .pix_sol(pix2_sol),
    .sol_valid(sol_valid[2]),
    .sol_seq(sol_seq[2]),
    .lb_offer_valid(offer_valid[2]),
    .lb_offer_seq(offer_seq[2]),
    .lb_offer_half(offer_half[2]),
    .lb_offer_pos(offer_pos[2]),
    .lb_offer_start(offer_start[2]),
    .lb_offer_pairs(offer_pairs[2]),
    .lb_offer_flags(offer_flags[2]),
    .lb_offer_done(offer_done[2]),
    .lb_req_valid(req_valid[2]),
    .lb_req_addr(req_addr[2]),
    .lb_rd_data(rd_data[2]),
    .lb_rd_valid(rd_valid[2]),
    .ring_in_data(lane_ring_data[3]),
    .ring_in_valid(lane_ring_valid[3]),
    .ring_out_data(lane_ring_data[2]),
    .ring_out_valid(lane_ring_valid[2]),
    .scan_in(lane_scan_in[2]),
    .scan_out(lane_scan_out[2])
  );

  lsp_lane u_lane3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(lane_rst_n[3]),
    .ring_rst_n(lane_ring_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .lane_id(2'd3),
    .pix_data(pix3_data),
    .pix_valid(pix3_valid),
    .pix_sol(pix3_sol),
    .sol_valid(sol_valid[3]),
    .sol_seq(sol_seq[3]),
    .lb_offer_valid(offer_valid[3]),
    .lb_offer_seq(offer_seq[3]),
    .lb_offer_half(offer_half[3]),
    .lb_offer_pos(offer_pos[3]),
    .lb_offer_start(offer_start[3]),
    .lb_offer_pairs(offer_pairs[3]),
    .lb_offer_flags(offer_flags[3]),
    .lb_offer_done(offer_done[3]),
    .lb_req_valid(req_valid[3]),
    .lb_req_addr(req_addr[3]),
    .lb_rd_data(rd_data[3]),
    .lb_rd_valid(rd_valid[3]),
    .ring_in_data(root_ring_data),
    .ring_in_valid(root_ring_valid),
    .ring_out_data(lane_ring_data[3]),
    .ring_out_valid(lane_ring_valid[3]),
    .scan_in(lane_scan_in[3]),
    .scan_out(lane_scan_out[3])
  );

  // Fit engine
  lsp_fit u_fit (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(fit_rst_n),
    .ring_rst_n(fit_ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .lb0_offer_valid(offer_valid[0]),
    .lb0_offer_seq(offer_seq[0]),
    .lb0_offer_half(offer_half[0]),
    .lb0_offer_pos(offer_pos[0]),
    .lb0_offer_start(offer_start[0]),
    .lb0_offer_pairs(offer_pairs[0]),
    .lb0_offer_flags(offer_flags[0]),
    .lb0_offer_done(offer_done[0]),
    .lb0_req_valid(req_valid[0]),
    .lb0_req_addr(req_addr[0]),
    .lb0_rd_data(rd_data[0]),
    .lb0_rd_valid(rd_valid[0]),
    .lb1_offer_valid(offer_valid[1]),
    .lb1_offer_seq(offer_seq[1]),
    .lb1_offer_half(offer_half[1]),
    .lb1_offer_pos(offer_pos[1]),
    .lb1_offer_start(offer_start[1]),
    .lb1_offer_pairs(offer_pairs[1]),
    .lb1_offer_flags(offer_flags[1]),
    .lb1_offer_done(offer_done[1]),
    .lb1_req_valid(req_valid[1]),
    .lb1_req_addr(req_addr[1]),
    .lb1_rd_data(rd_data[1]),
    .lb1_rd_valid(rd_valid[1]),
    .lb2_offer_valid(offer_valid[2]),
    .lb2_offer_seq(offer_seq[2]),
    .lb2_offer_half(offer_half[2]),
    .lb2_offer_pos(offer_pos[2]),
    .lb2_offer_start(offer_start[2]),
    .lb2_offer_pairs(offer_pairs[2]),
    .lb2_offer_flags(offer_flags[2]),
    .lb2_offer_done(offer_done[2]),
    .lb2_req_valid(req_valid[2]),
    .lb2_req_addr(req_addr[2]),
    .lb2_rd_data(rd_data[2]),
    .lb2_rd_valid(rd_valid[2]),
    .lb3_offer_valid(offer_valid[3]),
    .lb3_offer_seq(offer_seq[3]),
    .lb3_offer_half(offer_half[3]),
    .lb3_offer_pos(offer_pos[3]),
    .lb3_offer_start(offer_start[3]),
    .lb3_offer_pairs(offer_pairs[3]),
    .lb3_offer_flags(offer_flags[3]),
    .lb3_offer_done(offer_done[3]),
    .lb3_req_valid(req_valid[3]),
    .lb3_req_addr(req_addr[3]),
    .lb3_rd_data(rd_data[3]),
    .lb3_rd_valid(rd_valid[3]),
    .res_valid(fit_res_valid),
    .res_spot(fit_res_spot),
    .res_seq(fit_res_seq),
    .res_height(fit_res_height),
    .res_amp(fit_res_amp),
    .res_flags(fit_res_flags),
    .ring_in_data(lane_ring_data[2]),
    .ring_in_valid(lane_ring_valid[2]),
    .ring_out_data(fit_ring_data),
    .ring_out_valid(fit_ring_valid),
    .scan_in(fit_scan_in),
    .scan_out(fit_scan_out)
  );

  // Time stamps
  lsp_top_stamps u_stamps (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .timebase(timebase),
    .line_trig(line_trig),
    .sol_valid(sol_valid),
    .sol_seq(sol_seq),
    .offer_valid(offer_valid),
    .offer_seq(offer_seq),
    .lookup_valid(lookup_valid),
    .lookup_spot(lookup_spot),
    .lookup_stamp(lookup_stamp),
    .lookup_no_trigger(lookup_no_trigger)
  );

  // Records and result stream
  lsp_top_record u_record (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .fit_res_valid(fit_res_valid),
    .fit_res_spot(fit_res_spot),
    .fit_res_seq(fit_res_seq),
    .fit_res_height(fit_res_height),
    .fit_res_amp(fit_res_amp),
    .fit_res_flags(fit_res_flags),
    .lookup_valid(lookup_valid),
    .lookup_spot(lookup_spot),
    .lookup_stamp(lookup_stamp),
    .lookup_no_trigger(lookup_no_trigger),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_ready(res_ready),
    .fifo_level(fifo_level),
    .record_dropped(record_dropped),
    .no_trigger_sent(no_trigger_sent)
  );

  // Ring root and top registers
  lsp_ring_node #(
    .TABLE_SPACES(6'b000000),
    .TABLE_BEATS(4)
  ) u_ring_root (
    .ring_clk(ring_clk),
    .ring_rst_n(top_ring_rst_n),
    .clk(clk),
    .rst_n(top_rst_n),
    .node_id(lsp_pkg::NODE_TOP),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(root_ring_data),
    .ring_out_valid(root_ring_valid),
    .acc_valid(acc_valid),
    .acc_op(acc_op),
    .acc_space(acc_space),
    .acc_addr(acc_addr),
    .acc_wdata(),
    .acc_done(acc_done),
    .acc_rdata({112'd0, acc_rdata}),
    .acc_err(acc_err)
  );

  lsp_top_regs u_regs (
    .clk(clk),
    .rst_n(top_rst_n),
    .acc_valid(acc_valid),
    .acc_op(acc_op),
    .acc_space(acc_space),
    .acc_addr(acc_addr),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_err(acc_err),
    .fifo_level(fifo_level),
    .record_dropped(record_dropped),
    .no_trigger_sent(no_trigger_sent)
  );

  // Ring output register
  always_ff @(posedge ring_clk) begin
    if (!top_ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= lane_ring_valid[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= lane_ring_data[0];
  end

endmodule
