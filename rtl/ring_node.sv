// Register ring node: receives five-byte packets, passes its own accesses into the core and forwards every packet.

module ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    output logic [1:0]  request,            // one handshake per packet buffer
    input  logic [1:0]  acknowledge,
    output logic [31:0] held_address,       // buffer b in bits 16b+15:16b
    output logic [1:0]  held_write,
    output logic [21:0] held_data,          // only the bits that some register keeps
    input  logic [15:0] read_data
);

    logic [7:0]  buffer [2][5];
    logic        receive_buffer;
    logic [2:0]  receive_count;
    logic        complete;
    logic [1:0]  own_access;
    logic [1:0]  own_read;
    logic [1:0]  arrival;
    logic [1:0]  wanted;
    logic [1:0]  launch;
    logic [1:0]  pending;
    logic [1:0]  stale;                     // the request still high belongs to an earlier packet
    logic [1:0]  answer_open;
    logic [1:0]  take_answer;
    logic [1:0]  acknowledge_sync;
    logic [1:0]  sending;
    logic [3:0]  age [2];
    logic [1:0]  command_type [2];
    logic [5:0]  hop [2];
    logic [7:0]  command_out [2];
    logic [7:0]  byte_out [2];
    logic [1:0]  send_now;
    logic [15:0] waiting_address [2];       // own access of the last arrival, kept until launched
    logic [1:0]  waiting_write;
    logic [10:0] waiting_data [2];
    logic [15:0] arriving_address [2];
    logic [10:0] arriving_data [2];

    // RECEIVE
    // Packets go into the two buffers in turn. A packet needs five edges and leaves four to
    // eight edges after its last byte, so a buffer is refilled only behind the bytes already sent.
    assign complete = ring_in_valid & (receive_count == 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_buffer <= 1'b0;
            receive_count <= 3'd0;
        end else if (!ring_in_valid) begin
            receive_count <= 3'd0;
        end else if (complete) begin
            receive_count <= 3'd0;
            receive_buffer <= ~receive_buffer;
        end else begin
            receive_count <= receive_count + 3'd1;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        // COMMAND
        assign command_type[b] = buffer[b][0][7:6];
        assign hop[b] = buffer[b][0][5:0];
        assign own_access[b] = (command_type[b] == 2'b01 || command_type[b] == 2'b10) && hop[b] == 6'd0;
        assign own_read[b] = command_type[b] == 2'b10 && hop[b] == 6'd0;
        assign arrival[b] = complete && receive_buffer == 1'(b);

        always_comb begin
            if (command_type[b] == 2'b01 || command_type[b] == 2'b10) begin
                if (hop[b] == 6'd0) begin
                    command_out[b] = {command_type[b] == 2'b10 ? 2'b11 : 2'b01, 6'd63};
                end else begin
                    command_out[b] = {command_type[b], hop[b] - 6'd1};
                end
            end else begin
                command_out[b] = buffer[b][0];
            end
        end

        // BUFFER BYTES
        // An own read's data bytes are cleared on arrival, so a read whose answer comes too late
        // (the core was reset) leaves with data 0, never with the request's bytes.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int i = 0; i < 5; i++) begin
                    buffer[b][i] <= 8'd0;
                end
            end else if (arrival[b] && own_read[b]) begin
                buffer[b][3] <= 8'd0;
                buffer[b][4] <= 8'd0;
            end else if (ring_in_valid && receive_buffer == 1'(b)) begin
                buffer[b][receive_count] <= ring_in_data;
            end else if (take_answer[b]) begin
                buffer[b][3] <= read_data[15:8];
                buffer[b][4] <= read_data[7:0];
            end
        end

        // HANDSHAKE
        // An own access waits in pending until the previous exchange of its buffer has closed. That
        // exchange is still open only after a core reset, which leaves the request high until the
        // core acknowledges it with no access. A later own access in the same buffer replaces the
        // waiting one, and a forwarded packet leaves it waiting.
        sync_bit u_acknowledge_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (acknowledge[b]),
            .q     (acknowledge_sync[b])
        );

        assign wanted[b] = (arrival[b] & own_access[b]) | pending[b];

        assign launch[b] = wanted[b] & ~request[b] & ~acknowledge_sync[b];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending[b] <= 1'b0;
                request[b] <= 1'b0;
                stale[b] <= 1'b0;
            end else begin
                pending[b] <= wanted[b] & ~launch[b];
                request[b] <= launch[b] | (request[b] & ~acknowledge_sync[b]);
                stale[b] <= request[b] & ~acknowledge_sync[b] & (stale[b] | arrival[b]);
            end
        end

        // ANSWER WINDOW
        // The last load is at age 5, one edge before byte 3 is picked, so both data bytes come
        // from the same answer.
        assign take_answer[b] = answer_open[b] & request[b] & acknowledge_sync[b] & ~stale[b];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                answer_open[b] <= 1'b0;
            end else if (arrival[b]) begin
                answer_open[b] <= own_read[b];
            end else if (take_answer[b] || age[b] == 4'd5) begin
                answer_open[b] <= 1'b0;
            end
        end

        // HELD ACCESS
        // The buffer takes the next packet's bytes while an access may still wait, so an own access
        // is copied on arrival and handed to the core at its launch. The held bytes change only at
        // a launch, while the core's synchronized request is low, and have no reset, so neither
        // reset can change them under a capture.
        assign arriving_address[b] = {buffer[b][1], buffer[b][2]};
        assign arriving_data[b] = {buffer[b][3][2:0], ring_in_data};

        always_ff @(posedge clk) begin
            if (arrival[b] && own_access[b]) begin
                waiting_address[b] <= arriving_address[b];
                waiting_write[b] <= command_type[b] == 2'b01;
                waiting_data[b] <= arriving_data[b];
            end
        end

        always_ff @(posedge clk) begin
            if (launch[b] && arrival[b] && own_access[b]) begin
                held_address[16 * b +: 16] <= arriving_address[b];
                held_write[b] <= command_type[b] == 2'b01;
                held_data[11 * b +: 11] <= arriving_data[b];
            end else if (launch[b]) begin
                held_address[16 * b +: 16] <= waiting_address[b];
                held_write[b] <= waiting_write[b];
                held_data[11 * b +: 11] <= waiting_data[b];
            end
        end

        // SEND TIMING
        // age counts the edges since the last byte arrived.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sending[b] <= 1'b0;
                age[b] <= 4'd0;
            end else if (arrival[b]) begin
                sending[b] <= 1'b1;
                age[b] <= 4'd0;
            end else if (sending[b]) begin
                sending[b] <= age[b] != 4'd7;
                age[b] <= age[b] + 4'd1;
            end
        end

        assign send_now[b] = sending[b] && age[b] >= 4'd3;

        always_comb begin
            case (age[b])
                4'd3: byte_out[b] = command_out[b];
                4'd4: byte_out[b] = buffer[b][1];
                4'd5: byte_out[b] = buffer[b][2];
                4'd6: byte_out[b] = buffer[b][3];
                default: byte_out[b] = buffer[b][4];
            endcase
        end
    end

    // SEND
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_valid <= send_now != 2'b00;
            one_sender : assert (send_now != 2'b11);
            ring_out_data <= send_now[1] ? byte_out[1] : (send_now[0] ? byte_out[0] : 8'd0);
        end
    end

endmodule
