// Top-level harness for the Icarus checks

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

fbd_top dut (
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
