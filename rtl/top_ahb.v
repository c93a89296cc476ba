// AHB-Lite configuration slave

module top_ahb (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        scan_en,

    input  wire        cfg_hsel,
    input  wire [15:0] cfg_haddr,
    input  wire [1:0]  cfg_htrans,
    input  wire        cfg_hwrite,
    input  wire [2:0]  cfg_hsize,
    input  wire [31:0] cfg_hwdata,
    input  wire        cfg_hready,
    output wire        cfg_hreadyout,
    output wire        cfg_hresp,
    output wire [31:0] cfg_hrdata,

    output wire        h_req,
    output wire [15:0] h_addr,
    output wire        h_write,
    output wire [31:0] h_wdata,
    input  wire        h_done,
    input  wire        h_error,
    input  wire [31:0] h_rdata
);

    reg        ready;
    reg        error;
    reg        pending;
    reg [15:0] address;
    reg        write;

    wire clk_state;
    wire clk_address;

    // Detect an address phase
    wire sample = cfg_hsel & cfg_hready & cfg_htrans[1];
    wire size_ok = (cfg_hsize == 3'd2);
    wire active = ~ready | error;

    // Gate the state on activity and the address on a sample
    clock_gate u_gate_state (
        .clk         (hclk),
        .enable      (sample | active),
        .test_enable (scan_en),
        .gclk        (clk_state)
    );

    clock_gate u_gate_address (
        .clk         (hclk),
        .enable      (sample),
        .test_enable (scan_en),
        .gclk        (clk_address)
    );

    // Capture the address phase
    always @(posedge clk_address or negedge hresetn) begin
        if (!hresetn) begin
            address <= 16'd0;
            write <= 1'b0;
        end else begin
            address <= cfg_haddr;
            write <= cfg_hwrite;
        end
    end

    // Step through the data phase and its response
    always @(posedge clk_state or negedge hresetn) begin
        if (!hresetn) begin
            ready <= 1'b1;
            error <= 1'b0;
            pending <= 1'b0;
        end else if (sample) begin
            ready <= 1'b0;
            error <= ~size_ok;
            pending <= size_ok;
        end else if (pending) begin
            if (h_done) begin
                ready <= 1'b1;
                pending <= 1'b0;
            end else if (h_error) begin
                error <= 1'b1;
                pending <= 1'b0;
            end
        end else if (!ready) begin
            ready <= 1'b1;
        end else begin
            error <= 1'b0;
        end
    end

    // Refuse an address phase sampled in the two cycles after hresetn rises.
    // These flops have no reset, because the synchronized reset still holds the
    // rest of the slave then. They settle at the first edge with the bus idle.
    reg refuse_first;
    reg refuse_second;

    always @(posedge hclk) begin
        refuse_first <= sample & ~hresetn;
        refuse_second <= refuse_first;
    end

    // Drive the outputs
    assign cfg_hreadyout = ready & ~refuse_first;
    assign cfg_hresp = error | refuse_first | refuse_second;
    assign cfg_hrdata = h_rdata;

    assign h_req = pending;
    assign h_addr = address;
    assign h_write = write;
    assign h_wdata = cfg_hwdata;

endmodule
