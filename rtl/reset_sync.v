// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output reg  reset
);

    reg release_first;
    reg release_second;
    reg reset_early;

    // Clear asynchronously, release through two stages
    always @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            release_first <= 1'b0;
            release_second <= 1'b0;
        end else begin
            release_first <= 1'b1;
            release_second <= release_first;
        end
    end

    // Two plain stages so that every user sees the assertion on one edge
    always @(posedge clk) begin
        reset_early <= ~release_second;
        reset <= reset_early;
    end

endmodule
