// Backend table

module backend_table (
    input  wire       clk,
    input  wire       core_reset,
    input  wire       test_enable,

    input  wire       write,
    input  wire [6:0] write_index,
    input  wire [5:0] write_data,

    input  wire [6:0] lookup_index,
    output reg  [5:0] lookup_data,

    input  wire [6:0] read_index,
    output reg  [5:0] read_data
);

    wire [5:0]   entry_data;
    wire [767:0] entries;

    // Clear with zero data while the reset lasts
    assign entry_data = core_reset ? 6'd0 : write_data;

    // Gate the clock of each entry
    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_entry
            wire      entry_clk;
            reg [5:0] backend;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (core_reset | (write & (write_index == entry))),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                backend <= entry_data;
            end

            assign entries[entry * 6 +: 6] = backend;
        end
    endgenerate

    // Select the entries for both read ports
    // Each column holds one data bit of every entry, masked by its index match.
    wire [767:0] lookup_column;
    wire [767:0] read_column;
    wire [5:0]   lookup_value;
    wire [5:0]   read_value;

    genvar bit_index;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_select
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_bit
                assign lookup_column[bit_index * 128 + entry] = entries[entry * 6 + bit_index] & (lookup_index == entry);
                assign read_column[bit_index * 128 + entry] = entries[entry * 6 + bit_index] & (read_index == entry);
            end
        end

        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_value
            assign lookup_value[bit_index] = |lookup_column[bit_index * 128 +: 128];
            assign read_value[bit_index] = |read_column[bit_index * 128 +: 128];
        end
    endgenerate

    always @(posedge clk) begin
        lookup_data <= lookup_value;
        read_data <= read_value;
    end

endmodule
