// Core reset length

module reset_length (
    input wire clk,
    input wire rst_n
);

    wire reset;
    reg  before = 1'b0;
    reg  last = 1'b0;

    reset_sync dut (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset         (reset)
    );

    // Sample reset as the core's flip-flops see it, at each rising edge
    always @(posedge clk) begin
        before <= last;
        last <= reset;
    end

    // Check that no rise is followed by a fall at the next edge
    always @* begin
        assert (!(!before && last && !reset));
    end

endmodule
