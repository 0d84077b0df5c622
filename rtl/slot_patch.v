// Apply one slot assignment to a bucket word

module slot_patch #(
    parameter SLOTS = 4
) (
    input  wire [7:0]         bucket,
    input  wire [255:0]       word_in,
    input  wire [6*SLOTS-1:0] flags_in,

    input  wire               entry_valid,
    input  wire [7:0]         entry_bucket,
    input  wire [2:0]         entry_slot,
    input  wire [31:0]        entry_value,
    input  wire [1:0]         entry_kind,
    input  wire [2:0]         entry_history,

    output wire [255:0]       word_out,
    output wire [6*SLOTS-1:0] flags_out
);

    // Each slot carries flags {history[2:0], kind[1:0], changed}. A slot that
    // an assignment names is marked changed, so the decision knows that its
    // key-store compare no longer counts.
    wire hit;

    assign hit = entry_valid & (entry_bucket == bucket);

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slot
            wire named;

            assign named = hit & (entry_slot == s);
            assign word_out[32*s+31:32*s] = named ? entry_value : word_in[32*s+31:32*s];
            assign flags_out[6*s+5:6*s] = named ? {entry_history, entry_kind, 1'b1} : flags_in[6*s+5:6*s];
        end
        if (SLOTS < 8) begin : unused
            assign word_out[255:32*SLOTS] = {(256-32*SLOTS){1'b0}};
        end
    endgenerate

endmodule
