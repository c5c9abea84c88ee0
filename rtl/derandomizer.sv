// Triplet payload FIFO in one single-port 256x64 memory, two payloads a word, with the bunch markers.

module derandomizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_payload,
    input  logic        in_close,
    input  logic        in_ahead,           // in_payload opens the next bunch, after the close
    input  logic [9:0]  in_bunch,
    input  logic [2:0]  merge_drops,        // triplets that a lagging merge dropped
    output logic        head_valid,
    output logic [31:0] head_payload,
    input  logic        head_pop,
    output logic        marker_valid,
    output logic [9:0]  marker_bunch,
    output logic [9:0]  marker_count,       // payloads of the bunch, not saturated, once closed
    output logic        marker_open,        // the head marker's bunch is still being filled
    output logic [9:0]  next_bunch,         // bunch of the marker behind the head
    input  logic        marker_pop,
    output logic [2:0]  drop_count,         // merge and derandomizer drops of one cycle
    output logic        sram_enable,
    output logic        sram_write,
    output logic [7:0]  sram_address,
    output logic [63:0] sram_write_data,
    output logic [63:0] sram_write_mask,
    input  logic [63:0] sram_read_data
);

    localparam int CAPACITY = 512;
    localparam int QUEUE_DEPTH = 6;
    localparam int MARKER_DEPTH = 32;

    logic [9:0]  held;
    logic        accept;

    logic        open_valid;
    logic        opening;
    logic [9:0]  open_count;
    logic        dropping;
    logic        marker_room;

    logic        pair_valid;
    logic [31:0] pair_data;
    logic        word_valid;
    logic [63:0] word_data;
    logic [8:0]  words;
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic        read_issue;
    logic        read_taken;
    logic        read_arrived;

    logic [31:0] queue [QUEUE_DEPTH];
    logic [2:0]  queue_count;
    logic [2:0]  queue_room;
    logic [2:0]  queue_base;
    logic        bypass;
    logic        push_first;
    logic        push_second;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic        pair_to_queue;
    logic        input_to_queue;

    logic [9:0]  marker_bunches [MARKER_DEPTH];
    logic [9:0]  marker_counts [MARKER_DEPTH];
    logic [4:0]  marker_write;
    logic [4:0]  marker_read;
    logic [4:0]  marker_last;
    logic [4:0]  marker_second;
    logic [4:0]  marker_third;
    logic        push_to_head;
    logic        push_to_second;
    logic        count_to_head;
    logic [5:0]  marker_total;
    logic        marker_push;
    logic        count_write;
    logic [9:0]  close_count;

    // ACCEPTANCE
    // A bunch takes a marker at its first accepted triplet. When no marker is free, the bunch is
    // dropped whole, up to its close. A payload that comes with in_ahead follows the close of
    // the same cycle and opens the next bunch, so the state of the closing bunch does not
    // apply to it.
    assign opening = ~open_valid | in_ahead;

    assign marker_room = ~opening | (marker_total != 6'(MARKER_DEPTH));

    assign accept = in_valid & ~(dropping & ~in_ahead) & marker_room & (held != 10'(CAPACITY));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 10'd0;
        end else begin
            held <= held + {9'd0, accept} - {9'd0, head_pop};
        end
    end

    // DROP REPORT
    // merge_drops and in_payload come from the same merge cycle, so their sum is one cycle's
    // drops. A lagging merge forwards nothing, so the sum is at most four.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 3'd0;
        end else begin
            drop_count <= merge_drops + {2'd0, in_valid & ~accept};
        end
    end

    // OPEN BUNCH
    // The marker enters the FIFO with the bunch's first accepted triplet, so the output can send
    // the bunch while the merge still fills it. Its count is written at the close.
    assign close_count = open_count + {9'd0, accept & ~in_ahead};

    assign marker_push = accept & opening;

    assign count_write = in_close & (open_valid | (accept & ~in_ahead));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid <= 1'b0;
            open_count <= 10'd0;
            dropping <= 1'b0;
        end else if (in_close && !in_ahead) begin
            open_valid <= 1'b0;
            open_count <= 10'd0;
            dropping <= 1'b0;
        end else begin
            open_valid <= (open_valid & ~in_ahead) | accept;
            open_count <= in_ahead ? {9'd0, accept} : close_count;
            dropping <= (dropping & ~in_ahead) | (in_valid & opening & ~marker_room);
        end
    end

    // MARKER FIFO
    assign marker_last = (marker_push & ~in_ahead) ? marker_write : marker_write - 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < MARKER_DEPTH; i++) begin
                marker_bunches[i] <= 10'd0;
            end
        end else if (marker_push) begin
            marker_bunches[marker_write] <= in_bunch;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < MARKER_DEPTH; i++) begin
                marker_counts[i] <= 10'd0;
            end
        end else if (count_write) begin
            marker_counts[marker_last] <= close_count;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_write <= 5'd0;
            marker_read <= 5'd0;
            marker_total <= 6'd0;
        end else begin
            marker_write <= marker_write + {4'd0, marker_push};
            marker_read <= marker_read + {4'd0, marker_pop};
            marker_total <= marker_total + {5'd0, marker_push} - {5'd0, marker_pop};
            marker_limit : assert (marker_total <= 6'(MARKER_DEPTH));
            ahead_after_close : assert (!in_ahead || (in_close && in_valid));
        end
    end

    assign marker_valid = marker_total != 6'd0;
    assign marker_open = open_valid & (marker_total == 6'd1);

    // HEAD MARKER
    // The head marker and the bunch of the one behind it are held in registers, so that the
    // output's choice of the next triplet starts from flops. A pop moves the second bunch to
    // the head and reads the third from the FIFO. The pop comes late from the output, so it
    // only selects among values prepared from the pointers. A push or count that writes one
    // of the held entries at this edge goes straight into its register.
    assign marker_second = marker_read + 5'd1;

    assign marker_third = marker_read + 5'd2;

    assign push_to_head = marker_push & (marker_pop ? marker_write == marker_second : marker_write == marker_read);

    assign push_to_second = marker_push & (marker_pop ? marker_write == marker_third : marker_write == marker_second);

    assign count_to_head = count_write & (marker_pop ? marker_last == marker_second : marker_last == marker_read);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_bunch <= 10'd0;
            marker_count <= 10'd0;
            next_bunch <= 10'd0;
        end else begin
            if (push_to_head) begin
                marker_bunch <= in_bunch;
            end else if (marker_pop) begin
                marker_bunch <= next_bunch;
            end
            if (count_to_head) begin
                marker_count <= close_count;
            end else if (marker_pop) begin
                marker_count <= marker_counts[marker_second];
            end
            if (push_to_second) begin
                next_bunch <= in_bunch;
            end else if (marker_pop) begin
                next_bunch <= marker_bunches[marker_third];
            end
        end
    end

    // BYPASS
    // While nothing is in the memory or on its way out of it, payloads skip the memory and go
    // straight into the read queue, the odd payload first.
    assign bypass = (words == 9'd0) & ~word_valid & ~read_taken & ~read_arrived;

    assign queue_room = 3'(QUEUE_DEPTH) - queue_count;

    assign pair_to_queue = bypass & pair_valid & (queue_room != 3'd0);

    assign input_to_queue = bypass & accept & (queue_room > {2'd0, pair_valid});

    // WRITE SIDE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_data <= 32'd0;
            word_valid <= 1'b0;
            word_data <= 64'd0;
        end else begin
            word_valid <= accept & ~input_to_queue & pair_valid & ~pair_to_queue;
            if (accept & ~input_to_queue & pair_valid & ~pair_to_queue) begin
                word_data <= {in_payload, pair_data};
            end
            if (accept & ~input_to_queue) begin
                pair_valid <= ~pair_valid | pair_to_queue;
                pair_data <= in_payload;
            end else if (pair_to_queue) begin
                pair_valid <= 1'b0;
            end
        end
    end

    // MEMORY PORT
    // A complete word is written in the cycle after it forms, so writes take at most every other
    // cycle and reads get the rest. A read is issued only when the queue has room for its word
    // and for every word still on its way.
    assign read_issue = ~word_valid & (words != 9'd0) & ({1'b0, queue_count} + {2'd0, read_taken, 1'b0} + {2'd0, read_arrived, 1'b0} <= 4'(QUEUE_DEPTH - 2));

    assign sram_enable = word_valid | read_issue;
    assign sram_write = word_valid;
    assign sram_address = word_valid ? write_pointer : read_pointer;
    assign sram_write_data = word_data;
    assign sram_write_mask = {64{1'b1}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words <= 9'd0;
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            read_taken <= 1'b0;
            read_arrived <= 1'b0;
        end else begin
            words <= words + {8'd0, word_valid} - {8'd0, read_issue};
            write_pointer <= write_pointer + {7'd0, word_valid};
            read_pointer <= read_pointer + {7'd0, read_issue};
            read_taken <= read_issue;
            read_arrived <= read_taken;
            memory_limit : assert (words <= 9'd256);
        end
    end

    // READ QUEUE
    assign push_first = read_arrived | pair_to_queue | input_to_queue;
    assign push_second = read_arrived | (pair_to_queue & input_to_queue);
    assign first_data = read_arrived ? sram_read_data[31:0] : (pair_to_queue ? pair_data : in_payload);
    assign second_data = read_arrived ? sram_read_data[63:32] : in_payload;

    assign queue_base = queue_count - {2'd0, head_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue[i] <= 32'd0;
            end
            queue_count <= 3'd0;
        end else begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (push_first && 3'(i) == queue_base) begin
                    queue[i] <= first_data;
                end else if (push_second && 3'(i) == queue_base + 3'd1) begin
                    queue[i] <= second_data;
                end else if (head_pop && i < QUEUE_DEPTH - 1) begin
                    queue[i] <= queue[i + 1];
                end
            end
            queue_count <= queue_base + {2'd0, push_first} + {2'd0, push_second};
            queue_limit : assert (queue_count <= 3'(QUEUE_DEPTH));
        end
    end

    assign head_valid = queue_count != 3'd0;
    assign head_payload = queue[0];

endmodule
