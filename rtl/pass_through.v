// MAC-to-buffer bus stages

module pass_through (
    input  wire         clk,
    input  wire [521:0] pass_in,
    output wire [521:0] pass_out
);

    // Stage one sits at the north pins and stage two at the south pins. The
    // bus is never stalled and never reset, so it keeps its two-cycle delay
    // through every reset and BIST.
    reg [521:0] stage_one;
    reg [521:0] stage_two;

    always @(posedge clk) begin
        stage_one <= pass_in;
    end

    always @(posedge clk) begin
        stage_two <= stage_one;
    end

    assign pass_out = stage_two;

endmodule
