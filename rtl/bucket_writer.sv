// Bucket writes, fill counts and the access frame of one plane's bucket array.
module bucket_writer #(
  parameter bit STEREO = 1'b0,
  localparam int ENTRY_WIDTH = STEREO ? 28 : 20
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [ENTRY_WIDTH-1:0] head,
  input  logic [1:0]             frame,
  input  logic                   empty,
  input  logic                   backlog,
  input  logic [3:0]             urgent_bin,
  input  logic [3:0]             planned_bin,
  input  logic [15:0]            old_bins,
  output logic                   pop,
  input  logic                   queued,
  input  logic [3:0]             queued_bin,
  input  logic                   clear,
  input  logic [3:0]             clear_bin,
  input  logic                   read_wanted,
  input  logic                   read_needed,
  input  logic                   read_request,
  input  logic [7:0]             read_address,
  output logic                   read_slot,
  output logic [2:0]             read_fill,
  output logic [255:0]           nonzero,
  output logic [255:0]           early,
  output logic [255:0]           late,
  output logic [15:0]            bin_pending,
  output logic                   written,
  output logic [3:0]             written_bin,
  output logic                   bucket_full,
  output logic                   stored,
  output logic [7:0]             stored_address,
  output logic [15:0]            stored_hit,
  output logic [3:0]             stored_slot,
  output logic [63:0]            read_data
);

  logic [2:0]  fill [256];
  logic [3:0]  pending [16];
  logic        stage_valid;
  logic [10:0] stage_strip;
  logic [3:0]  stage_bin;
  logic [4:0]  stage_fine;
  logic [3:0]  stage_position;
  logic        stage_last;
  logic [7:0]  stage_address;
  logic [3:0]  head_position;
  logic [3:0]  head_last;
  logic        take;
  logic [7:0]  lookup_address;
  logic [2:0]  lookup_fill;
  logic        write_owned;
  logic        write_go;
  logic [2:0]  fill_next;
  logic        retire;
  logic        urgent;
  logic        urgent_first;
  logic        urgent_above;
  logic        write_phase;
  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_hit;
  logic [3:0]  request_slot;
  logic [63:0] request_mask;

  // HEAD POSITION
  // A stereo hit stays at the head for one write per position bin that it reaches.
  if (STEREO) begin : g_stereo
    logic [3:0] cursor;
    logic       cursor_active;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cursor <= '0;
        cursor_active <= 1'b0;
      end else if (take) begin
        cursor <= head_position + 1'b1;
        cursor_active <= !pop;
      end
    end

    assign head_position = cursor_active ? cursor : head[7:4];
    assign head_last = head[3:0];
    assign early = '0;
    assign late = '0;
  end else begin : g_plain
    logic [255:0] early_flag;
    logic [255:0] late_flag;

    assign head_position = head[17:14];
    assign head_last = head[17:14];

    // x half flags: fine 0 to 15 is early, 16 to 31 is late
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        early_flag <= '0;
        late_flag <= '0;
      end else begin
        for (int i = 0; i < 256; i++) begin
          if (clear && (i[7:4] == clear_bin)) begin
            early_flag[i] <= 1'b0;
            late_flag[i] <= 1'b0;
          end else if (write_go && (i[7:0] == stage_address)) begin
            early_flag[i] <= early_flag[i] || !stage_fine[4];
            late_flag[i] <= late_flag[i] || stage_fine[4];
          end
        end
      end
    end

    assign early = early_flag;
    assign late = late_flag;
  end

  // WRITE STAGE
  // The stage takes the next write from the capture's head (the FIFO head, or a new word
  // that finds the FIFO empty) whenever it is empty or being written. A read that the search
  // has waiting goes first, unless the FIFO holds a hit that the search waits for more than
  // the read (see below), or the FIFO holds four hits or more, the frame is in slot 1 or 2 and
  // the read is not for a job of the tester's search.
  assign write_phase = (frame == 2'd1) || (frame == 2'd2);
  assign write_owned = stage_valid && (!read_wanted || urgent || (backlog && write_phase && !read_needed));
  assign take = (!stage_valid || write_owned) && !empty;
  assign pop = take && (head_position == head_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_strip <= '0;
      stage_bin <= '0;
      stage_fine <= '0;
      stage_position <= '0;
      stage_last <= 1'b0;
    end else if (take) begin
      stage_valid <= 1'b1;
      stage_strip <= head[ENTRY_WIDTH-1:ENTRY_WIDTH-11];
      stage_bin <= head[ENTRY_WIDTH-12:ENTRY_WIDTH-15];
      stage_fine <= head[ENTRY_WIDTH-16:ENTRY_WIDTH-20];
      stage_position <= head_position;
      stage_last <= (head_position == head_last);
    end else if (write_owned) begin
      stage_valid <= 1'b0;
    end
  end

  assign stage_address = {stage_bin, stage_position};

  // FILL LOOKUP
  // The one 256-way lookup serves whichever request the array takes next.
  assign read_slot = !write_owned;
  assign lookup_address = write_owned ? stage_address : read_address;
  assign lookup_fill = fill[lookup_address];
  assign read_fill = lookup_fill;
  assign write_go = write_owned && (lookup_fill != 3'd4);
  assign bucket_full = write_owned && (lookup_fill == 3'd4);
  assign fill_next = lookup_fill + 1'b1;
  assign retire = write_owned && stage_last;
  assign written = write_go;
  assign written_bin = stage_bin;

  // FILL COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        fill[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (clear && (i[7:4] == clear_bin)) begin
          fill[i] <= '0;
        end else if (write_go && (i[7:0] == stage_address)) begin
          fill[i] <= fill_next;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      nonzero[i] = (fill[i] != 3'd0);
    end
  end

  // QUEUED HITS PER BIN
  // A hit counts from its FIFO push until its last bucket write, so the search can
  // tell when a bin has nothing left on the way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        pending[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (queued && (queued_bin == b[3:0]) && !(retire && (stage_bin == b[3:0]))) begin
          pending[b] <= pending[b] + 1'b1;
        end else if (retire && (stage_bin == b[3:0]) && !(queued && (queued_bin == b[3:0]))) begin
          pending[b] <= pending[b] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bin_pending[b] = (pending[b] != 4'd0);
    end
  end

  // Hits that go ahead of every read: those of the bins that the tester's jobs read below and
  // at its own (c - 1 and c), of a bin two bunches short of its deadline or older, and for x
  // those of the bins that the planner waits for. Hits of c + 1 go ahead of every read but one
  // for a job of the tester's search (read_needed): such a read goes first, since a cache entry
  // takes every later write into its bucket, and a job of the tester that needs nothing of
  // c + 1 is not held behind its writes. A read for a job of a later search waits for the
  // writes of c + 1, which the tester's jobs may wait for. Giving the planner's u and v bins
  // the same rank as c starved the tester's reads in trials, and ranking the planner's x bins
  // below such reads held up the planning of the next searches.
  assign urgent_first = bin_pending[urgent_bin - 4'd1] || bin_pending[urgent_bin - 4'd2]
                        || ((bin_pending & old_bins) != '0)
                        || (!STEREO && (bin_pending[planned_bin] || bin_pending[planned_bin + 4'd1]));
  assign urgent_above = bin_pending[urgent_bin];
  assign urgent = urgent_first || (urgent_above && !read_needed);

  // ARRAY REQUEST
  // A staged write goes out in the cycle after the stage owns the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_hit <= '0;
      request_slot <= '0;
    end else if (write_owned) begin
      request_enable <= write_go;
      request_write <= 1'b1;
      request_address <= stage_address;
      request_hit <= {stage_strip, stage_fine};
      request_slot <= 4'd1 << lookup_fill[1:0];
    end else begin
      request_enable <= read_request;
      request_write <= 1'b0;
      request_address <= read_address;
    end
  end

  // The array takes a write in the cycle after the stage owns its slot.
  assign stored = request_enable && request_write;
  assign stored_address = request_address;
  assign stored_hit = request_hit;
  assign stored_slot = request_slot;

  // The hit goes to all four slots and the mask picks one, so only a slot register is kept.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      request_mask[16 * i +: 16] = {16{request_slot[i]}};
    end
  end

  sram_256x64 u_array (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (request_enable),
    .write      (request_write),
    .address    (request_address),
    .write_data ({4{request_hit}}),
    .write_mask (request_mask),
    .read_data  (read_data)
  );

endmodule
