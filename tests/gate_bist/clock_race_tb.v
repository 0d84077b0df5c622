// Clock race testbench on an unbalanced tree
`timescale 1ps/1ps

module clock_race_tb;

    localparam integer PERIOD = 840;
    localparam integer WARMUP = 16;
    localparam integer EDGES = 2000;

    reg clk = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    reg data_in = 1'b0;
    reg [1:0] enable_in = 2'b00;
    wire [7:0] stage;

    clock_race dut (
        .clk       (clk),
        .data_in   (data_in),
        .enable_in (enable_in),
        .stage     (stage)
    );

    // Reference with one clock and nonblocking assignments
    reg [7:0] expected;
    reg [1:0] expected_enable;

    always @(posedge clk) begin
        expected_enable <= ~enable_in;
        expected[0] <= ~data_in;
        expected[1] <= ~expected[0];
        expected[2] <= ~expected[1];
        expected[3] <= ~expected[2];
        if (expected_enable[0]) begin
            expected[4] <= ~expected[3];
        end
        expected[5] <= ~expected[4];
        expected[6] <= ~expected[5];
        if (expected_enable[1]) begin
            expected[7] <= ~expected[6];
        end
    end

    integer edge_count;
    integer index;
    integer errors = 0;
    integer toggles = 0;
    integer stage_errors [0:7];
    reg [7:0] last_stage;
    reg [31:0] random_bits;

    initial begin
        for (index = 0; index < 8; index = index + 1) begin
            stage_errors[index] = 0;
        end
        $display("clock-race: 8 stages on branches 0 to 16 buffers deep, two clock gates, %0d edges", EDGES);

        // Compare after every edge; both gates stay open until each stage has loaded
        for (edge_count = 0; edge_count < EDGES; edge_count = edge_count + 1) begin
            @(negedge clk);
            if (edge_count >= WARMUP) begin
                if (stage !== expected) begin
                    errors = errors + 1;
                    for (index = 0; index < 8; index = index + 1) begin
                        if (stage[index] !== expected[index]) begin
                            stage_errors[index] = stage_errors[index] + 1;
                        end
                    end
                    if (errors <= 5) begin
                        $display("clock-race: edge %0d, stages %b, expected %b", edge_count, stage, expected);
                    end
                end
                toggles = toggles + $countones(stage ^ last_stage);
            end
            last_stage = stage;
            random_bits = $urandom;
            data_in = random_bits[0];
            enable_in = edge_count < WARMUP ? 2'b00 : random_bits[2:1];
        end

        for (index = 0; index < 8; index = index + 1) begin
            $display("clock-race: stage %0d, %0d mismatches", index, stage_errors[index]);
        end
        if (errors == 0 && toggles > EDGES) begin
            $display("CLOCK-RACE PASS: every stage took the value of the edge before, %0d edges, %0d output toggles", EDGES - WARMUP, toggles);
        end else begin
            $display("CLOCK-RACE FAIL: %0d of %0d edges mismatched, %0d output toggles", errors, EDGES - WARMUP, toggles);
        end
        $finish;
    end

endmodule
