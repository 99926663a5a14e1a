// Offer slots, window order and read requests
//
// Each lane's offer waits in its own slot, and fit-needing offers start in order
// of arrival when the next bank is free and the request engine can go straight
// on to the new window. The engine reads one word pair per 16 / PIXELS_PER_CYCLE
// cycles, deciding in cycles of parity 0 so that its request registers hold
// requests in cycles of parity 1. Offers without a fit are answered once their
// spot has no fitted window left in flight, to keep each spot's records in order.
module lsp_fit_scheduler
  import lsp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       parity,

  // offer slots
  input  logic [3:0] arrive,
  input  logic [2:0] offer_flags [4],
  input  logic       offer_half [4],
  input  logic [6:0] offer_start [4],
  input  logic [6:0] offer_pairs [4],
  output logic [3:0] done,

  // window start
  input  logic       bank_free,
  input  logic       bank,
  output logic       start,
  output logic [1:0] start_lane,

  // answers without a fit
  output logic [3:0] nofit_ready,
  output logic [3:0] nofit_overrun,
  input  logic [3:0] nofit_take,

  // fitted results
  input  logic       result_valid,
  input  logic [1:0] result_spot,

  // read requests
  output logic [3:0] request,
  output logic [7:0] request_addr,

  // group tag
  output logic       group_valid,
  output logic [1:0] group_lane,
  output logic [1:0] group_index,
  output logic       group_bank,
  output logic       group_first,
  output logic       group_last
);

  localparam int GROUPS = 16 / PIXELS_PER_CYCLE;
  localparam logic [1:0] LAST_GROUP = 2'(GROUPS - 1);
  localparam logic PAUSE = GROUPS > 2;

  // A window may start up to age 479, so that its offer_done comes at most 480
  // cycles after the offer. The age is 2 in the slot's first cycle.
  localparam logic [8:0] LAST_AGE = 9'd479;

  // Slot state
  logic [3:0] waiting;
  logic [3:0] nofit;
  logic [3:0] overrun;
  logic [8:0] age [4];
  logic [3:0] older [4];
  logic [1:0] in_flight [4];

  logic [3:0] fit_arrive;
  logic [3:0] nofit_arrive;
  logic [3:0] head;
  logic [3:0] expire;
  logic [3:0] started;
  logic [3:0] finished;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fit_arrive[s] = arrive[s] && !offer_flags[s][OFFER_SHORT] && !offer_flags[s][OFFER_LOST];
      nofit_arrive[s] = arrive[s] && (offer_flags[s][OFFER_SHORT] || offer_flags[s][OFFER_LOST]);
      head[s] = waiting[s] && (older[s] & waiting) == 4'd0;
    end
  end

  // Request engine
  logic       active;
  logic       pause;
  logic [1:0] lane;
  logic       half;
  logic [6:0] address;
  logic [6:0] left;
  logic       engine_bank;
  logic       first_pair;
  logic       decide;
  logic       issue;
  logic       issue_last;

  assign decide = !parity;
  assign issue = decide && active && !pause;
  assign issue_last = issue && left == 7'd1;

  // Window start
  always_comb begin
    start_lane = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (head[s]) begin
        start_lane = 2'(s);
      end
    end
  end

  assign start = decide && head != 4'd0 && bank_free && (!active || issue_last);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      started[s] = start && start_lane == 2'(s);
      finished[s] = result_valid && result_spot == 2'(s);
      expire[s] = waiting[s] && age[s] == LAST_AGE && !started[s];
      done[s] = started[s] || nofit_take[s];
      nofit_ready[s] = nofit[s] && in_flight[s] == 2'd0;
    end
  end

  assign nofit_overrun = overrun;

  // Slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 4'd0;
      nofit <= 4'd0;
      overrun <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        in_flight[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (fit_arrive[s]) begin
          waiting[s] <= 1'b1;
        end else if (done[s] || expire[s]) begin
          waiting[s] <= 1'b0;
        end

        if (nofit_arrive[s] || expire[s]) begin
          nofit[s] <= 1'b1;
          overrun[s] <= expire[s];
        end else if (nofit_take[s]) begin
          nofit[s] <= 1'b0;
          overrun[s] <= 1'b0;
        end

        if (started[s] && !finished[s]) begin
          in_flight[s] <= in_flight[s] + 2'd1;
        end else if (finished[s] && !started[s]) begin
          in_flight[s] <= in_flight[s] - 2'd1;
        end
      end
    end
  end

  // Arrival order and age. An arrival is younger than every waiting slot, and
  // offers arriving together go in lane order.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (fit_arrive[s]) begin
        older[s] <= (waiting & ~fit_arrive) | (fit_arrive & 4'((1 << s) - 1));
        age[s] <= 9'd2;
      end else begin
        older[s] <= older[s] & ~fit_arrive;
        if (waiting[s]) begin
          age[s] <= age[s] + 9'd1;
        end
      end
    end
  end

  // Request engine control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pause <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (issue_last) begin
        active <= 1'b0;
      end

      if (issue) begin
        pause <= PAUSE;
      end else if (decide) begin
        pause <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane <= start_lane;
      half <= offer_half[start_lane];
      address <= offer_start[start_lane];
      engine_bank <= bank;
      first_pair <= 1'b1;
    end else if (issue) begin
      address <= address + 7'd1;
      first_pair <= 1'b0;
    end
  end

  // The pair count feeds issue_last, a control output, so it is reset to
  // keep that known before the first window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= 7'd0;
    end else if (start) begin
      left <= offer_pairs[start_lane];
    end else if (issue) begin
      left <= left - 7'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request[s] = issue && lane == 2'(s);
    end
  end

  assign request_addr = {half, address};

  // Group tags, one per cycle from the request on
  logic group_first_pair;
  logic group_last_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (issue) begin
      group_valid <= 1'b1;
    end else if (group_index == LAST_GROUP) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      group_index <= 2'd0;
      group_lane <= lane;
      group_bank <= engine_bank;
      group_first_pair <= first_pair;
      group_last_pair <= left == 7'd1;
    end else if (group_valid) begin
      group_index <= group_index + 2'd1;
    end
  end

  assign group_first = group_first_pair && group_index == 2'd0;
  assign group_last = group_last_pair && group_index == LAST_GROUP;

endmodule
