// Control and status registers

module control_registers (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         axi_in_reset,

    input  wire         request_toggle,
    input  wire         request_write,
    input  wire [11:0]  request_address,
    input  wire [31:0]  request_data,
    output reg          response_toggle,
    output reg  [31:0]  response_data,
    output reg          response_error,

    output reg          enable,
    output wire [11:0]  threshold,
    output wire [9:0]   age_limit,
    output wire [127:0] secret,
    output wire [15:0]  cookie_time,
    output wire [9:0]   age_time,

    output reg          backend_write,
    output reg  [6:0]   backend_write_index,
    output reg  [5:0]   backend_write_data,
    output wire [6:0]   backend_read_index,
    input  wire [5:0]   backend_read_data,

    input  wire         count_lookup,
    input  wire         count_hit,
    input  wire         count_insert,
    input  wire         count_cookie_issued,
    input  wire         count_cookie_accepted,
    input  wire         count_cookie_rejected,
    input  wire         count_delete,
    input  wire         count_reclaim,
    input  wire         count_relocation,
    input  wire         count_miss,

    input  wire [11:0]  occupancy,
    input  wire         clear_running,
    input  wire         bist_running,
    input  wire         lookup_enabled,
    input  wire [12:0]  bist_result
);

    localparam [31:0] BLOCK_ID = 32'h474C4654;

    // Configuration registers
    reg [11:0]  threshold_value;
    reg [9:0]   age_limit_value;
    reg [31:0]  age_period;
    reg [31:0]  cookie_period;
    reg [31:0]  secret_word [0:3];

    assign threshold = threshold_value;
    assign secret = {secret_word[3], secret_word[2], secret_word[1], secret_word[0]};

    // Limits above 511 act as 511
    assign age_limit = age_limit_value[9] ? 10'd511 : age_limit_value;

    // Pending access
    // The core ignores the handshake while the AXI side is in reset, because
    // that side is then loading this side's toggle and withdraws its request.
    wire pending;
    assign pending = (request_toggle ^ response_toggle) & ~axi_in_reset;

    // Address decode
    wire [9:0] word;
    wire       aligned;
    wire       hit_id;
    wire       hit_control;
    wire       hit_status;
    wire       hit_threshold;
    wire       hit_age_limit;
    wire       hit_age_tick;
    wire       hit_cookie_tick;
    wire       hit_cookie_time;
    wire       hit_age_time;
    wire       hit_occupancy;
    wire       hit_secret;
    wire       hit_bist_status;
    wire       hit_counter;
    wire       hit_backend;
    wire       mapped;
    wire       writable;
    wire       access_error;

    assign word = request_address[11:2];
    assign aligned = (request_address[1:0] == 2'b00);
    assign hit_id = (word == 10'h000);
    assign hit_control = (word == 10'h001);
    assign hit_status = (word == 10'h002);
    assign hit_threshold = (word == 10'h003);
    assign hit_age_limit = (word == 10'h004);
    assign hit_age_tick = (word == 10'h005);
    assign hit_cookie_tick = (word == 10'h006);
    assign hit_cookie_time = (word == 10'h007);
    assign hit_age_time = (word == 10'h008);
    assign hit_occupancy = (word == 10'h009);
    assign hit_secret = (word[9:2] == 8'h03);
    assign hit_bist_status = (word == 10'h010);
    assign hit_counter = (word[9:4] == 6'h02) & (word[3:0] <= 4'd9);
    assign hit_backend = (word[9:7] == 3'b010);

    assign mapped = hit_id | hit_control | hit_status | hit_threshold | hit_age_limit | hit_age_tick | hit_cookie_tick | hit_cookie_time | hit_age_time | hit_occupancy | hit_secret | hit_bist_status | hit_counter | hit_backend;
    assign writable = hit_control | hit_threshold | hit_age_limit | hit_age_tick | hit_cookie_tick | hit_cookie_time | hit_age_time | hit_secret | hit_backend;
    assign access_error = ~aligned | ~mapped | (request_write & ~writable);

    assign backend_read_index = request_address[8:2];

    // Decoded access, one cycle after the request is seen
    reg decoded;
    reg decoded_error;
    reg select_id;
    reg select_control;
    reg select_status;
    reg select_threshold;
    reg select_age_limit;
    reg select_age_tick;
    reg select_cookie_tick;
    reg select_cookie_time;
    reg select_age_time;
    reg select_occupancy;
    reg select_secret;
    reg select_bist_status;
    reg select_counter;
    reg select_backend;

    always @(posedge clk) begin
        if (core_reset) begin
            decoded <= 1'b0;
        end else begin
            decoded <= pending & ~decoded;
        end
    end

    // Clear every select of a failing access so that it reads 0 and writes nothing
    always @(posedge clk) begin
        decoded_error <= access_error;
        select_id <= hit_id & ~access_error;
        select_control <= hit_control & ~access_error;
        select_status <= hit_status & ~access_error;
        select_threshold <= hit_threshold & ~access_error;
        select_age_limit <= hit_age_limit & ~access_error;
        select_age_tick <= hit_age_tick & ~access_error;
        select_cookie_tick <= hit_cookie_tick & ~access_error;
        select_cookie_time <= hit_cookie_time & ~access_error;
        select_age_time <= hit_age_time & ~access_error;
        select_occupancy <= hit_occupancy & ~access_error;
        select_secret <= hit_secret & ~access_error;
        select_bist_status <= hit_bist_status & ~access_error;
        select_counter <= hit_counter & ~access_error;
        select_backend <= hit_backend & ~access_error;
    end

    // Respond in the cycle after the decode
    wire respond;
    wire write_now;

    assign respond = decoded & pending;
    assign write_now = respond & request_write;

    // Event counters
    wire [9:0]   count_strobe;
    wire [319:0] counters;

    assign count_strobe = {count_miss, count_relocation, count_reclaim, count_delete, count_cookie_rejected, count_cookie_accepted, count_cookie_issued, count_insert, count_hit, count_lookup};

    genvar index;
    generate
        for (index = 0; index < 10; index = index + 1) begin : g_counter
            reg [31:0] count;

            always @(posedge clk) begin
                if (core_reset) begin
                    count <= 32'd0;
                end else if (count_strobe[index]) begin
                    count <= count + 32'd1;
                end
            end

            assign counters[index * 32 +: 32] = count;
        end
    endgenerate

    // Age counter and its tick
    // The tick is due in the cycle in which the remaining count is 0. The due
    // flag is computed a cycle ahead, so the 32-bit compare and the decrement
    // sit in parallel paths.
    reg [31:0] age_remaining;
    reg        age_due;
    reg [9:0]  age_counter;
    reg        age_restart;
    wire       age_running;
    wire       age_reload;
    wire       age_step;

    assign age_running = (age_period != 32'd0);
    assign age_reload = age_restart | age_due;
    assign age_step = age_due & ~age_restart;
    assign age_time = age_counter;

    always @(posedge clk) begin
        if (core_reset) begin
            age_remaining <= 32'd0;
            age_due <= 1'b0;
        end else if (age_reload) begin
            age_remaining <= age_period - 32'd1;
            age_due <= age_running & (age_period == 32'd1);
        end else if (age_running) begin
            age_remaining <= age_remaining - 32'd1;
            age_due <= (age_remaining == 32'd1);
        end else begin
            age_due <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            age_counter <= 10'd0;
        end else if (write_now & select_age_time) begin
            age_counter <= request_data[9:0];
        end else if (age_step) begin
            age_counter <= age_counter + 10'd1;
        end
    end

    // Cookie time counter and its tick
    reg [31:0] cookie_remaining;
    reg        cookie_due;
    reg [15:0] cookie_counter;
    reg        cookie_restart;
    wire       cookie_running;
    wire       cookie_reload;
    wire       cookie_step;

    assign cookie_running = (cookie_period != 32'd0);
    assign cookie_reload = cookie_restart | cookie_due;
    assign cookie_step = cookie_due & ~cookie_restart;
    assign cookie_time = cookie_counter;

    always @(posedge clk) begin
        if (core_reset) begin
            cookie_remaining <= 32'd0;
            cookie_due <= 1'b0;
        end else if (cookie_reload) begin
            cookie_remaining <= cookie_period - 32'd1;
            cookie_due <= cookie_running & (cookie_period == 32'd1);
        end else if (cookie_running) begin
            cookie_remaining <= cookie_remaining - 32'd1;
            cookie_due <= (cookie_remaining == 32'd1);
        end else begin
            cookie_due <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            cookie_counter <= 16'd0;
        end else if (write_now & select_cookie_time) begin
            cookie_counter <= request_data[15:0];
        end else if (cookie_step) begin
            cookie_counter <= cookie_counter + 16'd1;
        end
    end

    // Restart a tick after a write to its period or its counter
    always @(posedge clk) begin
        if (core_reset) begin
            age_restart <= 1'b0;
            cookie_restart <= 1'b0;
        end else begin
            age_restart <= write_now & (select_age_tick | select_age_time);
            cookie_restart <= write_now & (select_cookie_tick | select_cookie_time);
        end
    end

    // Register writes
    always @(posedge clk) begin
        if (core_reset) begin
            enable <= 1'b0;
            threshold_value <= 12'd0;
            age_limit_value <= 10'd0;
            age_period <= 32'd0;
            cookie_period <= 32'd0;
        end else if (write_now) begin
            if (select_control) begin
                enable <= request_data[0];
            end
            if (select_threshold) begin
                threshold_value <= request_data[11:0];
            end
            if (select_age_limit) begin
                age_limit_value <= request_data[9:0];
            end
            if (select_age_tick) begin
                age_period <= request_data;
            end
            if (select_cookie_tick) begin
                cookie_period <= request_data;
            end
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_secret
            always @(posedge clk) begin
                if (core_reset) begin
                    secret_word[index] <= 32'd0;
                end else if (write_now & select_secret & (request_address[3:2] == index)) begin
                    secret_word[index] <= request_data;
                end
            end
        end
    endgenerate

    // Backend table write strobe
    always @(posedge clk) begin
        if (core_reset) begin
            backend_write <= 1'b0;
        end else begin
            backend_write <= write_now & select_backend;
        end
    end

    always @(posedge clk) begin
        backend_write_index <= request_address[8:2];
        backend_write_data <= request_data[5:0];
    end

    // Read data
    wire [31:0] read_value;

    assign read_value = ({32{select_id}} & BLOCK_ID)
                      | ({32{select_control}} & {31'd0, enable})
                      | ({32{select_status}} & {29'd0, lookup_enabled, bist_running, clear_running})
                      | ({32{select_threshold}} & {20'd0, threshold_value})
                      | ({32{select_age_limit}} & {22'd0, age_limit_value})
                      | ({32{select_age_tick}} & age_period)
                      | ({32{select_cookie_tick}} & cookie_period)
                      | ({32{select_cookie_time}} & {16'd0, cookie_counter})
                      | ({32{select_age_time}} & {22'd0, age_counter})
                      | ({32{select_occupancy}} & {20'd0, occupancy})
                      | ({32{select_bist_status}} & {19'd0, bist_result})
                      | ({32{select_counter}} & counters[request_address[5:2] * 32 +: 32])
                      | ({32{select_backend}} & {26'd0, backend_read_data});

    // Answer the handshake
    // A core in reset follows the request toggle and answers with an error,
    // so an access that the reset cuts off ends with SLVERR. With both sides in
    // reset, both toggles go to 0.
    always @(posedge clk) begin
        if (core_reset & axi_in_reset) begin
            response_toggle <= 1'b0;
            response_error <= 1'b1;
            response_data <= 32'd0;
        end else if (core_reset) begin
            response_toggle <= request_toggle;
            response_error <= 1'b1;
            response_data <= 32'd0;
        end else if (respond) begin
            response_toggle <= request_toggle;
            response_error <= decoded_error;
            response_data <= read_value;
        end
    end

endmodule
