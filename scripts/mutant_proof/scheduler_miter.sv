// Miter of the fit scheduler against one copy with a single change: both
// copies see the same inputs, and every output must be equal in every cycle.
// The copies are written by run.sh from rtl/lsp_fit_scheduler.sv.
module scheduler_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       parity,
  input  logic [3:0] arrive,
  input  logic [2:0] offer_flags [4],
  input  logic       offer_half [4],
  input  logic [6:0] offer_start [4],
  input  logic [6:0] offer_pairs [4],
  input  logic       bank_free,
  input  logic       bank,
  input  logic [3:0] nofit_take,
  input  logic       result_valid,
  input  logic [1:0] result_spot
);
  logic [3:0] done_a, done_b;
  logic       start_a, start_b;
  logic [1:0] start_lane_a, start_lane_b;
  logic [3:0] nofit_ready_a, nofit_ready_b;
  logic [3:0] nofit_overrun_a, nofit_overrun_b;
  logic [3:0] request_a, request_b;
  logic [7:0] request_addr_a, request_addr_b;
  logic       group_valid_a, group_valid_b;
  logic [1:0] group_lane_a, group_lane_b;
  logic [1:0] group_index_a, group_index_b;
  logic       group_bank_a, group_bank_b;
  logic       group_first_a, group_first_b;
  logic       group_last_a, group_last_b;

  scheduler_gold u_gold (
    .clk, .rst_n, .parity, .arrive, .offer_flags, .offer_half, .offer_start,
    .offer_pairs, .done(done_a), .bank_free, .bank, .start(start_a),
    .start_lane(start_lane_a), .nofit_ready(nofit_ready_a),
    .nofit_overrun(nofit_overrun_a), .nofit_take, .result_valid, .result_spot,
    .request(request_a), .request_addr(request_addr_a),
    .group_valid(group_valid_a), .group_lane(group_lane_a),
    .group_index(group_index_a), .group_bank(group_bank_a),
    .group_first(group_first_a), .group_last(group_last_a)
  );

  scheduler_changed u_changed (
    .clk, .rst_n, .parity, .arrive, .offer_flags, .offer_half, .offer_start,
    .offer_pairs, .done(done_b), .bank_free, .bank, .start(start_b),
    .start_lane(start_lane_b), .nofit_ready(nofit_ready_b),
    .nofit_overrun(nofit_overrun_b), .nofit_take, .result_valid, .result_spot,
    .request(request_b), .request_addr(request_addr_b),
    .group_valid(group_valid_b), .group_lane(group_lane_b),
    .group_index(group_index_b), .group_bank(group_bank_b),
    .group_first(group_first_b), .group_last(group_last_b)
  );

  always_comb begin
    assert (done_a == done_b);
    assert (start_a == start_b);
    assert (start_lane_a == start_lane_b);
    assert (nofit_ready_a == nofit_ready_b);
    assert (nofit_overrun_a == nofit_overrun_b);
    assert (request_a == request_b);
    assert (request_addr_a == request_addr_b);
    assert (group_valid_a == group_valid_b);
    assert (group_lane_a == group_lane_b);
    assert (group_index_a == group_index_b);
    assert (group_bank_a == group_bank_b);
    assert (group_first_a == group_first_b);
    assert (group_last_a == group_last_b);
  end
endmodule
