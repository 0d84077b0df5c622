// TAP requests in the core domain

module tap_core_sync (
    input  wire clk,
    input  wire core_reset,
    input  wire jtag_trst_n,
    input  wire bist_start_toggle,
    input  wire clear_running,
    output reg  start,
    output wire stop
);

    wire toggle_synced;
    reg  toggle_seen;

    // TAP reset as seen by the core
    reset_sync u_tap_reset (
        .clk           (clk),
        .async_reset_n (jtag_trst_n),
        .reset         (stop)
    );

    bit_sync u_start_sync (
        .clk      (clk),
        .data_in  (bist_start_toggle),
        .data_out (toggle_synced)
    );

    // Turn each toggle edge into one start pulse
    // A TAP reset clears the toggle, and the edge that this makes arrives here
    // while stop is high, so it never starts BIST.
    always @(posedge clk) begin
        toggle_seen <= toggle_synced;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            start <= 1'b0;
        end else begin
            start <= (toggle_synced ^ toggle_seen) & ~stop & ~clear_running;
        end
    end

endmodule
