// Scan shift bench for the gate-level netlist wrapped in scan_dut
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 16;
  parameter int CYCLES = 2700;
  parameter int MIN_COMPARED = 32;
  parameter int SEED = 32'h5eed_0001;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks, 200 MHz and in phase as in the shift constraints
  always #2.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  logic [CYCLES-1:0] shifted_in [CHAINS];
  logic [CYCLES-1:0] shifted_out [CHAINS];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int mismatches(input int chain, input int lag, input int polarity, input int limit);
    int errors;
    errors = 0;
    for (int cycle = lag; cycle < CYCLES && errors < limit; cycle++)
      if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - lag] ^ polarity[0]))
        errors++;
    return errors;
  endfunction

  // Lag and polarity at which scan_out repeats scan_in. A chain of L flops
  // shows the input of cycle k in cycle k + L. Without an exact match the
  // closest one is given with its error count.
  task automatic measure(input int chain);
    int best_lag;
    int best_polarity;
    int best_errors;
    int errors;
    best_lag = -1;
    best_polarity = -1;
    best_errors = CYCLES + 1;
    for (int lag = 0; lag <= CYCLES - MIN_COMPARED && best_errors != 0; lag++)
      for (int polarity = 0; polarity < 2 && best_errors != 0; polarity++)
        if (mismatches(chain, lag, polarity, 1) == 0) begin
          best_errors = 0;
          best_lag = lag;
          best_polarity = polarity;
        end

    for (int lag = 0; lag <= CYCLES - MIN_COMPARED && best_errors != 0; lag++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        errors = mismatches(chain, lag, polarity, best_errors);
        if (errors < best_errors) begin
          best_errors = errors;
          best_lag = lag;
          best_polarity = polarity;
        end
      end

    $display("SCAN chain %0d length %0d inverted %0d compared %0d errors %0d",
             chain, best_lag, best_polarity, CYCLES - best_lag, best_errors);
  endtask

  logic [CHAINS-1:0] next_in;
  logic [31:0] reset_state = SEED ^ 32'h0bad_5eed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = (32'h9e37_79b9 * (chain + 1)) ^ SEED;

    // Drive after the falling edge, sample just ahead of the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        next_in[chain] = state[chain][0];
        shifted_in[chain][cycle] = state[chain][0];
      end
      scan_in = next_in;

      // The reset pins toggle at random, since nothing may capture them in shift
      reset_state = xorshift(reset_state);
      rst_n = reset_state[3];
      ring_rst_n = reset_state[7];
      #2;
      for (int chain = 0; chain < CHAINS; chain++)
        shifted_out[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      measure(chain);
    $display("SCAN done");
    $finish;
  end

endmodule
