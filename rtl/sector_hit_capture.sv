// Port registers and write FIFO of one plane's corrected hits.
module sector_hit_capture #(
  parameter bit STEREO = 1'b0,
  localparam int ENTRY_WIDTH = STEREO ? 28 : 20
) (
  input  logic                   clk_core,
  input  logic                   clk_hit,
  input  logic                   rst_core_n,
  input  logic                   rst_hit_n,
  input  logic [39:0]            in_data,
  input  logic [1:0]             in_valid,
  input  logic [1:0]             cfg_sector,
  input  logic [4:0]             cfg_edge_window,
  input  logic                   pop,
  output logic [ENTRY_WIDTH-1:0] head,
  output logic                   empty,
  output logic                   queued,
  output logic [3:0]             queued_bin,
  output logic [15:0]            arriving,
  output logic                   backlog,
  output logic                   dropped
);

  logic [39:0]            port_data;
  logic [1:0]             port_valid;
  logic                   port_toggle;
  logic                   seen_toggle;
  logic                   first_word;
  logic [19:0]            word;
  logic                   word_valid;
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   entry_valid;
  logic                   full;
  logic [3:0]             fifo_count;
  logic [ENTRY_WIDTH-1:0] fifo_head;
  logic                   fifo_empty;
  logic                   fifo_push;
  logic                   fifo_pop;

  // PORT REGISTERS
  // The toggle marks each new clk_hit word pair for the core side.
  always_ff @(posedge clk_hit or negedge rst_hit_n) begin
    if (!rst_hit_n) begin
      port_data <= '0;
      port_valid <= '0;
      port_toggle <= 1'b0;
    end else begin
      port_data <= in_data;
      port_valid <= in_valid;
      port_toggle <= !port_toggle;
    end
  end

  // WORD ORDER
  // Word 0 goes in the first core cycle after a clk_hit edge and word 1 in the second.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seen_toggle <= 1'b0;
    end else begin
      seen_toggle <= port_toggle;
    end
  end

  assign first_word = (port_toggle != seen_toggle);
  assign word = first_word ? port_data[19:0] : port_data[39:20];
  assign word_valid = first_word ? port_valid[0] : port_valid[1];

  // ARRIVING BINS
  // Bins of the words still in the port registers. The search counts them as pending, so it
  // can start before the last words of a bin have reached the FIFO.
  always_comb begin
    arriving = '0;
    if (first_word && port_valid[0]) begin
      arriving[port_data[8:5]] = 1'b1;
    end
    if (port_valid[1]) begin
      arriving[port_data[28:25]] = 1'b1;
    end
  end

  // POSITION BINS
  if (STEREO) begin : g_stereo
    logic [10:0] strip;
    logic signed [12:0] low_edge;
    logic signed [12:0] high_edge;
    logic signed [12:0] low_shift;
    logic signed [12:0] high_shift;
    logic signed [7:0] low_bin;
    logic signed [7:0] high_bin;
    logic signed [7:0] sector_base;
    logic [3:0] first_bin;
    logic [3:0] last_bin;
    logic reaches;

    // A hit within EDGE_WINDOW strips of a bin edge also goes into the neighbour bin.
    assign strip = word[19:9];
    assign low_edge = $signed({2'b00, strip}) - $signed({8'd0, cfg_edge_window});
    assign high_edge = $signed({2'b00, strip}) + $signed({8'd0, cfg_edge_window});
    assign sector_base = $signed({2'b00, cfg_sector, 4'b0000});
    assign low_shift = low_edge >>> 5;
    assign high_shift = high_edge >>> 5;
    assign low_bin = low_shift[7:0] - sector_base;
    assign high_bin = high_shift[7:0] - sector_base;
    assign reaches = (high_bin >= 0) && (low_bin <= 15);
    assign first_bin = (low_bin < 0) ? 4'd0 : low_bin[3:0];
    assign last_bin = (high_bin > 15) ? 4'd15 : high_bin[3:0];
    assign entry = {word, first_bin, last_bin};
    assign entry_valid = word_valid && reaches;
  end else begin : g_plain
    assign entry = word;
    assign entry_valid = word_valid;
  end

  // WRITE FIFO
  // A word that finds the FIFO empty is offered to the writer in the cycle it is formed. It
  // enters the FIFO only when the writer does not take it or needs it for a second write.
  assign head = fifo_empty ? entry : fifo_head;
  assign empty = fifo_empty && !entry_valid;
  assign fifo_pop = pop && !fifo_empty;
  assign fifo_push = entry_valid && !(fifo_empty && pop);

  flop_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (8)
  ) u_fifo (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .push      (fifo_push),
    .push_data (entry),
    .pop       (fifo_pop),
    .pop_two   (1'b0),
    .mark_last (1'b0),
    .head      (fifo_head),
    .second    (),
    .last      (),
    .empty     (fifo_empty),
    .full      (full),
    .count     (fifo_count)
  );

  // A hit that finds the FIFO full is dropped unless the head leaves in the same cycle.
  assign queued = entry_valid && (!full || pop);
  assign queued_bin = word[8:5];
  assign dropped = entry_valid && full && !pop;
  assign backlog = (fifo_count >= 4'd4);

endmodule
