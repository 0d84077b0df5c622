// SYN cookie build and check

module cookie_unit (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         in_valid,
    input  wire [295:0] in_tuple,
    input  wire [7:0]   in_flags,
    input  wire [31:0]  in_ack,
    input  wire [1:0]   in_mss,
    input  wire [15:0]  in_time,
    input  wire [127:0] secret,
    input  wire [5:0]   in_table_backend,
    output wire         out_valid,
    output wire [31:0]  out_cookie,
    output wire         out_cookie_ok,
    output wire [5:0]   out_cookie_backend
);

    // Find the time field of ack - 1
    // Only the top five bits of the cookie are needed in cycle 0. The rest of the subtraction
    // runs in cycle 1.
    wire       ack_low_zero = ~|in_ack[26:0];
    wire [4:0] received_time = in_ack[31:27] - {4'd0, ack_low_zero};

    wire [15:0] time_previous = in_time - 16'd1;

    // Decode the request
    wire is_ack = in_flags[4] & ~in_flags[1] & ~in_flags[2];
    wire time_now = received_time == in_time[4:0];
    wire time_before = received_time == time_previous[4:0];

    // Pick the cookie time
    // An ACK takes T unless its time field matches only T - 1. Every other class is built as a
    // SYN from T, so the outputs stay defined. Both keys are formed ahead, so the late time
    // compare only drives the final select.
    wire use_previous = is_ack & ~time_now;
    wire [4:0]  cookie_time = use_previous ? time_previous[4:0] : in_time[4:0];
    wire [63:0] key_now = secret[127:64] ^ {53'd0, in_time[15:5]};
    wire [63:0] key_previous = secret[127:64] ^ {53'd0, time_previous[15:5]};

    // Register the MAC inputs for cycle 1
    reg         mac_valid;
    reg [63:0]  mac_k1;
    reg [295:0] mac_tuple;

    always @(posedge clk) begin
        if (core_reset) begin
            mac_valid <= 1'b0;
        end else begin
            mac_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        mac_k1 <= use_previous ? key_previous : key_now;
        mac_tuple <= in_tuple;
    end

    // Carry the cookie fields to cycle 9
    // Requests are at least two cycles apart, so each field register is loaded every second
    // cycle and holds its value for two.
    reg [6:0] valid_shift;

    always @(posedge clk) begin
        if (core_reset) begin
            valid_shift <= 7'd0;
        end else begin
            valid_shift <= {valid_shift[5:0], mac_valid};
        end
    end

    wire valid_2 = valid_shift[0];
    wire valid_4 = valid_shift[2];
    wire valid_6 = valid_shift[4];
    wire valid_8 = valid_shift[6];

    reg        is_ack_1;
    reg        time_ok_1;
    reg [4:0]  cookie_time_1;
    reg [1:0]  request_mss_1;
    reg [26:0] ack_low_1;

    always @(posedge clk) begin
        if (in_valid) begin
            is_ack_1 <= is_ack;
            time_ok_1 <= time_now | time_before;
            cookie_time_1 <= cookie_time;
            request_mss_1 <= in_mss;
            ack_low_1 <= in_ack[26:0];
        end
    end

    // Finish ack - 1 in cycle 1
    wire [26:0] received_low = ack_low_1 - 27'd1;

    reg        is_ack_3;
    reg        time_ok_3;
    reg [4:0]  cookie_time_3;
    reg [1:0]  cookie_mss_3;
    reg [5:0]  received_backend_3;
    reg [18:0] received_mac_3;

    always @(posedge clk) begin
        if (valid_2) begin
            is_ack_3 <= is_ack_1;
            time_ok_3 <= time_ok_1;
            cookie_time_3 <= cookie_time_1;
            cookie_mss_3 <= is_ack_1 ? received_low[26:25] : request_mss_1;
            received_backend_3 <= received_low[24:19];
            received_mac_3 <= received_low[18:0];
        end
    end

    // Form the message tail in cycle 5
    // An ACK rebuilds its own cookie's fields. A SYN takes the backend-table entry.
    reg        is_ack_5;
    reg        time_ok_5;
    reg [12:0] cookie_fields_5;
    reg [5:0]  received_backend_5;
    reg [18:0] received_mac_5;

    always @(posedge clk) begin
        if (valid_4) begin
            is_ack_5 <= is_ack_3;
            time_ok_5 <= time_ok_3;
            cookie_fields_5 <= {cookie_time_3, cookie_mss_3, is_ack_3 ? received_backend_3 : in_table_backend};
            received_backend_5 <= received_backend_3;
            received_mac_5 <= received_mac_3;
        end
    end

    reg        is_ack_7;
    reg        time_ok_7;
    reg [12:0] cookie_fields_7;
    reg [5:0]  received_backend_7;
    reg [18:0] received_mac_7;

    always @(posedge clk) begin
        if (valid_6) begin
            is_ack_7 <= is_ack_5;
            time_ok_7 <= time_ok_5;
            cookie_fields_7 <= cookie_fields_5;
            received_backend_7 <= received_backend_5;
            received_mac_7 <= received_mac_5;
        end
    end

    reg        is_ack_9;
    reg        time_ok_9;
    reg [12:0] cookie_fields_9;
    reg [5:0]  received_backend_9;
    reg [18:0] received_mac_9;
    always @(posedge clk) begin
        if (valid_8) begin
            is_ack_9 <= is_ack_7;
            time_ok_9 <= time_ok_7;
            cookie_fields_9 <= cookie_fields_7;
            received_backend_9 <= received_backend_7;
            received_mac_9 <= received_mac_7;
        end
    end

    // Compute the MAC over cycles 1 to 8
    wire [18:0] mac;

    siphash_mac mac_engine (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (mac_valid),
        .in_k0      (secret[63:0]),
        .in_k1      (mac_k1),
        .in_tuple   (mac_tuple),
        .in_tail    ({3'b000, cookie_fields_5}),
        .out_valid  (out_valid),
        .out_mac    (mac)
    );

    // Build and check the cookie in cycle 9
    // The MAC compare runs on cycle 9 registers, because the MAC itself is registered only in
    // cycle 9. It costs about four gate levels in front of the decision.
    assign out_cookie = {cookie_fields_9, mac};
    assign out_cookie_ok = is_ack_9 & time_ok_9 & (mac == received_mac_9);
    assign out_cookie_backend = received_backend_9;

endmodule
