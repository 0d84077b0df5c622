// Lookup fields carried from cycle 2 to cycle 9

module lookup_stages (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         odd,
    input  wire         advance,
    input  wire         advance_even,

    input  wire         ingress_valid,
    input  wire         ingress_first,
    input  wire [295:0] ingress_tuple,
    input  wire [7:0]   ingress_flags,
    input  wire [15:0]  ingress_tag,

    input  wire [7:0]   hash_index,
    input  wire [7:0]   hash_alt_index,
    input  wire [19:0]  hash_fingerprint,
    input  wire [6:0]   hash_backend_index,
    input  wire [5:0]   table_backend,

    output wire         read_request,
    output reg  [6:0]   backend_index,

    output reg          c_valid,
    output reg  [7:0]   c_index,
    output reg  [7:0]   c_alt_index,
    output reg  [19:0]  c_fingerprint,

    output reg          d_valid,
    output reg  [7:0]   d_index,
    output reg  [7:0]   d_alt_index,
    output reg  [19:0]  d_fingerprint,
    output reg  [295:0] d_tuple,

    output reg          e_valid,
    output reg  [295:0] e_tuple,
    output reg  [1:0]   e_class,
    output reg  [15:0]  e_tag,
    output reg  [7:0]   e_index,
    output reg  [7:0]   e_alt_index,
    output reg  [19:0]  e_fingerprint,
    output reg  [5:0]   e_table_backend,

    output wire         busy
);

    localparam CLASS_OTHER = 2'd0;
    localparam CLASS_SYN   = 2'd1;
    localparam CLASS_ACK   = 2'd2;
    localparam CLASS_RST   = 2'd3;

    reg         b_valid;
    reg [295:0] b_tuple;
    reg [1:0]   b_class;
    reg [15:0]  b_tag;
    reg [295:0] c_tuple;
    reg [1:0]   c_class;
    reg [15:0]  c_tag;
    reg [1:0]   d_class;
    reg [15:0]  d_tag;
    reg [5:0]   d_table_backend;
    reg [1:0]   ingress_class;

    wire load_even;
    wire load_odd;


    assign load_even = advance_even;
    assign load_odd = advance & odd;

    // Classify the flags
    always @(*) begin
        if (ingress_flags[2]) begin
            ingress_class = CLASS_RST;
        end else if (ingress_flags[1] & ~ingress_flags[4]) begin
            ingress_class = CLASS_SYN;
        end else if (ingress_flags[4] & ~ingress_flags[1]) begin
            ingress_class = CLASS_ACK;
        end else begin
            ingress_class = CLASS_OTHER;
        end
    end

    // Valid bits
    always @(posedge clk) begin
        if (core_reset) begin
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            d_valid <= 1'b0;
            e_valid <= 1'b0;
        end else begin
            if (load_even) begin
                b_valid <= ingress_valid & ~ingress_first;
                c_valid <= b_valid;
                d_valid <= c_valid;
                e_valid <= d_valid;
            end
        end
    end

    // Stage B, cycles 2 and 3
    always @(posedge clk) begin
        if (load_even) begin
            b_tuple <= ingress_tuple;
            b_class <= ingress_class;
            b_tag <= ingress_tag;
        end
    end

    // Bucket read in cycle 3 and backend-table index
    assign read_request = load_odd & b_valid;

    always @(posedge clk) begin
        if (load_odd) begin
            backend_index <= hash_backend_index;
        end
    end

    // Stage C, cycles 4 and 5
    always @(posedge clk) begin
        if (load_even) begin
            c_tuple <= b_tuple;
            c_class <= b_class;
            c_tag <= b_tag;
            c_index <= hash_index;
            c_alt_index <= hash_alt_index;
            c_fingerprint <= hash_fingerprint;
        end
    end

    // Stage D, cycles 6 and 7
    always @(posedge clk) begin
        if (load_even) begin
            d_tuple <= c_tuple;
            d_class <= c_class;
            d_tag <= c_tag;
            d_index <= c_index;
            d_alt_index <= c_alt_index;
            d_fingerprint <= c_fingerprint;
            d_table_backend <= table_backend;
        end
    end

    // Stage E, cycles 8 and 9
    always @(posedge clk) begin
        if (load_even) begin
            e_tuple <= d_tuple;
            e_class <= d_class;
            e_tag <= d_tag;
            e_index <= d_index;
            e_alt_index <= d_alt_index;
            e_fingerprint <= d_fingerprint;
            e_table_backend <= d_table_backend;
        end
    end

    assign busy = ingress_valid | b_valid | c_valid | d_valid | e_valid;

endmodule
