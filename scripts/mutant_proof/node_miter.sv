// Miter of the lane's ring node (TABLE_SPACES 1 and 2, 8 beats a word, as in
// lsp_lane.sv, set as the copies' defaults by run.sh) against one copy with a
// single change; the copies are written by run.sh from rtl/lsp_ring_node.sv.
// Both copies see the same inputs on both clocks. Every output must be equal
// in every cycle, except the top write-data bank acc_wdata[127:112], which
// must be equal whenever a write or fill to a table space is presented
// (acc_valid high).
//
// The clocks and resets are assumed weaker than the specification's
// (doc/plan.rst, Clocks, resets and modes; doc/interface.rst, Resets), so
// that the proof covers them: clk rises at least twice between two rising
// edges of ring_clk (21.25 clk periods a ring_clk period at 1.0625 GHz and
// 50 MHz), their phase otherwise free; each reset, once either clock has
// sampled it low, is held low for at least 4 rising edges of each clock
// (the specification asks for 4 ring_clk and 86 clk cycles).
// Read by read_verilog -formal, for $global_clock.
module node_miter (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   node_id,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         acc_done,
  input  logic [127:0] acc_rdata,
  input  logic         acc_err
);
  logic [15:0]  ring_out_data_a, ring_out_data_b;
  logic         ring_out_valid_a, ring_out_valid_b;
  logic         acc_valid_a, acc_valid_b;
  logic [1:0]   acc_op_a, acc_op_b;
  logic [2:0]   acc_space_a, acc_space_b;
  logic [7:0]   acc_addr_a, acc_addr_b;
  logic [127:0] acc_wdata_a, acc_wdata_b;

  node_gold u_gold (
    .ring_clk, .ring_rst_n, .clk, .rst_n, .node_id, .ring_in_data,
    .ring_in_valid, .ring_out_data(ring_out_data_a),
    .ring_out_valid(ring_out_valid_a), .acc_valid(acc_valid_a),
    .acc_op(acc_op_a), .acc_space(acc_space_a), .acc_addr(acc_addr_a),
    .acc_wdata(acc_wdata_a), .acc_done, .acc_rdata, .acc_err
  );

  node_changed u_changed (
    .ring_clk, .ring_rst_n, .clk, .rst_n, .node_id, .ring_in_data,
    .ring_in_valid, .ring_out_data(ring_out_data_b),
    .ring_out_valid(ring_out_valid_b), .acc_valid(acc_valid_b),
    .acc_op(acc_op_b), .acc_space(acc_space_b), .acc_addr(acc_addr_b),
    .acc_wdata(acc_wdata_b), .acc_done, .acc_rdata, .acc_err
  );

  // Reset lengths: edges of each clock that have sampled each reset low
  logic [2:0] ring_low_ring, core_low_ring;
  logic [2:0] ring_low_clk, core_low_clk;

  always_ff @(posedge ring_clk) begin
    ring_low_ring <= ring_rst_n ? 3'd0 : (ring_low_ring == 3'd7 ? 3'd7 : ring_low_ring + 3'd1);
    core_low_ring <= rst_n ? 3'd0 : (core_low_ring == 3'd7 ? 3'd7 : core_low_ring + 3'd1);
  end

  always_ff @(posedge clk) begin
    ring_low_clk <= ring_rst_n ? 3'd0 : (ring_low_clk == 3'd7 ? 3'd7 : ring_low_clk + 3'd1);
    core_low_clk <= rst_n ? 3'd0 : (core_low_clk == 3'd7 ? 3'd7 : core_low_clk + 3'd1);
  end

  always_comb begin
    if (ring_rst_n && (ring_low_ring != 3'd0 || ring_low_clk != 3'd0)) begin
      assume (ring_low_ring >= 3'd4 && ring_low_clk >= 3'd4);
    end
    if (rst_n && (core_low_ring != 3'd0 || core_low_clk != 3'd0)) begin
      assume (core_low_ring >= 3'd4 && core_low_clk >= 3'd4);
    end
  end

  // Clock ratio, counted in the solver's steps
  logic       ring_clk_q, clk_q;
  logic [1:0] clk_rises;

  always @($global_clock) begin
    ring_clk_q <= ring_clk;
    clk_q <= clk;
    if (ring_clk && !ring_clk_q) begin
      clk_rises <= 2'd0;
    end else if (clk && !clk_q && clk_rises != 2'd3) begin
      clk_rises <= clk_rises + 2'd1;
    end
  end

  always_comb begin
    if (ring_clk && !ring_clk_q) begin
      assume (clk_rises >= 2'd2);
    end
  end

  logic table_write;
  assign table_write = acc_valid_a && acc_op_a != 2'd1
                       && (acc_space_a == 3'd1 || acc_space_a == 3'd2);

  always_comb begin
    assert (ring_out_data_a == ring_out_data_b);
    assert (ring_out_valid_a == ring_out_valid_b);
    assert (acc_valid_a == acc_valid_b);
    assert (acc_op_a == acc_op_b);
    assert (acc_space_a == acc_space_b);
    assert (acc_addr_a == acc_addr_b);
    assert (acc_wdata_a[111:0] == acc_wdata_b[111:0]);
    if (table_write) begin
      assert (acc_wdata_a[127:112] == acc_wdata_b[127:112]);
    end
  end
endmodule
