// The back end's busy and res_valid against backend_control, data free
module backend_miter
  import lsp_pkg::*;
#(
  parameter int LAST = 91
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic        [10:0]  win_n,
  input  logic        [25:0]  sum_y,
  input  logic signed [21:0]  sum_c,
  input  logic signed [21:0]  sum_s,
  input  logic        [31:0]  sum_cc,
  input  logic        [31:0]  sum_ss,
  input  logic signed [32:0]  sum_cs,
  input  logic signed [37:0]  sum_yc,
  input  logic signed [37:0]  sum_ys,
  input  logic        [1:0]   win_spot,
  input  logic        [7:0]   win_seq,
  input  logic        [14:0]  win_pos,
  input  logic        [3:0]   win_flags,
  input  logic        [23:0]  win_freq,
  input  logic        [15:0]  win_phase,
  input  logic                tab_valid,
  input  logic        [1:0]   tab_op,
  input  logic        [1:0]   tab_spot,
  input  logic        [7:0]   tab_addr,
  input  logic        [63:0]  tab_wdata
);

  logic running = 1'b0;

  always_ff @(posedge clk) begin
    running <= 1'b1;
  end

  always_comb begin
    if (!running) begin
      assume (!rst_n);
    end
  end

  logic busy;
  logic res_valid;
  logic model_busy;
  logic model_res_valid;

  lsp_fit_backend u_backend (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .busy(busy),
    .win_n(win_n),
    .sum_y(sum_y),
    .sum_c(sum_c),
    .sum_s(sum_s),
    .sum_cc(sum_cc),
    .sum_ss(sum_ss),
    .sum_cs(sum_cs),
    .sum_yc(sum_yc),
    .sum_ys(sum_ys),
    .win_spot(win_spot),
    .win_seq(win_seq),
    .win_pos(win_pos),
    .win_flags(win_flags),
    .win_freq(win_freq),
    .win_phase(win_phase),
    .res_valid(res_valid),
    .res_spot(),
    .res_seq(),
    .res_height(),
    .res_amp(),
    .res_flags(),
    .tab_valid(tab_valid),
    .tab_op(tab_op),
    .tab_spot(tab_spot),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_done(),
    .tab_rdata()
  );

  backend_control #(.LAST(LAST)) u_model (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(model_busy),
    .res_valid(model_res_valid)
  );

  always_comb begin
    if (running) begin
      assert (busy == model_busy);
      assert (res_valid == model_res_valid);
    end
  end

endmodule
