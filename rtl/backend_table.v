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
    reg [5:0] lookup_value;
    reg [5:0] read_value;
    integer   index;

    always @(*) begin
        lookup_value = 6'd0;
        read_value = 6'd0;
        for (index = 0; index < 128; index = index + 1) begin
            lookup_value = lookup_value | (entries[index * 6 +: 6] & {6{lookup_index == index}});
            read_value = read_value | (entries[index * 6 +: 6] & {6{read_index == index}});
        end
    end

    always @(posedge clk) begin
        lookup_data <= lookup_value;
        read_data <= read_value;
    end

endmodule
