// Stamp FIFO of one spot.
// Four slots are written in turn, so the valid slots always run from the
// oldest, at the write slot, up to the newest just below it. A sequence
// number names a line only among 256 opens, so we tie each entry to its line
// when the lane offers that line, which comes soon enough after the open,
// and tag it with the offer's count. Results come in offer order, so a
// lookup takes the slot bound to the oldest unanswered offer and invalidates
// it with every older slot. A push into a full FIFO overwrites the oldest
// slot and wins over a lookup that invalidates the same slot in the same
// cycle.
module lsp_top_stamp_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [7:0]  push_seq,
  input  logic [63:0] push_stamp,
  input  logic        push_no_trigger,
  input  logic        offer,
  input  logic [7:0]  offer_seq,
  input  logic        take,
  output logic        take_found,
  output logic [63:0] take_stamp,
  output logic        take_no_trigger
);

  logic [1:0]       write_slot;
  logic [3:0]       slot_valid;
  logic [3:0]       slot_write;
  logic [3:0][7:0]  slot_seq;
  logic [3:0][63:0] slot_stamp;
  logic [3:0]       slot_no_trigger;
  logic [3:0][1:0]  slot_age;
  logic [3:0]       slot_bound;
  logic [3:0][2:0]  slot_tag;
  logic [7:0]       opens;
  logic             near;
  logic [2:0]       offer_tag;
  logic [2:0]       answer_tag;
  logic [3:0]       claim;
  logic [3:0]       match;
  logic [3:0]       discard;

  // Slot storage
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        slot_clk;
    logic [7:0]  seq;
    logic [63:0] stamp;
    logic        no_trigger;

    assign slot_write[i] = push & (write_slot == 2'(i));

    lsp_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write[i]),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      seq <= push_seq;
      stamp <= push_stamp;
      no_trigger <= push_no_trigger;
    end

    assign slot_seq[i] = seq;
    assign slot_stamp[i] = stamp;
    assign slot_no_trigger[i] = no_trigger;
  end

  // Opens since the last offer
  // The offered line is the first to close after the previous offer, so it
  // opened at most one open before that offer. Below 128 opens since then its
  // sequence number is unique among the last 256 opens; from 128 on, its
  // entry is long overwritten and nothing is bound.
  assign near = ~opens[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opens <= 8'd0;
    end else if (offer) begin
      opens <= 8'(push);
    end else if (push & near) begin
      opens <= opens + 8'd1;
    end
  end

  // Binding at the offer, age 0 is the oldest slot
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      claim[i] = offer & near & slot_valid[i] & (slot_seq[i] == offer_seq);
      match[i] = take & slot_valid[i] & slot_bound[i] & (slot_tag[i] == answer_tag);
      slot_age[i] = 2'(i) - write_slot;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      discard[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        discard[i] = discard[i] | (match[j] & (slot_age[i] <= slot_age[j]));
      end
    end
  end

  // Matched entry, zero when none
  always_comb begin
    take_stamp = '0;
    take_no_trigger = 1'b0;
    for (int i = 0; i < 4; i++) begin
      take_stamp = take_stamp | ({64{match[i]}} & slot_stamp[i]);
      take_no_trigger = take_no_trigger | (match[i] & slot_no_trigger[i]);
    end
  end

  assign take_found = |match;

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      slot_valid <= 4'd0;
      slot_bound <= 4'd0;
      offer_tag <= 3'd0;
      answer_tag <= 3'd0;
    end else begin
      slot_valid <= slot_write | (slot_valid & ~discard);
      slot_bound <= ~slot_write & (claim | slot_bound);
      if (push) begin
        write_slot <= write_slot + 2'd1;
      end
      if (offer) begin
        offer_tag <= offer_tag + 3'd1;
      end
      if (take) begin
        answer_tag <= answer_tag + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (claim[i]) begin
        slot_tag[i] <= offer_tag;
      end
    end
  end

endmodule
