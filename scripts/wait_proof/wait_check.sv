// Fit scheduler, window banks and accumulation tags against lane offers
module wait_check
  import lsp_pkg::*;
#(
  parameter int SPACING = 126,
  parameter int BOUND = 479,
  parameter int MAX_PAIRS = 32,
  parameter bit LEMMAS = 1,
  parameter bit FULL_WINDOWS = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         arrive,
  input  logic [2:0]         offer_flags [4],
  input  logic               offer_half [4],
  input  logic [6:0]         offer_start [4],
  input  logic [6:0]         offer_pairs [4],
  input  logic [7:0]         offer_seq [4],
  input  logic [14:0]        offer_pos [4],
  input  logic [23:0]        freq [4],
  input  logic [15:0]        phase [4],
  input  logic [3:0]         nofit_take,
  input  logic               result_valid,
  input  logic [1:0]         result_spot,
  input  logic [127:0]       word [4],
  input  logic signed [11:0] cosine [PIXELS_PER_CYCLE],
  input  logic signed [11:0] sine [PIXELS_PER_CYCLE],
  input  logic [6:0]         square_index [PIXELS_PER_CYCLE]
);

  // Reset in the first cycle
  logic running = 1'b0;

  always_ff @(posedge clk) begin
    running <= 1'b1;
  end

  always_comb begin
    if (!running) begin
      assume (!rst_n);
    end
  end

  // Cycle parity as in lsp_fit
  logic parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // Scheduler
  logic [3:0] done;
  logic       bank_free;
  logic       bank;
  logic       start;
  logic [1:0] start_lane;
  logic [3:0] nofit_ready;
  logic [3:0] nofit_overrun;
  logic [3:0] request;
  logic [7:0] request_addr;
  logic       group_valid;
  logic [1:0] group_lane;
  logic [1:0] group_index;
  logic       group_bank;
  logic       group_first;
  logic       group_last;

  lsp_fit_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .parity(parity),
    .arrive(arrive),
    .offer_flags(offer_flags),
    .offer_half(offer_half),
    .offer_start(offer_start),
    .offer_pairs(offer_pairs),
    .done(done),
    .bank_free(bank_free),
    .bank(bank),
    .start(start),
    .start_lane(start_lane),
    .nofit_ready(nofit_ready),
    .nofit_overrun(nofit_overrun),
    .nofit_take(nofit_take),
    .result_valid(result_valid),
    .result_spot(result_spot),
    .request(request),
    .request_addr(request_addr),
    .group_valid(group_valid),
    .group_lane(group_lane),
    .group_index(group_index),
    .group_bank(group_bank),
    .group_first(group_first),
    .group_last(group_last)
  );

  // Banks
  logic [23:0] bank_freq [2];
  logic [19:0] first_freq;
  logic [6:0]  first_pair;
  logic        full_valid;
  logic        full_bank;
  logic        backend_busy;
  logic        backend_start;
  logic        backend_bank;
  logic [10:0] win_n;
  logic [1:0]  win_spot;
  logic [7:0]  win_seq;
  logic [14:0] win_pos;
  logic [3:0]  win_flags;
  logic [23:0] win_freq;
  logic [15:0] win_phase;

  lsp_fit_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .start_lane(start_lane),
    .offer_seq(offer_seq),
    .offer_pos(offer_pos),
    .offer_flags(offer_flags),
    .offer_start(offer_start),
    .offer_pairs(offer_pairs),
    .freq(freq),
    .phase(phase),
    .bank_free(bank_free),
    .bank(bank),
    .bank_freq(bank_freq),
    .first_freq(first_freq),
    .first_pair(first_pair),
    .full_valid(full_valid),
    .full_bank(full_bank),
    .backend_busy(backend_busy),
    .backend_start(backend_start),
    .backend_bank(backend_bank),
    .win_n(win_n),
    .win_spot(win_spot),
    .win_seq(win_seq),
    .win_pos(win_pos),
    .win_flags(win_flags),
    .win_freq(win_freq),
    .win_phase(win_phase)
  );

  // Unpack and array; only their group tags reach full_valid
  logic        pixel_valid;
  logic        pixel_bank;
  logic        pixel_first;
  logic        pixel_last;
  logic [15:0] pixel [PIXELS_PER_CYCLE];

  lsp_fit_unpack u_unpack (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word(word),
    .group_valid(group_valid),
    .group_lane(group_lane),
    .group_index(group_index),
    .group_bank(group_bank),
    .group_first(group_first),
    .group_last(group_last),
    .pixel_valid(pixel_valid),
    .pixel_bank(pixel_bank),
    .pixel_first(pixel_first),
    .pixel_last(pixel_last),
    .pixel(pixel)
  );

  lsp_fit_array u_array (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .group_valid(pixel_valid),
    .group_bank(pixel_bank),
    .group_first(pixel_first),
    .group_last(pixel_last),
    .pixel(pixel),
    .cosine(cosine),
    .sine(sine),
    .square_index(square_index),
    .full_valid(full_valid),
    .full_bank(full_bank),
    .read_bank(backend_bank),
    .sum_y(),
    .sum_c(),
    .sum_s(),
    .sum_cc(),
    .sum_ss(),
    .sum_cs(),
    .sum_yc(),
    .sum_ys()
  );

  // Back end
  backend_control u_backend (
    .clk(clk),
    .rst_n(rst_n),
    .start(backend_start),
    .busy(backend_busy),
    .res_valid()
  );

  // Lane offers
  logic [3:0] fit_arrive;
  logic [3:0] started;
  logic [8:0] since_start [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fit_arrive[s] = arrive[s] && !offer_flags[s][OFFER_SHORT] && !offer_flags[s][OFFER_LOST];
      started[s] = start && start_lane == 2'(s);
    end
  end

  // Cycles since each lane's last window start, held at SPACING
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        since_start[s] <= 9'(SPACING);
      end else if (started[s]) begin
        since_start[s] <= 9'd1;
      end else if (since_start[s] < 9'(SPACING)) begin
        since_start[s] <= since_start[s] + 9'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      assume (offer_pairs[s] >= 7'd4 && offer_pairs[s] <= 7'(MAX_PAIRS));
      if (FULL_WINDOWS) begin
        assume (offer_pairs[s] == 7'(MAX_PAIRS) && !nofit_take[s]);
      end
      if (fit_arrive[s]) begin
        assume (!u_scheduler.waiting[s]);
        assume (since_start[s] >= 9'(SPACING));
      end
    end
  end

  // Properties, with the arrival order and the pair count as lemmas. They are
  // joined into one assertion so that pdr can use the lemmas in its induction,
  // and left out of a counterexample search, which they only slow down.
  logic lemmas;
  logic holds;

  always_comb begin
    lemmas = (u_scheduler.active == (u_scheduler.left != 7'd0)) && u_scheduler.left <= 7'(MAX_PAIRS);
    holds = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (u_scheduler.waiting[s]) begin
        lemmas = lemmas && u_scheduler.age[s] >= 9'd2 && !u_scheduler.older[s][s];
        for (int t = 0; t < 4; t++) begin
          if (t != s && u_scheduler.waiting[t]) begin
            lemmas = lemmas && (u_scheduler.older[s][t] != u_scheduler.older[t][s]);
            if (u_scheduler.older[s][t]) begin
              lemmas = lemmas && u_scheduler.age[t] >= u_scheduler.age[s];
            end
          end
        end
      end
      holds = holds && !u_scheduler.expire[s];
      if (BOUND < 479 && u_scheduler.waiting[s]) begin
        holds = holds && u_scheduler.age[s] <= 9'(BOUND);
      end
    end
  end

  always_comb begin
    if (running) begin
      assert ((lemmas || !LEMMAS) && holds);
    end
  end

endmodule
