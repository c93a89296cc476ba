// Top-level harness for the Icarus checks

// Queue depth of the top, overridden with iverilog -P
parameter MERGE_QUEUE_DEPTH = 4;

reg          clk;
reg          hclk;
reg          rst_n;
reg          hresetn;
reg  [127:0] det_data;
reg          det_valid;
reg          det_sol;
reg  [31:0]  belt_pos;
reg          cfg_hsel;
reg  [15:0]  cfg_haddr;
reg  [1:0]   cfg_htrans;
reg          cfg_hwrite;
reg  [2:0]   cfg_hsize;
reg  [31:0]  cfg_hwdata;
reg          scan_en;
reg          scan_mode;
reg  [20:0]  scan_in;

wire         det_line_ready;
wire         eject_valid;
wire [31:0]  eject_pos;
wire [10:0]  eject_col_first;
wire [10:0]  eject_col_last;
wire [15:0]  eject_area;
wire [11:0]  eject_lines;
wire [11:0]  eject_high;
wire         cfg_hreadyout;
wire         cfg_hresp;
wire [31:0]  cfg_hrdata;
wire [20:0]  scan_out;

// Close the bus loop without passing an unknown back into the slave
wire cfg_hready = (cfg_hreadyout === 1'b0) ? 1'b0 : 1'b1;

fbd_top #(
    .MERGE_QUEUE_DEPTH(MERGE_QUEUE_DEPTH)
) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .det_data       (det_data),
    .det_valid      (det_valid),
    .det_sol        (det_sol),
    .det_line_ready (det_line_ready),
    .belt_pos       (belt_pos),
    .eject_valid    (eject_valid),
    .eject_pos      (eject_pos),
    .eject_col_first(eject_col_first),
    .eject_col_last (eject_col_last),
    .eject_area     (eject_area),
    .eject_lines    (eject_lines),
    .eject_high     (eject_high),
    .cfg_hsel       (cfg_hsel),
    .cfg_haddr      (cfg_haddr),
    .cfg_htrans     (cfg_htrans),
    .cfg_hwrite     (cfg_hwrite),
    .cfg_hsize      (cfg_hsize),
    .cfg_hwdata     (cfg_hwdata),
    .cfg_hready     (cfg_hready),
    .cfg_hreadyout  (cfg_hreadyout),
    .cfg_hresp      (cfg_hresp),
    .cfg_hrdata     (cfg_hrdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// Hold scan off and start with the detector and the bus idle
initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 21'd0;
    det_data = 128'd0;
    det_valid = 1'b0;
    det_sol = 1'b0;
    cfg_hsel = 1'b0;
    cfg_haddr = 16'd0;
    cfg_htrans = 2'b00;
    cfg_hwrite = 1'b0;
    cfg_hsize = 3'd2;
    cfg_hwdata = 32'd0;
end

// Clocks
initial clk = 1'b0;
always #4.1665 clk = ~clk;

initial hclk = 1'b0;
always #10 hclk = ~hclk;

// Every driver and monitor acts at the falling edge, so cycle n is the
// clock period that ends with rising edge n + 1.
integer cycle;
initial cycle = 0;
always @(posedge clk) cycle <= cycle + 1;

// Run one AHB-Lite transfer, waiting for the slave in both phases
task ahb_bus(input write, input [15:0] address, input [31:0] wdata, output [31:0] rdata, output error);
    begin
        @(negedge hclk);
        while (cfg_hreadyout !== 1'b1) @(negedge hclk);
        cfg_hsel = 1'b1;
        cfg_haddr = address;
        cfg_htrans = 2'b10;
        cfg_hwrite = write;
        cfg_hsize = 3'd2;
        @(negedge hclk);
        cfg_hsel = 1'b0;
        cfg_htrans = 2'b00;
        cfg_hwrite = 1'b0;
        cfg_hwdata = wdata;
        while (cfg_hreadyout !== 1'b1) @(negedge hclk);
        rdata = cfg_hrdata;
        error = cfg_hresp;
    end
endtask
