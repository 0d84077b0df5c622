// JTAG test access port

module tap_controller (
    input  wire        jtag_tck,
    input  wire        jtag_trst_n,
    input  wire        jtag_tms,
    input  wire        jtag_tdi,
    output reg         jtag_tdo,
    output reg         jtag_tdo_en,

    output reg         bist_start_toggle,
    input  wire [12:0] bist_result
);

    localparam [31:0] ID_CODE = 32'h1F7A00D3;

    localparam [3:0] IR_IDCODE = 4'b0001;
    localparam [3:0] IR_RUNBIST = 4'b1001;

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE = 4'hC;
    localparam [3:0] SELECT_DR = 4'h7;
    localparam [3:0] CAPTURE_DR = 4'h6;
    localparam [3:0] SHIFT_DR = 4'h2;
    localparam [3:0] EXIT1_DR = 4'h1;
    localparam [3:0] PAUSE_DR = 4'h3;
    localparam [3:0] EXIT2_DR = 4'h0;
    localparam [3:0] UPDATE_DR = 4'h5;
    localparam [3:0] SELECT_IR = 4'h4;
    localparam [3:0] CAPTURE_IR = 4'hE;
    localparam [3:0] SHIFT_IR = 4'hA;
    localparam [3:0] EXIT1_IR = 4'h9;
    localparam [3:0] PAUSE_IR = 4'hB;
    localparam [3:0] EXIT2_IR = 4'h8;
    localparam [3:0] UPDATE_IR = 4'hD;

    reg [3:0] state;
    reg [3:0] next_state;

    // State transitions
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Instruction register
    reg [3:0] instruction;
    reg [3:0] instruction_shift;

    always @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            instruction <= IR_IDCODE;
            instruction_shift <= IR_IDCODE;
            bist_start_toggle <= 1'b0;
        end else begin
            case (state)
                TEST_LOGIC_RESET: begin
                    instruction <= IR_IDCODE;
                end
                CAPTURE_IR: begin
                    instruction_shift <= IR_IDCODE;
                end
                SHIFT_IR: begin
                    instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
                end
                UPDATE_IR: begin
                    instruction <= instruction_shift;
                    if (instruction_shift == IR_RUNBIST) begin
                        bist_start_toggle <= ~bist_start_toggle;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // BIST result from the core
    wire [12:0] result_synced;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin : g_result_sync
            bit_sync u_sync (
                .clk      (jtag_tck),
                .data_in  (bist_result[bit_index]),
                .data_out (result_synced[bit_index])
            );
        end
    endgenerate

    // Result for Capture-DR
    // Capture done and pass set only from a sample with done high on the edges
    // before and after it. The bits cross independently, so an edge near a
    // rise or fall of done can take a mix, but none of them changes while
    // done is high.
    reg  [12:0] result_previous;
    reg         done_earlier;
    wire        done_steady;
    wire [12:0] result_taken;

    always @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            result_previous <= 13'd0;
            done_earlier <= 1'b0;
        end else begin
            result_previous <= result_synced;
            done_earlier <= result_previous[0];
        end
    end

    assign done_steady = done_earlier & result_previous[0] & result_synced[0];
    assign result_taken = {result_previous[12:2], result_previous[1:0] & {2{done_steady}}};

    // Data registers share one shift register, whose length follows the instruction
    wire select_idcode;
    wire select_runbist;
    reg  [31:0] data_shift;

    assign select_idcode = (instruction == IR_IDCODE);
    assign select_runbist = (instruction == IR_RUNBIST);

    always @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            data_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                data_shift <= ID_CODE;
            end else if (select_runbist) begin
                data_shift <= {19'd0, result_taken};
            end else begin
                data_shift <= 32'd0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                data_shift <= {jtag_tdi, data_shift[31:1]};
            end else if (select_runbist) begin
                data_shift <= {19'd0, jtag_tdi, data_shift[12:1]};
            end else begin
                data_shift <= {31'd0, jtag_tdi};
            end
        end
    end

    // Drive TDO on the falling edge
    always @(negedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            jtag_tdo <= 1'b0;
            jtag_tdo_en <= 1'b0;
        end else begin
            jtag_tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
            jtag_tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

endmodule
