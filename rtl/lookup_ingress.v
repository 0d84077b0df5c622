// Lookup input register and pipeline pacing

module lookup_ingress #(
    parameter CREDITS = 8
) (
    input  wire         clk,
    input  wire         core_reset,

    input  wire         lookup_valid,
    output reg          lookup_ready,
    input  wire [295:0] lookup_tuple,
    input  wire [7:0]   lookup_flags,
    input  wire [1:0]   lookup_mss_class,
    input  wire [31:0]  lookup_ack,
    input  wire [15:0]  lookup_tag,

    input  wire [15:0]  cookie_time,
    input  wire         accept_enable,
    input  wire         result_taken,

    input  wire         key_hold,
    input  wire         decision_hold,
    output reg          odd,
    output wire         advance,
    output reg          advance_even,

    output reg          ingress_valid,
    output reg          ingress_first,
    output reg  [295:0] ingress_tuple,
    output reg  [7:0]   ingress_flags,
    output reg  [1:0]   ingress_mss,
    output reg  [31:0]  ingress_ack,
    output reg  [15:0]  ingress_tag,
    output reg  [15:0]  ingress_time,

    output reg          count_lookup
);

    localparam COUNT_BITS = 5;

    reg                  advance_held;
    reg [COUNT_BITS-1:0] in_flight;
    wire                 accept;

    // Free-running phase. Lookups are taken in even cycles, so cycle 0 of a
    // lookup is odd. A hold always covers an odd cycle and the even cycle
    // after it, which keeps every lookup on its phase. Both holds come from
    // registers, so the advance is one gate deep.
    always @(posedge clk) begin
        if (core_reset) begin
            odd <= 1'b0;
        end else begin
            odd <= ~odd;
        end
    end

    assign advance = odd ? ~(key_hold | decision_hold) : advance_held;

    always @(posedge clk) begin
        if (core_reset) begin
            advance_held <= 1'b1;
        end else if (odd) begin
            advance_held <= ~(key_hold | decision_hold);
        end
    end

    // Advance of the even cycle, registered for the stage registers
    always @(posedge clk) begin
        if (core_reset) begin
            advance_even <= 1'b0;
        end else begin
            advance_even <= odd & advance;
        end
    end

    // Ready for the next even cycle
    // The credit test counts every lookup from acceptance until its result is
    // taken, so the result queue never overflows.
    assign accept = lookup_valid & lookup_ready;

    always @(posedge clk) begin
        if (core_reset) begin
            lookup_ready <= 1'b0;
        end else begin
            lookup_ready <= odd & advance & accept_enable & (in_flight < CREDITS);
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            in_flight <= {COUNT_BITS{1'b0}};
        end else begin
            in_flight <= in_flight + accept - result_taken;
        end
    end

    // Input register, held for cycles 0 and 1
    always @(posedge clk) begin
        if (core_reset) begin
            ingress_valid <= 1'b0;
            ingress_first <= 1'b0;
        end else if (accept) begin
            ingress_valid <= 1'b1;
            ingress_first <= 1'b1;
        end else if (advance) begin
            ingress_valid <= ingress_valid & ingress_first;
            ingress_first <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            ingress_tuple <= lookup_tuple;
            ingress_flags <= lookup_flags;
            ingress_mss <= lookup_mss_class;
            ingress_ack <= lookup_ack;
            ingress_tag <= lookup_tag;
            ingress_time <= cookie_time;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            count_lookup <= 1'b0;
        end else begin
            count_lookup <= accept;
        end
    end

endmodule
