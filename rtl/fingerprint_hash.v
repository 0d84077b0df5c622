// Fingerprint hash

module fingerprint_hash (
    input  wire [19:0] fingerprint,
    output wire [7:0]  hash
);

    assign hash = fingerprint[7:0] ^ fingerprint[15:8] ^ {fingerprint[19:16], fingerprint[19:16]};

endmodule
