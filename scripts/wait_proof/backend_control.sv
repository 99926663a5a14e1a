// Back-end sequencer timing: busy for 91 cycles after a start, result in the 92nd
module backend_control #(
  parameter int LAST = 91
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic res_valid
);

  logic [6:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 7'd0;
      res_valid <= 1'b0;
    end else begin
      if (start && !busy) begin
        step <= 7'd1;
      end else if (step == 7'(LAST)) begin
        step <= 7'd0;
      end else if (busy) begin
        step <= step + 7'd1;
      end
      res_valid <= step == 7'(LAST);
    end
  end

  assign busy = step != 7'd0;

endmodule
