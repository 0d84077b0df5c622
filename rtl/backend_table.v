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
    wire         table_clk;

    // Clear with zero data while the reset lasts
    assign entry_data = core_reset ? 6'd0 : write_data;

    // One clock gate for the whole table, open while the reset lasts or for a write
    // A gate for each entry gave 128 gated clock nets of six registers each, whose
    // trees met in one spot and overflowed global routing.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (core_reset | write),
        .test_enable (test_enable),
        .gated_clk   (table_clk)
    );

    // Each entry takes the data when the reset lasts or the write names it
    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_entry
            reg [5:0] backend;

            always @(posedge table_clk) begin
                if (core_reset | (write_index == entry)) begin
                    backend <= entry_data;
                end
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
