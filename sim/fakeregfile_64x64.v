// Free bitmap register file model

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:63];
    integer word;

    // Write the masked bits of one word
    // A mask bit of 1 writes its data bit. An unknown enable or address poisons
    // the array.
    always @(posedge wclk) begin
        if (wen_in == 1'b1 && (^waddr_in == 1'b0 || ^waddr_in == 1'b1)) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (word = 0; word < 64; word = word + 1)
                mem[word] <= {64{1'bx}};
        end
    end

    // Read with one cycle of latency, hold the output otherwise
    always @(posedge rclk) begin
        if (ren_in == 1'b1) begin
            rdata_out <= mem[raddr_in];
        end else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
