// First-word-fall-through FIFO held in flops.
module flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         push_two = 1'b0,  // with push, push_second is written behind push_data
  input  logic [WIDTH-1:0]             push_second = '0,
  input  logic                         pop,
  input  logic                         pop_two,     // with pop, the entry behind the head leaves too
  input  logic                         mark_last,   // sets the top bit of the newest entry
  output logic [WIDTH-1:0]             head,
  output logic [WIDTH-1:0]             second,
  output logic [WIDTH-1:0]             last,
  output logic                         empty,
  output logic                         full,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] CAPACITY = COUNT_WIDTH'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;         // packed, so that every entry is plain flops
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [POINTER_WIDTH-1:0] third_pointer;
  logic [POINTER_WIDTH-1:0] last_pointer;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] write_after;
  logic                     do_push;
  logic                     do_push_two;
  logic                     do_pop;
  logic                     do_pop_two;
  logic [1:0]               pushed;
  logic [1:0]               popped;

  // STATUS
  assign empty = (count == '0);
  assign full = (count == CAPACITY);
  assign head = storage[read_pointer];
  assign second = storage[second_pointer];

  assign second_pointer = (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
  assign third_pointer = (second_pointer == LAST_INDEX) ? '0 : second_pointer + 1'b1;
  assign last_pointer = (write_pointer == '0) ? LAST_INDEX : write_pointer - 1'b1;
  assign last = storage[last_pointer];
  assign write_next = (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
  assign write_after = (write_next == LAST_INDEX) ? '0 : write_next + 1'b1;

  // A push into a full FIFO is taken only when the head leaves in the same cycle, and a second
  // push only when one more entry is free. An entry that leaves behind the head makes no room
  // for it, which keeps the push off the path from the head's data through pop_two.
  assign do_pop = pop && !empty;
  assign do_pop_two = do_pop && pop_two && (count > COUNT_WIDTH'(1));
  assign do_push = push && (!full || do_pop);
  assign do_push_two = do_push && push_two && ((count < CAPACITY - 1'b1) || (do_pop && !full));
  assign pushed = {1'b0, do_push} + {1'b0, do_push_two};
  assign popped = {1'b0, do_pop} + {1'b0, do_pop_two};

  // STORAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else begin
      if (do_push) begin
        storage[write_pointer] <= push_data;
      end
      if (do_push_two) begin
        storage[write_next] <= push_second;
      end
      if (mark_last && !empty) begin
        storage[last_pointer][WIDTH-1] <= 1'b1;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push_two) begin
        write_pointer <= write_after;
      end else if (do_push) begin
        write_pointer <= write_next;
      end

      if (do_pop_two) begin
        read_pointer <= third_pointer;
      end else if (do_pop) begin
        read_pointer <= second_pointer;
      end

      count <= count + COUNT_WIDTH'(pushed) - COUNT_WIDTH'(popped);
    end
  end

endmodule
