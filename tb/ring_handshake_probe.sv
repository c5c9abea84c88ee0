module ring_handshake_probe #(
  parameter int BUFFERS = 2,
  parameter int DATA_BITS = 11
) (
  input logic                           clk_core,
  input logic                           clk_ring,
  input logic                           rst_n,
  input logic                           ring_rst_n,
  input logic [BUFFERS-1:0]             request,
  input logic [BUFFERS-1:0]             acknowledge,
  input logic [16*BUFFERS-1:0]          held_address,
  input logic [BUFFERS-1:0]             held_write,
  input logic [DATA_BITS*BUFFERS-1:0]   held_data,
  input logic [15:0]                    read_data
);

  // WINDOWS
  // The core may take buffer b's held access from the rise of its request, if rst_n was high
  // then, until its acknowledge rises, and for three core edges after a request that falls
  // unanswered, since the request still passes the core's synchronizer. The ring may load a
  // read answer from the rise of the acknowledge until its request falls, and for three ring
  // edges after an acknowledge that falls first.
  bit                 held_open [BUFFERS];
  realtime            held_from [BUFFERS];
  int                 held_edges [BUFFERS];      // core edges since the request fell, -1 while high
  bit                 read_exchange [BUFFERS];
  bit                 answer_open [BUFFERS];
  realtime            answer_from [BUFFERS];
  int                 answer_edges [BUFFERS];    // ring edges since the acknowledge fell, -1 while high
  logic [BUFFERS-1:0] request_seen = '0;
  logic [BUFFERS-1:0] acknowledge_seen = '0;
  logic               rst_seen = 1'b1;
  logic               ring_rst_seen = 1'b1;
  logic [15:0]        address_seen [BUFFERS];
  logic               write_seen [BUFFERS];
  logic [DATA_BITS-1:0] data_seen [BUFFERS];
  logic [15:0]        read_data_seen = '0;

  initial begin
    matcher_tb.handshake_probe_bound();
    for (int b = 0; b < BUFFERS; b++) begin
      held_open[b] = 0;
      answer_open[b] = 0;
      held_edges[b] = -1;
      answer_edges[b] = -1;
    end
  end

  // HANDSHAKE EDGES
  always @(request or acknowledge or rst_n or ring_rst_n) begin
    if (rst_seen === 1'b1 && rst_n === 1'b0) begin
      for (int b = 0; b < BUFFERS; b++) if (answer_open[b]) matcher_tb.handshake_reset_seen(1);
      for (int b = 0; b < BUFFERS; b++) held_open[b] = 0;
    end
    if (ring_rst_seen === 1'b1 && ring_rst_n === 1'b0)
      for (int b = 0; b < BUFFERS; b++) if (held_open[b]) matcher_tb.handshake_reset_seen(0);

    for (int b = 0; b < BUFFERS; b++) begin
      if (request_seen[b] === 1'b0 && request[b] === 1'b1) begin
        held_open[b] = (rst_n === 1'b1);
        held_from[b] = $realtime;
        held_edges[b] = -1;
        read_exchange[b] = (held_write[b] === 1'b0);
      end
      if (request_seen[b] === 1'b1 && request[b] !== 1'b1) begin
        if (held_open[b]) held_edges[b] = 0;
        answer_open[b] = 0;
      end
      if (acknowledge_seen[b] === 1'b0 && acknowledge[b] === 1'b1) begin
        held_open[b] = 0;
        if (request[b] === 1'b1 && read_exchange[b]) begin
          answer_open[b] = 1;
          answer_from[b] = $realtime;
          answer_edges[b] = -1;
        end
      end
      if (acknowledge_seen[b] === 1'b1 && acknowledge[b] !== 1'b1 && answer_open[b]) answer_edges[b] = 0;
    end
    request_seen = request;
    acknowledge_seen = acknowledge;
    rst_seen = rst_n;
    ring_rst_seen = ring_rst_n;
  end

  always @(posedge clk_core)
    for (int b = 0; b < BUFFERS; b++)
      if (held_open[b] && held_edges[b] >= 0) begin
        held_edges[b]++;
        if (held_edges[b] >= 3) held_open[b] = 0;
      end

  always @(posedge clk_ring)
    for (int b = 0; b < BUFFERS; b++)
      if (answer_open[b] && answer_edges[b] >= 0) begin
        answer_edges[b]++;
        if (answer_edges[b] >= 3) answer_open[b] = 0;
      end

  // HELD ACCESS
  // A change in the same time step as the request's rise belongs to loading the buffer.
  always @(held_address or held_write or held_data) begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic [15:0] address;
      logic write;
      logic [DATA_BITS-1:0] data;
      address = held_address[16 * b +: 16];
      write = held_write[b];
      data = held_data[DATA_BITS * b +: DATA_BITS];
      if (held_open[b] && $realtime > held_from[b]) begin
        string kind_seen;
        string kind;
        kind_seen = write_seen[b] ? "write" : "read";
        kind = write ? "write" : "read";
        if (address !== address_seen[b] || write !== write_seen[b])
          matcher_tb.fail($sformatf("ring handshake: buffer %0d's held %s of %h changed to a %s of %h while the core may take it",
                                    b, kind_seen, address_seen[b], kind, address));
        else if (write && data !== data_seen[b])
          matcher_tb.fail($sformatf("ring handshake: buffer %0d's held data of the write to %h changed from %h to %h while the core may take it",
                                    b, address, data_seen[b], data));
      end
      address_seen[b] = address;
      write_seen[b] = write;
      data_seen[b] = data;
    end
  end

  // READ ANSWER
  always @(read_data) begin
    for (int b = 0; b < BUFFERS; b++)
      if (answer_open[b] && $realtime > answer_from[b] && read_data !== read_data_seen)
        matcher_tb.fail($sformatf("ring handshake: read data changed from %h to %h while the ring may load it into buffer %0d",
                                  read_data_seen, read_data, b));
    read_data_seen = read_data;
  end

endmodule

// Built with the bench by tb/tb.mk alone, like the pair-test probe. The nets are those between
// the ring node and the register access.
bind matcher ring_handshake_probe u_ring_handshake_probe (
  .clk_core     (clk_core),
  .clk_ring     (clk_ring),
  .rst_n        (rst_n),
  .ring_rst_n   (ring_rst_n),
  .request      (ring_request),
  .acknowledge  (ring_acknowledge),
  .held_address (held_address),
  .held_write   (held_write),
  .held_data    (held_data),
  .read_data    (ring_read_data)
);
