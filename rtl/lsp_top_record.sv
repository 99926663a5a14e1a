// Record assembly, output FIFO and result stream.
// A fit result is registered, joined with its stamp entry in the next cycle
// and written into the eight-record FIFO, or dropped when the FIFO is full.
// Records leave as two beats through the output register. A record keeps its
// FIFO slot until its second beat has moved, so the FIFO holds exactly eight
// records whatever the host does.
module lsp_top_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fit_res_valid,
  input  logic [1:0]  fit_res_spot,
  input  logic [7:0]  fit_res_seq,
  input  logic [31:0] fit_res_height,
  input  logic [15:0] fit_res_amp,
  input  logic [3:0]  fit_res_flags,
  output logic        lookup_valid,
  output logic [1:0]  lookup_spot,
  input  logic [63:0] lookup_stamp,
  input  logic        lookup_no_trigger,
  output logic [63:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,
  output logic [3:0]  fifo_level,
  output logic        record_dropped,
  output logic        no_trigger_sent
);

  logic             result_valid;
  logic [1:0]       result_spot;
  logic [7:0]       result_seq;
  logic [31:0]      result_height;
  logic [15:0]      result_amp;
  logic [3:0]       result_flags;
  logic [63:0]      record_word;
  logic             drop_pending;
  logic [3:0]       write_ptr;
  logic [3:0]       release_ptr;
  logic [3:0]       fetch_ptr;
  logic             fetch_beat;
  logic             fifo_full;
  logic             fifo_write;
  logic [7:0]       entry_write;
  logic [7:0][63:0] entry_stamp;
  logic [7:0][63:0] entry_word;
  logic             fetch_ready;
  logic             advance;
  logic             load;
  logic [63:0]      fetch_data;
  logic             data_load;
  logic             data_clk;
  logic             record_sent;

  // Result inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= fit_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_spot <= fit_res_spot;
    result_seq <= fit_res_seq;
    result_height <= fit_res_height;
    result_amp <= fit_res_amp;
    result_flags <= fit_res_flags;
  end

  // Stamp lookup
  assign lookup_valid = result_valid;
  assign lookup_spot = result_spot;

  // Record beat 1
  assign record_word = {drop_pending, lookup_no_trigger, result_flags, result_spot, result_seq, result_amp, result_height};

  // FIFO write or drop
  assign fifo_level = write_ptr - release_ptr;
  assign fifo_full = fifo_level[3];
  assign fifo_write = result_valid & ~fifo_full;
  assign record_dropped = result_valid & fifo_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else if (record_dropped) begin
      drop_pending <= 1'b1;
    end else if (fifo_write) begin
      drop_pending <= 1'b0;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stamp;
    logic [63:0] word;

    assign entry_write[i] = fifo_write & (write_ptr[2:0] == 3'(i));

    lsp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stamp <= lookup_stamp;
      word <= record_word;
    end

    assign entry_stamp[i] = stamp;
    assign entry_word[i] = word;
  end

  // Beat fetch into the output register
  assign fetch_ready = fetch_ptr != write_ptr;
  assign advance = ~res_valid | res_ready;
  assign load = advance & fetch_ready;
  assign fetch_data = fetch_beat ? entry_word[fetch_ptr[2:0]] : entry_stamp[fetch_ptr[2:0]];
  assign record_sent = res_valid & res_ready & res_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      release_ptr <= 4'd0;
      fetch_ptr <= 4'd0;
      fetch_beat <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (record_sent) begin
        release_ptr <= release_ptr + 4'd1;
      end
      if (advance) begin
        res_valid <= fetch_ready;
        res_last <= fetch_ready & fetch_beat;
      end
      if (load) begin
        fetch_beat <= ~fetch_beat;
        fetch_ptr <= fetch_ptr + 4'(fetch_beat);
      end
    end
  end

  // Output data register
  assign data_load = load | ~rst_n;

  lsp_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= fetch_data;
    end
  end

  assign no_trigger_sent = record_sent & res_data[62];

endmodule
