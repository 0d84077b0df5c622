// AXI4-Lite slave

module axi_slave (
    input  wire        clk,
    input  wire        axi_reset,
    input  wire        core_in_reset,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    output reg         request_toggle,
    output reg         request_write,
    output reg  [11:0] request_address,
    output reg  [31:0] request_data,
    input  wire        response_toggle,
    input  wire [31:0] response_data,
    input  wire        response_error
);

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    // Core reset seen in this domain
    // Retime the core's reset status so that the ready outputs launch from
    // this clock and keep their full output budget.
    reg core_held;

    always @(posedge clk) begin
        core_held <= core_in_reset;
    end

    // Channel holding registers
    reg        address_held;
    reg [11:0] write_address;
    reg        data_held;
    reg [31:0] write_data;
    reg        strobe_full;
    reg        read_held;
    reg [11:0] read_address;

    wire accept_address;
    wire accept_data;
    wire accept_read;

    assign s_axi_awready = ~address_held & ~core_held & ~axi_reset;
    assign s_axi_wready = ~data_held & ~core_held & ~axi_reset;
    assign s_axi_arready = ~read_held & ~core_held & ~axi_reset;

    assign accept_address = s_axi_awvalid & s_axi_awready;
    assign accept_data = s_axi_wvalid & s_axi_wready;
    assign accept_read = s_axi_arvalid & s_axi_arready;

    // Accesses cut off by a core reset
    // Mark an access of which the core reset finds any part held here, and
    // answer it with SLVERR once it is complete. Sent on, it would reach a
    // core that is out of reset again and be performed.
    reg write_cut;
    reg read_cut;

    // Dispatch one access at a time
    reg  outstanding;
    reg  outstanding_write;
    reg  last_write;
    reg  bvalid;
    reg  [1:0] bresp;
    reg  rvalid;
    reg  [31:0] rdata;
    reg  [1:0] rresp;
    wire idle;
    wire write_ready;
    wire start_write;
    wire start_read;
    wire write_refused;
    wire send_write;
    wire send_read;
    wire completed;

    assign idle = ~outstanding & ~bvalid & ~rvalid;
    assign write_ready = address_held & data_held;
    assign start_write = idle & write_ready & ~(read_held & last_write);
    assign start_read = idle & read_held & ~start_write;
    assign write_refused = ~strobe_full | write_cut;
    assign send_write = start_write & ~write_refused;
    assign send_read = start_read & ~read_cut;
    assign completed = outstanding & (response_toggle == request_toggle);

    always @(posedge clk) begin
        if (axi_reset) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            read_held <= 1'b0;
        end else begin
            if (accept_address) begin
                address_held <= 1'b1;
            end else if (start_write) begin
                address_held <= 1'b0;
            end
            if (accept_data) begin
                data_held <= 1'b1;
            end else if (start_write) begin
                data_held <= 1'b0;
            end
            if (accept_read) begin
                read_held <= 1'b1;
            end else if (start_read) begin
                read_held <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (axi_reset) begin
            write_cut <= 1'b0;
            read_cut <= 1'b0;
        end else begin
            if (start_write) begin
                write_cut <= 1'b0;
            end else if (core_held & (address_held | data_held)) begin
                write_cut <= 1'b1;
            end
            if (start_read) begin
                read_cut <= 1'b0;
            end else if (core_held & read_held) begin
                read_cut <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (accept_address) begin
            write_address <= s_axi_awaddr;
        end
        if (accept_data) begin
            write_data <= s_axi_wdata;
            strobe_full <= (s_axi_wstrb == 4'b1111);
        end
        if (accept_read) begin
            read_address <= s_axi_araddr;
        end
    end

    // Request toggle
    // An AXI side in reset follows the response toggle, which withdraws any
    // request in flight and leaves the handshake in step. With both sides in
    // reset, both toggles go to 0 so that they also start in step from power-up.
    always @(posedge clk) begin
        if (axi_reset & core_in_reset) begin
            request_toggle <= 1'b0;
        end else if (axi_reset) begin
            request_toggle <= response_toggle;
        end else if (send_write | send_read) begin
            request_toggle <= ~request_toggle;
        end
    end

    always @(posedge clk) begin
        if (axi_reset) begin
            request_write <= 1'b0;
            request_address <= 12'd0;
        end else if (start_write) begin
            request_write <= 1'b1;
            request_address <= write_address;
            request_data <= write_data;
        end else if (start_read) begin
            request_write <= 1'b0;
            request_address <= read_address;
        end
    end

    always @(posedge clk) begin
        if (axi_reset) begin
            outstanding <= 1'b0;
            outstanding_write <= 1'b0;
            last_write <= 1'b0;
        end else if (send_write | send_read) begin
            outstanding <= 1'b1;
            outstanding_write <= start_write;
            last_write <= start_write;
        end else if (start_write) begin
            last_write <= 1'b1;
        end else if (completed) begin
            outstanding <= 1'b0;
        end
    end

    // Write response
    // A write with a partial strobe or cut off is answered here and never
    // reaches the core.
    always @(posedge clk) begin
        if (axi_reset) begin
            bvalid <= 1'b0;
            bresp <= RESP_OKAY;
        end else if (start_write & write_refused) begin
            bvalid <= 1'b1;
            bresp <= RESP_SLVERR;
        end else if (completed & outstanding_write) begin
            bvalid <= 1'b1;
            bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        end else if (s_axi_bready) begin
            bvalid <= 1'b0;
        end
    end

    // Read response
    always @(posedge clk) begin
        if (axi_reset) begin
            rvalid <= 1'b0;
            rresp <= RESP_OKAY;
            rdata <= 32'd0;
        end else if (start_read & read_cut) begin
            rvalid <= 1'b1;
            rresp <= RESP_SLVERR;
            rdata <= 32'd0;
        end else if (completed & ~outstanding_write) begin
            rvalid <= 1'b1;
            rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
            rdata <= response_data;
        end else if (s_axi_rready) begin
            rvalid <= 1'b0;
        end
    end

    assign s_axi_bvalid = bvalid & ~axi_reset;
    assign s_axi_bresp = bresp;
    assign s_axi_rvalid = rvalid & ~axi_reset;
    assign s_axi_rdata = rdata;
    assign s_axi_rresp = rresp;

endmodule
