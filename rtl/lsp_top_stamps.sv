// Line time stamps: time base, trigger stamp and the per-spot stamp FIFOs.
// A trigger and its time-base sample pass two registers before they load the
// trigger stamp, as a sol beat passes the lane's pixel and sol registers and
// our sol input register. A trigger sampled with a sol beat is therefore in
// the stamp when that line's entry is pushed, and one sampled a cycle later
// is not.
module lsp_top_stamps (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [63:0]     timebase,
  input  logic            line_trig,
  input  logic [3:0]      sol_valid,
  input  logic [3:0][7:0] sol_seq,
  input  logic [3:0]      offer_valid,
  input  logic [3:0][7:0] offer_seq,
  input  logic            lookup_valid,
  input  logic [1:0]      lookup_spot,
  output logic [63:0]     lookup_stamp,
  output logic            lookup_no_trigger
);

  logic [63:0]      timebase_q;
  logic             trig_q;
  logic             trig_delay;
  logic             delay_clk;
  logic [63:0]      delay_stamp;
  logic             stamp_load;
  logic             stamp_clk;
  logic [63:0]      trig_stamp;
  logic [3:0]       trig_seen;
  logic [3:0]       sol_valid_q;
  logic [3:0][7:0]  sol_seq_q;
  logic [3:0]       offer_valid_q;
  logic [3:0][7:0]  offer_seq_q;
  logic [3:0]       take;
  logic [3:0]       found;
  logic [3:0][63:0] spot_stamp;
  logic [3:0]       spot_no_trigger;

  // Time base and trigger inputs
  always_ff @(posedge clk) begin
    timebase_q <= timebase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_q <= 1'b0;
      trig_delay <= 1'b0;
    end else begin
      trig_q <= line_trig;
      trig_delay <= trig_q;
    end
  end

  // Trigger delay stage
  lsp_clock_gate u_delay_gate (
    .clk(clk),
    .enable(trig_q),
    .scan_en(scan_en),
    .gclk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_stamp <= timebase_q;
  end

  // Trigger stamp
  assign stamp_load = trig_delay | ~rst_n;

  lsp_clock_gate u_stamp_gate (
    .clk(clk),
    .enable(stamp_load),
    .scan_en(scan_en),
    .gclk(stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (!rst_n) begin
      trig_stamp <= '0;
    end else begin
      trig_stamp <= delay_stamp;
    end
  end

  // Start-of-line inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sol_valid_q <= 4'd0;
    end else begin
      sol_valid_q <= sol_valid;
    end
  end

  always_ff @(posedge clk) begin
    sol_seq_q <= sol_seq;
  end

  // Offers to the fit engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 4'd0;
    end else begin
      offer_valid_q <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_seq_q <= offer_seq;
  end

  // A trigger that loads the stamp in the cycle of a push counts for the next line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_seen <= 4'd0;
    end else begin
      trig_seen <= {4{trig_delay}} | (trig_seen & ~sol_valid_q);
    end
  end

  // Stamp FIFOs
  for (genvar s = 0; s < 4; s++) begin : g_spot
    assign take[s] = lookup_valid & (lookup_spot == 2'(s));

    lsp_top_stamp_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(sol_valid_q[s]),
      .push_seq(sol_seq_q[s]),
      .push_stamp(trig_stamp),
      .push_no_trigger(~trig_seen[s]),
      .offer(offer_valid_q[s]),
      .offer_seq(offer_seq_q[s]),
      .take(take[s]),
      .take_found(found[s]),
      .take_stamp(spot_stamp[s]),
      .take_no_trigger(spot_no_trigger[s])
    );
  end

  // Lookup result, stamp zero and no_trigger when nothing matched
  always_comb begin
    lookup_stamp = '0;
    for (int s = 0; s < 4; s++) begin
      lookup_stamp = lookup_stamp | spot_stamp[s];
    end
  end

  assign lookup_no_trigger = ~(|found) | (|spot_no_trigger);

endmodule
