// Flow hash

module flow_hash (
    input  wire         clk,
    input  wire         in_valid,
    input  wire [295:0] in_tuple,
    output reg          out_valid,
    output reg  [7:0]   out_index,
    output reg  [7:0]   out_alt_index,
    output reg  [19:0]  out_fingerprint,
    output reg  [6:0]   out_backend_index
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;
    localparam integer SPLIT = 148;

    // Multiply a CRC remainder by x modulo the polynomial
    function [31:0] times_x;
        input [31:0] remainder;
        begin
            times_x = {remainder[30:0], 1'b0} ^ (remainder[31] ? POLYNOMIAL : 32'd0);
        end
    endfunction

    // Select the tuple bits that feed CRC bit k
    // Tuple bit n leaves x^(n+32) mod P in the register, because it is followed by n shifts.
    function [295:0] crc_mask;
        input integer k;
        integer n;
        reg [31:0] term;
        begin
            term = POLYNOMIAL;
            for (n = 0; n < 296; n = n + 1) begin
                crc_mask[n] = term[k];
                term = times_x(term);
            end
        end
    endfunction

    // Shift the all-ones initial value through 296 steps
    function [31:0] crc_offset;
        input integer unused;
        integer n;
        begin
            crc_offset = 32'hFFFFFFFF;
            for (n = 0; n < 296; n = n + 1) begin
                crc_offset = times_x(crc_offset);
            end
        end
    endfunction

    localparam [31:0] OFFSET = crc_offset(0);

    // Reduce each tuple half to its CRC share
    wire [31:0] upper_share;
    wire [31:0] lower_share;

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : crc_bit
            localparam [295:0] MASK = crc_mask(k);
            assign upper_share[k] = ^(in_tuple[295:SPLIT] & MASK[295:SPLIT]);
            assign lower_share[k] = ^(in_tuple[SPLIT-1:0] & MASK[SPLIT-1:0]);
        end
    endgenerate

    reg        share_valid;
    reg [31:0] upper_share_q;
    reg [31:0] lower_share_q;

    always @(posedge clk) begin
        share_valid <= in_valid;
        upper_share_q <= upper_share;
        lower_share_q <= lower_share;
    end

    // Combine the shares and derive the indices
    wire [31:0] crc = upper_share_q ^ lower_share_q ^ OFFSET;
    wire [7:0]  fingerprint_fold;

    fingerprint_hash fold (
        .fingerprint (crc[27:8]),
        .hash        (fingerprint_fold)
    );

    always @(posedge clk) begin
        out_valid <= share_valid;
        out_index <= crc[7:0];
        out_alt_index <= crc[7:0] ^ fingerprint_fold;
        out_fingerprint <= crc[27:8];
        out_backend_index <= crc[31:25];
    end

endmodule
