// Result queue and result link

module result_egress #(
    parameter DEPTH = 8
) (
    input  wire        clk,
    input  wire        core_reset,

    input  wire        write,
    input  wire        write_hit,
    input  wire [2:0]  write_action,
    input  wire [5:0]  write_backend,
    input  wire [31:0] write_cookie,
    input  wire [15:0] write_tag,

    output reg         result_valid,
    input  wire        result_ready,
    output reg         result_hit,
    output reg  [2:0]  result_action,
    output reg  [5:0]  result_backend,
    output reg  [31:0] result_cookie,
    output reg  [15:0] result_tag,

    output wire        taken
);

    localparam WIDTH = 58;
    localparam POINTER = (DEPTH > 8) ? 4 : 3;
    localparam integer LAST = DEPTH - 1;

    reg [WIDTH-1:0]   entry [0:DEPTH-1];
    reg [POINTER-1:0] head;
    reg [POINTER-1:0] tail;
    reg [POINTER:0]   count;

    wire [WIDTH-1:0] incoming;
    wire [WIDTH-1:0] outgoing;
    wire             load_output;
    wire             from_queue;
    wire             bypass;
    wire             push;

    assign incoming = {write_hit, write_action, write_backend, write_cookie, write_tag};
    assign outgoing = entry[head];
    assign taken = result_valid & result_ready;

    // Refill the result register from the queue, or straight from the decision
    assign load_output = ~result_valid | result_ready;
    assign from_queue = load_output & (count != 0);
    assign bypass = load_output & (count == 0) & write;
    assign push = write & ~bypass;

    always @(posedge clk) begin
        if (core_reset) begin
            result_valid <= 1'b0;
        end else if (load_output) begin
            result_valid <= (count != 0) | write;
        end
    end

    always @(posedge clk) begin
        if (from_queue) begin
            {result_hit, result_action, result_backend, result_cookie, result_tag} <= outgoing;
        end else if (bypass) begin
            {result_hit, result_action, result_backend, result_cookie, result_tag} <= incoming;
        end
    end

    // Queue pointers
    always @(posedge clk) begin
        if (core_reset) begin
            head <= {POINTER{1'b0}};
            tail <= {POINTER{1'b0}};
            count <= {(POINTER+1){1'b0}};
        end else begin
            if (from_queue) begin
                head <= (head == LAST[POINTER-1:0]) ? {POINTER{1'b0}} : head + 1'b1;
            end
            if (push) begin
                tail <= (tail == LAST[POINTER-1:0]) ? {POINTER{1'b0}} : tail + 1'b1;
            end
            count <= count + {{POINTER{1'b0}}, push} - {{POINTER{1'b0}}, from_queue};
        end
    end

    always @(posedge clk) begin
        if (push) begin
            entry[tail] <= incoming;
        end
    end

endmodule
