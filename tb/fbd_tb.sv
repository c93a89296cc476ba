// Bianca-FBD top-level testbench

`timescale 1ns/1ps

module fbd_tb;

  localparam int TAPE_WORDS = 1000000;
  localparam int MAX_EJECTS = 200000;
  localparam int LINE_BEATS = 512;
  localparam int LINE_SPACING = 528;
  localparam int LINE_WORDS = 2048;
  localparam int AHB_TIMEOUT_CYCLES = 40000;
  localparam int SYNC_TIMEOUT_CYCLES = 40000;
  localparam int READY_TIMEOUT_CYCLES = 200000;
  localparam real RESET_LOW_NS = 80.0;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real SWEEP_STEP_NS = 6.0;
  localparam int WINDOW_READ_TAIL = 400;
  localparam logic [15:0] HELD_WORD = 16'hA990;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_K_LOW = 16'h00C;
  localparam logic [15:0] REG_K_HIGH = 16'h010;
  localparam logic [15:0] REG_VAR_INIT = 16'h014;
  localparam logic [15:0] REG_VAR_MIN = 16'h018;
  localparam logic [15:0] REG_SHIFT_INIT = 16'h01C;
  localparam logic [15:0] REG_MIN_AREA = 16'h020;
  localparam logic [15:0] REG_LINE_COUNT = 16'h024;
  localparam logic [15:0] REG_EJECT_COUNT = 16'h028;
  localparam logic [15:0] REG_LABEL_DROPS = 16'h02C;
  localparam logic [15:0] REG_ERR_SOL = 16'h030;
  localparam logic [15:0] REG_ERR_STRAY = 16'h034;
  localparam logic [15:0] REG_ERR_MISSING = 16'h038;
  localparam logic [15:0] REG_IDLE_CLOSE = 16'h03C;
  localparam logic [15:0] REG_RUN_DROPS = 16'h040;
  localparam logic [31:0] ID_VALUE = 32'h4642_0001;

  // tape opcodes
  localparam logic [7:0] OP_LINE = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_QUIET = 8'h05;
  localparam logic [7:0] OP_EJECT = 8'h06;
  localparam logic [7:0] OP_SYNC = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_STRAY = 8'h09;
  localparam logic [7:0] OP_RANGE = 8'h0A;
  localparam logic [7:0] OP_TOTAL = 8'h0B;
  localparam logic [7:0] OP_CLOSE = 8'h0C;
  localparam logic [7:0] OP_SINCE = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0F;

  // idle closing anchors
  localparam logic [1:0] FROM_SOL = 2'd0;
  localparam logic [1:0] FROM_WRITE = 2'd1;
  localparam logic [1:0] FROM_WRITE_START = 2'd2;

  // transfer outcomes
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_TIMEOUT = 3;

  // eject checking modes
  localparam int EJECT_TAPE = 0;
  localparam int EJECT_OWN = 1;
  localparam int EJECT_LOOSE = 2;

  // pixel sources
  localparam int PIXELS_TAPE = 0;
  localparam int PIXELS_PATTERN = 1;
  localparam int PIXELS_RANDOM = 2;
  localparam int PIXELS_STRIPES = 3;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [127:0] det_data = '0;
  logic det_valid = 1'b0;
  logic det_sol = 1'b0;
  wire det_line_ready;
  logic [31:0] belt_pos = '0;
  wire eject_valid;
  wire [31:0] eject_pos;
  wire [10:0] eject_col_first;
  wire [10:0] eject_col_last;
  wire [15:0] eject_area;
  wire [11:0] eject_lines;
  wire [11:0] eject_high;
  logic cfg_hsel = 1'b0;
  logic [15:0] cfg_haddr = '0;
  logic [1:0] cfg_htrans = 2'b00;
  logic cfg_hwrite = 1'b0;
  logic [2:0] cfg_hsize = 3'd2;
  logic [31:0] cfg_hwdata = '0;
  wire cfg_hready;
  wire cfg_hreadyout;
  wire cfg_hresp;
  wire [31:0] cfg_hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  // The bench is the only master, so the bus ready is the slave's own.
  assign cfg_hready = cfg_hreadyout;

  fbd_top dut (.*);

  // clocks
  real period_ns = 8.333;
  logic clk_hold = 1'b0;
  logic hclk_hold = 1'b0;

  // A held clock stops low and resumes on its own grid.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_hold) clk = ~clk;
    end
  end

  // Give hclk a phase unrelated to clk.
  initial begin
    #3.1;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      if (hclk || !hclk_hold) hclk = ~hclk;
    end
  end

  // run state
  string test_name = "workload";
  string case_file = "";
  logic [31:0] tape [0:TAPE_WORDS-1];
  int tape_length = 0;
  int failures = 0;
  int eject_mode = EJECT_TAPE;

  // failure report
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    if (failures >= 10) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void progress(input string message);
    $display("[%s %0.1f us] %s", test_name, $realtime / 1000.0, message);
  endfunction

  function automatic string reset_name(input logic core, input logic fabric);
    string name;
    name = "both resets";
    if (!fabric) name = "rst_n";
    if (!core) name = "hresetn";
    return name;
  endfunction

  function automatic string direction_name(input logic write);
    string name;
    name = "read";
    if (write) name = "write";
    return name;
  endfunction

  // configuration shadow
  localparam int CONFIG_COUNT = 8;
  logic [15:0] config_address [0:CONFIG_COUNT-1];
  logic [31:0] config_reset [0:CONFIG_COUNT-1];
  logic [31:0] config_known [0:CONFIG_COUNT-1];
  logic [31:0] config_mask [0:CONFIG_COUNT-1];
  logic [31:0] shadow [0:CONFIG_COUNT-1];
  localparam int K_LOW_INDEX = 1;
  localparam int VAR_INIT_INDEX = 3;

  initial begin
    config_address = '{REG_CTRL, REG_K_LOW, REG_K_HIGH, REG_VAR_INIT, REG_VAR_MIN, REG_SHIFT_INIT, REG_MIN_AREA,
                       REG_IDLE_CLOSE};
    config_reset = '{32'h0, 32'h2424, 32'h6464, 32'h1000, 32'h40, 32'h4, 32'h10, 32'h1080};
    config_known = '{32'h1, 32'h2828, 32'h6868, 32'h1100, 32'h44, 32'h5, 32'h12, 32'h1100};
    config_mask = '{32'h1, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hF, 32'hFFFF, 32'h000F_FFFF};
    shadow = config_reset;
  end

  // expected ejects
  int tape_eject_at [0:MAX_EJECTS-1];
  int tape_eject_total = 0;
  int tape_ejects_passed = 0;
  int ejects_seen = 0;
  int ejects_loose = 0;

  logic [31:0] own_pos [0:63];
  logic [31:0] own_cols [0:63];
  logic [31:0] own_area_lines [0:63];
  logic [31:0] own_high [0:63];
  int own_head = 0;
  int own_tail = 0;

  // core-domain bookkeeping, updated only on clk rising edges
  longint cycle = 0;
  int release_edges = 0;
  int fabric_release_edges = 0;
  logic ready_q1 = 1'b0;
  logic ready_q2 = 1'b0;
  longint last_accept = -100000;
  longint window_first = -100000;
  longint window_last = -100000;
  logic protocol_line = 1'b0;
  logic predict_uncertain = 1'b0;
  longint predicted_lines = 0;
  int predicted_err_sol = 0;
  int predicted_err_stray = 0;
  int predicted_err_missing = 0;
  int predicted_ejects = 0;
  logic ctrl_enable_issued = 1'b0;
  logic learn_issued = 1'b0;
  logic learned = 1'b0;
  logic learn_pending = 1'b0;
  logic core_reset_seen = 1'b0;
  logic power_up_done = 1'b0;
  logic fabric_reset_seen = 1'b0;
  longint ready_low_cycles = 0;

  // idle closing expectations, judged where det_line_ready falls two cycles after a closing starts
  logic close_armed = 1'b0;
  logic close_absent = 1'b0;
  longint close_first = 0;
  longint close_last = 0;
  longint close_anchor = 0;
  longint last_close_start = -100000;
  longint write_first_cycle = -100000;
  longint write_last_cycle = -100000;

  // workload measurement
  int line_ordinal = 0;
  int current_ordinal = -1;
  int sustained_first = -1;
  int sustained_last = -1;
  longint sustained_first_sol = 0;
  longint sustained_last_sol = 0;
  longint sustained_ready_low = 0;
  logic in_sustained = 1'b0;
  int sustained_waits = 0;
  int lines_waited = 0;

  // receiver state
  longint last_sol_sent = -100000;
  longint last_beat_sent = -100000;
  int lines_sent = 0;
  logic traffic_stop = 1'b0;
  logic accesses_stop = 1'b0;

  function automatic logic [15:0] saturate16(input int value);
    return (value > 65535) ? 16'hFFFF : value[15:0];
  endfunction

  // acceptance and counter prediction
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      release_edges = 0;
      last_accept = -100000;
      window_first = -100000;
      window_last = -100000;
      predicted_lines = 0;
      predicted_err_sol = 0;
      predicted_err_stray = 0;
      predicted_err_missing = 0;
      predicted_ejects = 0;
      ctrl_enable_issued = 1'b0;
      learn_issued = 1'b0;
      learned = 1'b0;
      learn_pending = 1'b0;
      core_reset_seen = 1'b1;
      shadow = config_reset;
      close_armed = 1'b0;
      // Judge the outputs from the second pulse on, since the first may find
      // the reset synchronizer already low at power-up and act only at this edge.
      if (power_up_done && det_line_ready !== 1'b0) fail("det_line_ready is not low during the core reset");
      if (power_up_done && eject_valid !== 1'b0) fail("eject_valid is not low during the core reset");
    end else begin
      if (release_edges < 1000000) release_edges = release_edges + 1;
      if (release_edges <= 3 && (det_sol || det_valid)) predict_uncertain = 1'b1;
      if (release_edges >= 4) begin
        if (det_sol) begin
          if ((det_line_ready || ready_q1 || ready_q2) && (cycle - last_accept >= LINE_SPACING)) begin
            last_accept = cycle;
            window_first = cycle + 2;
            window_last = cycle + 1 + LINE_BEATS;
            predicted_lines = predicted_lines + 1;
            if (learn_pending) begin
              learned = 1'b1;
              learn_pending = 1'b0;
            end
          end else begin
            predicted_err_sol = predicted_err_sol + 1;
          end
          if (!protocol_line && !(det_line_ready || ready_q1 || ready_q2))
            fail("the receiver sent det_sol after det_line_ready had been low for three cycles");
        end
        if (cycle >= window_first && cycle <= window_last) begin
          if (!det_valid) predicted_err_missing = predicted_err_missing + 1;
        end else if (det_valid) begin
          predicted_err_stray = predicted_err_stray + 1;
        end
      end

      // Ready may rise only after software has enabled lines and asked for a learn line.
      if (core_reset_seen && det_line_ready === 1'b1 && !(ctrl_enable_issued && (learn_issued || learned)))
        fail("det_line_ready is high before CTRL.ENABLE and a learn request were written");
    end

    if (det_line_ready !== 1'b1) begin
      ready_low_cycles = ready_low_cycles + 1;
      if (sustained_first_sol > 0 && cycle > sustained_first_sol && (sustained_last_sol == 0 || cycle <= sustained_last_sol))
        sustained_ready_low = sustained_ready_low + 1;
    end
    if (rst_n && core_reset_seen && ready_q1 === 1'b1 && det_line_ready === 1'b0) closing_seen(cycle - 2);
    if (close_armed && cycle - 2 > close_last) begin
      if (!close_absent)
        fail($sformatf("no idle closing started from cycle %0d to %0d (%0d to %0d after the anchor)", close_first,
                       close_last, close_first - close_anchor, close_last - close_anchor));
      close_armed = 1'b0;
    end
    ready_q2 = ready_q1;
    ready_q1 = det_line_ready;

    if (core_reset_seen && rst_n && eject_valid === 1'b1) check_eject();
  end

  // idle closing checks
  function automatic void closing_seen(input longint start);
    last_close_start = start;
    if (!close_armed) return;
    if (close_absent) begin
      if (start >= close_first && start <= close_last)
        fail($sformatf("an idle closing started in cycle %0d (%0d after the anchor), none was expected from %0d to %0d",
                       start, start - close_anchor, close_first - close_anchor, close_last - close_anchor));
      return;
    end
    if (start < close_first || start > close_last)
      fail($sformatf("an idle closing started in cycle %0d (%0d after the anchor), expected %0d to %0d", start,
                     start - close_anchor, close_first - close_anchor, close_last - close_anchor));
    else
      progress($sformatf("idle closing started %0d cycles after the anchor, expected %0d to %0d", start - close_anchor,
                         close_first - close_anchor, close_last - close_anchor));
    close_armed = 1'b0;
  endfunction

  task automatic wait_closing();
    while (close_armed) @(negedge clk);
  endtask

  // A closing that started before its record is judged when the record is read.
  task automatic expect_closing(input logic [23:0] flags, input int low, input int high);
    wait_closing();
    case (flags[1:0])
      FROM_WRITE: begin
        close_anchor = write_first_cycle;
        close_first = write_first_cycle + low;
        close_last = write_last_cycle + high;
      end
      FROM_WRITE_START: begin
        close_anchor = write_first_cycle;
        close_first = write_first_cycle + low;
        close_last = write_first_cycle + high;
      end
      default: begin
        close_anchor = last_sol_sent;
        close_first = last_sol_sent + low;
        close_last = last_sol_sent + high;
      end
    endcase
    close_absent = flags[2];
    close_armed = 1'b1;
    if (last_close_start >= close_first) closing_seen(last_close_start);
    if (flags[3]) wait_closing();
  endtask

  // eject checking
  function automatic string eject_text(input logic [31:0] pos, input logic [10:0] first, input logic [10:0] last,
                                       input logic [15:0] area, input logic [11:0] lines, input logic [11:0] high);
    return $sformatf("pos %0d cols %0d..%0d area %0d lines %0d high %0d", pos, first, last, area, lines, high);
  endfunction

  function automatic void compare_eject(input string source, input logic [31:0] pos, input logic [31:0] cols,
                                        input logic [31:0] area_lines, input logic [31:0] high);
    string expected;
    string seen;
    expected = eject_text(pos, cols[10:0], cols[21:11], area_lines[31:16], area_lines[11:0], high[11:0]);
    seen = eject_text(eject_pos, eject_col_first, eject_col_last, eject_area, eject_lines, eject_high);
    if (eject_pos !== pos || eject_col_first !== cols[10:0] || eject_col_last !== cols[21:11] ||
        eject_area !== area_lines[31:16] || eject_lines !== area_lines[11:0] || eject_high !== high[11:0])
      fail($sformatf("eject %0d differs: expected (%s) %s, seen %s", ejects_seen, source, expected, seen));
  endfunction

  function automatic void check_eject();
    int at;
    predicted_ejects++;
    if ($isunknown({eject_pos, eject_col_first, eject_col_last, eject_area, eject_lines, eject_high}))
      fail("eject fields are unknown");
    if (eject_mode == EJECT_TAPE) begin
      if (ejects_seen >= tape_eject_total) begin
        fail($sformatf("unexpected eject %s",
                       eject_text(eject_pos, eject_col_first, eject_col_last, eject_area, eject_lines, eject_high)));
      end else begin
        at = tape_eject_at[ejects_seen];
        compare_eject("tape", tape[at + 1], tape[at + 2], tape[at + 3], tape[at + 4]);
        if (tape_eject_total <= 64)
          progress($sformatf("eject %0d of %0d: %s", ejects_seen + 1, tape_eject_total,
                             eject_text(eject_pos, eject_col_first, eject_col_last, eject_area, eject_lines, eject_high)));
      end
      ejects_seen++;
    end else if (eject_mode == EJECT_OWN) begin
      if (own_head == own_tail) begin
        fail($sformatf("unexpected eject %s",
                       eject_text(eject_pos, eject_col_first, eject_col_last, eject_area, eject_lines, eject_high)));
      end else begin
        compare_eject("bench", own_pos[own_head % 64], own_cols[own_head % 64],
                      own_area_lines[own_head % 64], own_high[own_head % 64]);
        progress($sformatf("eject %s", eject_text(eject_pos, eject_col_first, eject_col_last, eject_area,
                                                   eject_lines, eject_high)));
        own_head++;
      end
    end else begin
      ejects_loose++;
      if (eject_col_first > eject_col_last || eject_area == 0 || {4'b0, eject_high} > eject_area)
        fail($sformatf("implausible eject %s",
                       eject_text(eject_pos, eject_col_first, eject_col_last, eject_area, eject_lines, eject_high)));
    end
  endfunction

  // four-state checks
  always @(negedge clk) begin
    if (core_reset_seen && $isunknown({det_line_ready, eject_valid}))
      fail("det_line_ready or eject_valid is unknown after reset");
  end

  // fabric edges since hresetn fell or rose, and the address phases taken
  int fabric_reset_edges = 0;
  int ahb_taken_edge = 0;
  longint ahb_taken_count = 0;
  int reset_cycles_checked = 0;

  always @(negedge hresetn) begin
    fabric_reset_edges = 0;
    bus_idle();
  end

  // The edge count saturates at 3, which stands for every edge after the slave has left reset.
  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_release_edges = 0;
      if (fabric_reset_edges < 3) fabric_reset_edges = fabric_reset_edges + 1;
    end else begin
      fabric_reset_edges = 0;
      if (fabric_release_edges < 3) fabric_release_edges = fabric_release_edges + 1;
    end
    if (hresetn && cfg_hsel && cfg_htrans[1] && cfg_hready === 1'b1) begin
      ahb_taken_edge = fabric_release_edges;
      ahb_taken_count++;
    end
  end

  always @(negedge hclk) begin
    if (!hresetn) fabric_reset_seen = 1'b1;
    if (fabric_reset_seen && $isunknown({cfg_hreadyout, cfg_hresp}))
      fail("cfg_hreadyout or cfg_hresp is unknown after reset");

    // in reset with the bus idle, ready from the first edge and OKAY from the second
    if (!hresetn && fabric_reset_edges >= 1 && !cfg_hsel && cfg_htrans == 2'b00) begin
      reset_cycles_checked++;
      if (cfg_hreadyout !== 1'b1 || (fabric_reset_edges >= 2 && cfg_hresp !== 1'b0))
        fail($sformatf("cfg_hreadyout %b and cfg_hresp %b while hresetn is low, %0d edges into the reset",
                       cfg_hreadyout, cfg_hresp, fabric_reset_edges));
    end
  end

  // Bits that may read 1 at each address. A window word also counts the bits
  // outside its fields that keep what a window write gives them.
  function automatic logic [31:0] listed_bits(input logic [15:0] address);

    // memory windows
    if (address >= 16'h8000) return 32'hFFFF_FFFF;
    if (address >= 16'h5000 && address < 16'h5800) return 32'hFFFF_FFFF;
    if (address >= 16'h4800 && address < 16'h4C00) return 32'h0000_FFFF;
    if (address >= 16'h4000 && address < 16'h4800) return 32'hFFFF_FFFF;

    // registers and unlisted addresses
    case (address)
      REG_ID, REG_VAR_INIT, REG_VAR_MIN, REG_LINE_COUNT: return 32'hFFFF_FFFF;
      REG_CTRL: return 32'h0000_0003;
      REG_STATUS: return 32'h0000_0037;
      REG_K_LOW, REG_K_HIGH, REG_MIN_AREA: return 32'h0000_FFFF;
      REG_SHIFT_INIT: return 32'h0000_000F;
      REG_EJECT_COUNT, REG_LABEL_DROPS, REG_ERR_SOL, REG_ERR_STRAY, REG_ERR_MISSING: return 32'h0000_FFFF;
      REG_IDLE_CLOSE: return 32'h000F_FFFF;
      REG_RUN_DROPS, REG_RUN_DROPS + 16'd4, REG_RUN_DROPS + 16'd8, REG_RUN_DROPS + 16'd12: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // reads of the current case
  int reads_completed = 0;
  int reads_checked = 0;

  // AHB-Lite master
  real ahb_started_ns = 0.0;
  int ahb_last_taken_edge = 3;
  int ahb_refusals_checked = 0;
  logic ahb_busy = 1'b0;
  real ahb_finished_ns = 0.0;
  longint ahb_data_cycle = 0;
  longint ahb_done_cycle = 0;
  logic [31:0] ahb_wdata = '0;

  // A write from the count sends the clk cycles since the last det_sol, taken in its data phase, plus an offset.
  logic since_write = 1'b0;
  int since_offset = 0;

  task automatic bus_idle();
    cfg_hsel = 1'b0;
    cfg_htrans = 2'b00;
    cfg_hwrite = 1'b0;
  endtask

  task automatic note_write(input logic [15:0] address, input logic [31:0] data);
    if (address == REG_CTRL) begin
      if (data[0]) ctrl_enable_issued = 1'b1;
      if (data[1]) begin
        learn_issued = 1'b1;
        learn_pending = 1'b1;
      end
    end
  endtask

  // Like a master that hresetn also holds, the bench may start a transfer at
  // the first hclk edge after the release. An immediate transfer drives its
  // address phase at once, so that this edge takes it.
  task automatic ahb_cycle(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                           input logic immediate, output logic [31:0] rdata, output int outcome);
    int waited;
    longint taken_before;
    int taken_edge;
    logic [1:0] first_cycle;
    rdata = '0;
    outcome = AHB_TIMEOUT;

    if (immediate) begin
      if (!hresetn) @(posedge hresetn);
    end else begin
      @(negedge hclk);
      while (!hresetn) @(negedge hclk);
    end
    taken_before = ahb_taken_count;
    cfg_hsel = 1'b1;
    cfg_htrans = 2'b10;
    cfg_haddr = address;
    cfg_hwrite = write;
    cfg_hsize = 3'd2;
    ahb_started_ns = $realtime;
    if (write) note_write(address, wdata);

    // wait for the edge that takes the address phase
    waited = 0;
    while (ahb_taken_count == taken_before) begin
      @(negedge hclk);
      if (!hresetn) begin
        bus_idle();
        outcome = AHB_ABORTED;
        return;
      end
      waited++;
      if (waited > AHB_TIMEOUT_CYCLES) begin
        bus_idle();
        return;
      end
    end
    taken_edge = ahb_taken_edge;
    ahb_last_taken_edge = taken_edge;

    // data phase
    first_cycle = {cfg_hreadyout, cfg_hresp};
    bus_idle();
    ahb_data_cycle = cycle + 1;
    if (write && since_write) wdata = 32'(cycle + 1 - last_sol_sent + since_offset);
    ahb_wdata = wdata;
    cfg_hwdata = write ? wdata : $urandom;
    waited = 0;
    while (cfg_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (!hresetn) begin
        outcome = AHB_ABORTED;
        return;
      end
      waited++;
      if (waited > AHB_TIMEOUT_CYCLES) return;
    end
    rdata = cfg_hrdata;
    outcome = (cfg_hresp === 1'b0) ? AHB_OKAY : AHB_ERROR;
    ahb_finished_ns = $realtime;
    ahb_done_cycle = cycle;

    // check the bits outside the listed fields
    if (!write) reads_completed++;
    if (!write && outcome == AHB_OKAY) begin
      reads_checked++;
      if ((rdata & ~listed_bits(address)) !== 32'h0)
        fail($sformatf("read 0x%04h returned 0x%08h, bits 0x%08h outside its fields must read 0", address, rdata,
                       rdata & ~listed_bits(address)));
    end

    // The slave leaves reset at the second edge after hresetn rises and refuses what it takes at either edge.
    if (taken_edge <= 2) ahb_refusals_checked++;
    if (taken_edge <= 2 && (outcome != AHB_ERROR || first_cycle !== 2'b01))
      fail($sformatf("%s 0x%04h taken at edge %0d after hresetn rose: %s, ready %b response %b in its first cycle, %s",
                     direction_name(write), address, taken_edge, outcome_text(outcome), first_cycle[1], first_cycle[0],
                     "expected the two-cycle ERROR"));
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic immediate, output logic [31:0] rdata, output int outcome);
    ahb_busy = 1'b1;
    ahb_cycle(write, address, wdata, immediate, rdata, outcome);
    ahb_busy = 1'b0;
  endtask

  function automatic string response_text(input logic response);
    if (response === 1'b1) return "ERROR";
    return "OKAY";
  endfunction

  function automatic string outcome_text(input int outcome);
    case (outcome)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORTED: return "aborted by hresetn";
      default: return "timeout";
    endcase
  endfunction

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int outcome;
    ahb_transfer(1'b1, address, data, 1'b0, unused, outcome);
    if (outcome != AHB_OKAY) begin
      fail($sformatf("write 0x%04h = 0x%08h: %s where OKAY was expected", address, data, outcome_text(outcome)));
    end else begin
      clear_predicted(address);
      for (int index = 0; index < CONFIG_COUNT; index++)
        if (config_address[index] == address) shadow[index] = ahb_wdata;
      write_first_cycle = ahb_data_cycle;
      write_last_cycle = ahb_done_cycle;
    end
  endtask

  task automatic ahb_write_since(input logic [15:0] address, input int offset);
    since_write = 1'b1;
    since_offset = offset;
    ahb_write(address, 32'h0);
    since_write = 1'b0;
    progress($sformatf("wrote 0x%08h to 0x%04h, the count at the data phase %0s%0d", ahb_wdata, address,
                       offset < 0 ? "" : "+", offset));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    int outcome;
    ahb_transfer(1'b0, address, 32'h0, 1'b0, data, outcome);
    if (outcome != AHB_OKAY)
      fail($sformatf("read 0x%04h: %s where OKAY was expected", address, outcome_text(outcome)));
  endtask

  task automatic ahb_read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%04h returned 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
  endtask

  task automatic ahb_read_range(input logic [15:0] address, input logic [31:0] low, input logic [31:0] high);
    logic [31:0] data;
    ahb_read(address, data);
    if (data < low || data > high)
      fail($sformatf("read 0x%04h returned %0d, expected %0d to %0d", address, data, low, high));
    else progress($sformatf("read 0x%04h: %0d, within %0d to %0d", address, data, low, high));
  endtask

  task automatic ahb_read_total(input logic [15:0] address, input int count, input logic [31:0] low,
                                input logic [31:0] high);
    logic [31:0] data;
    logic [31:0] sum;
    sum = 0;
    for (int index = 0; index < count; index++) begin
      ahb_read(address + 16'(4 * index), data);
      sum += data;
    end
    if (sum < low || sum > high)
      fail($sformatf("%0d registers from 0x%04h sum to %0d, expected %0d to %0d", count, address, sum, low, high));
    else progress($sformatf("%0d registers from 0x%04h: sum %0d, within %0d to %0d", count, address, sum, low, high));
  endtask

  // A write of any value clears a counter.
  task automatic clear_predicted(input logic [15:0] address);
    case (address)
      REG_EJECT_COUNT: predicted_ejects = 0;
      REG_ERR_SOL: predicted_err_sol = 0;
      REG_ERR_STRAY: predicted_err_stray = 0;
      REG_ERR_MISSING: predicted_err_missing = 0;
      default: ;
    endcase
  endtask

  // line receiver
  int pattern_background = 16'h2000;
  int pattern_delta = 16'h0400;
  int pattern_first = -1;
  int pattern_last = -1;

  function automatic logic [31:0] pixel_word(input int source, input int base, input int beat, input int lane);
    int column;
    logic [15:0] energy0;
    logic [15:0] energy1;
    column = 512 * lane + beat;
    case (source)
      PIXELS_TAPE: return tape[base + 4 * beat + lane];
      PIXELS_PATTERN: begin
        energy1 = pattern_background[15:0];
        energy0 = pattern_background[15:0];
        if (column >= pattern_first && column <= pattern_last) energy0 = energy0 + pattern_delta[15:0];
        return {energy1, energy0};
      end
      PIXELS_STRIPES: begin
        energy1 = pattern_background[15:0];
        energy0 = pattern_background[15:0];
        if (beat % 2 == 1) energy0 = energy0 + pattern_delta[15:0];
        return {energy1, energy0};
      end
      default: begin
        energy0 = pattern_background[15:0] + 16'($urandom % 48);
        energy1 = pattern_background[15:0] + 16'($urandom % 48);
        if (column >= pattern_first && column <= pattern_last) energy1 = energy1 + pattern_delta[15:0];
        return {energy1, energy0};
      end
    endcase
  endfunction

  // Drive one line. The gap counts idle cycles between the last beat of the
  // previous line and the first beat of this one, as the line protocol does.
  task automatic send_line(input int flags, input int gap, input logic [31:0] position,
                           input logic [511:0] missing, input int source, input int base, output logic sent);
    longint earliest;
    longint waited;
    logic spacing_ok;
    longint due;
    sent = 1'b0;
    waited = 0;

    // An exact line starts the given number of cycles after the last det_sol, ready or not.
    if (flags[7]) begin
      due = last_sol_sent + gap;
      @(negedge clk);
      while (cycle + 1 < due) @(negedge clk);
      if (cycle + 1 != due)
        fail($sformatf("line %0d: det_sol was due in cycle %0d, the bench reached only cycle %0d", lines_sent + 1, due,
                       cycle + 1));
      drive_line(flags, position, missing, source, base);
      sent = 1'b1;
      return;
    end

    // wait for spacing and readiness
    forever begin
      @(negedge clk);
      if (traffic_stop) return;
      earliest = last_beat_sent + gap - 1;
      spacing_ok = (cycle + 1 >= earliest) && (flags[2] || (cycle + 1 - last_sol_sent >= LINE_SPACING));
      if (spacing_ok && (!flags[0] || flags[3] || det_line_ready === 1'b1)) break;
      if (spacing_ok) waited++;
      if (waited > READY_TIMEOUT_CYCLES) begin
        fail($sformatf("line %0d waited %0d cycles for det_line_ready", lines_sent + 1, waited));
        return;
      end
    end
    if (waited > 0) lines_waited++;
    if (in_sustained && waited > 0) sustained_waits++;

    // A grace line clears CTRL.ENABLE and starts in the first cycle that
    // det_line_ready is low, or in the next one for a late grace line.
    if (flags[4]) begin
      fork
        ahb_write(REG_CTRL, 32'h0);
        begin
          waited = 0;
          while (det_line_ready === 1'b1) begin
            @(negedge clk);
            waited++;
            if (waited > READY_TIMEOUT_CYCLES) begin
              fail("det_line_ready did not fall after CTRL.ENABLE was cleared");
              break;
            end
          end
          if (flags[5]) @(negedge clk);
          drive_line(flags, position, missing, source, base);
        end
      join
      sent = 1'b1;
      return;
    end
    if (flags[6]) begin
      reads_stop = 1'b0;
      fork
        begin
          drive_line(flags, position, missing, source, base);
          repeat (WINDOW_READ_TAIL) @(negedge clk);
          reads_stop = 1'b1;
        end
        window_reads();
      join
    end else begin
      drive_line(flags, position, missing, source, base);
    end
    sent = !traffic_stop || source == PIXELS_TAPE;
  endtask

  // Read random words of the top memories until told to stop. The contents
  // belong to the labeler, so only the response is checked, and the tape's
  // ejects show that the labeler lost no run to the accesses.
  logic reads_stop = 1'b0;
  int window_reads_done = 0;

  task automatic window_reads();
    logic [31:0] data;
    logic [15:0] address;
    int count;
    count = 0;
    while (!reads_stop) begin
      case ($urandom % 4)
        0: address = 16'h4000 + 16'(4 * ($urandom % 256));
        1: address = 16'h4400 + 16'(4 * ($urandom % 256));
        2: address = 16'h4800 + 16'(4 * ($urandom % 256));
        default: address = 16'h5000 + 16'(4 * ($urandom % 512));
      endcase
      ahb_read(address, data);
      count++;
    end
    window_reads_done += count;
    progress($sformatf("%0d top memory reads during the line, %0d in all", count, window_reads_done));
  endtask

  task automatic drive_line(input int flags, input logic [31:0] position, input logic [511:0] missing,
                            input int source, input int base);

    // line start, position, beats
    protocol_line = flags[3] | ~flags[0];
    det_sol = 1'b1;
    belt_pos = $urandom;
    last_sol_sent = cycle + 1;
    if (current_ordinal >= 0 && current_ordinal == sustained_first) sustained_first_sol = last_sol_sent;
    if (current_ordinal >= 0 && current_ordinal == sustained_last) sustained_last_sol = last_sol_sent;
    @(negedge clk);
    det_sol = 1'b0;
    belt_pos = position;
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      @(negedge clk);
      if (beat == 0) belt_pos = $urandom;
      if (traffic_stop && source != PIXELS_TAPE) begin
        det_valid = 1'b0;
        det_data = '0;
        return;
      end
      det_valid = !missing[beat];
      for (int lane = 0; lane < 4; lane++)
        det_data[32 * lane +: 32] = missing[beat] ? $urandom : pixel_word(source, base, beat, lane);
      last_beat_sent = cycle + 1;
    end
    @(negedge clk);
    det_valid = 1'b0;
    det_data = '0;
    lines_sent++;
  endtask

  // status polling
  task automatic wait_quiet(input int max_cycles, input string why);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[5:4] == 2'd0 && !status[2]) break;
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: STATUS 0x%08h still shows open lines or a busy labeler after %0d cycles",
                       why, status, cycle - start));
        return;
      end
      repeat (16) @(negedge clk);
    end
    repeat (64) @(negedge clk);
  endtask

  task automatic wait_tape_ejects(input int count, input string why);
    longint start;
    start = cycle;
    while (ejects_seen < count) begin
      @(negedge clk);
      if (cycle - start > SYNC_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: %0d of %0d expected ejects seen after %0d cycles", why, ejects_seen, count,
                       cycle - start));
        return;
      end
    end
  endtask

  task automatic wait_own_ejects(input string why);
    longint start;
    start = cycle;
    while (own_head != own_tail) begin
      @(negedge clk);
      if (cycle - start > SYNC_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: %0d expected ejects missing", why, own_tail - own_head));
        own_head = own_tail;
        return;
      end
    end
  endtask

  // reset pulses
  task automatic reset_pulse(input logic core, input logic fabric, input real low_ns);
    if (core) rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    #(low_ns);
    if (core) rst_n = 1'b1;
    if (fabric) hresetn = 1'b1;
  endtask

  // tape index
  function automatic int record_words(input int at);
    logic [7:0] op;
    logic [23:0] argument;
    op = tape[at][31:24];
    argument = tape[at][23:0];
    case (op)
      OP_LINE: return 3 + (argument[1] ? 16 : 0) + LINE_WORDS;
      OP_IDLE, OP_QUIET, OP_SYNC, OP_STRAY, OP_END: return 1;
      OP_WRITE, OP_SINCE: return 2;
      OP_RESET: return 2 + (argument[2] ? 1 : 0);
      OP_READ, OP_RANGE, OP_TOTAL, OP_CLOSE: return 3;
      OP_EJECT: return 5;
      default: return 0;
    endcase
  endfunction

  real estimated_ns = 0.0;

  task automatic index_tape();
    int at;
    int words;
    int run_first;
    int run_length;
    int best_length;
    int ordinal;
    at = 0;
    ordinal = 0;
    run_length = 0;
    run_first = 0;
    best_length = 0;
    estimated_ns = 0.0;
    forever begin
      if (at >= TAPE_WORDS) begin
        fail("the case has no END record");
        $finish;
      end
      words = record_words(at);
      if (words == 0) begin
        fail($sformatf("unknown record 0x%08h at word %0d of %s", tape[at], at, case_file));
        $finish;
      end
      case (tape[at][31:24])
        OP_LINE: begin
          if (run_length == 0) run_first = ordinal;
          run_length++;
          if (run_length > best_length) begin
            best_length = run_length;
            sustained_first = run_first;
            sustained_last = ordinal;
          end
          ordinal++;
          estimated_ns += (LINE_SPACING + tape[at + 1]) * period_ns;
        end
        OP_EJECT: begin
          if (tape_eject_total < MAX_EJECTS) tape_eject_at[tape_eject_total] = at;
          tape_eject_total++;
        end
        OP_IDLE, OP_STRAY: estimated_ns += tape[at][23:0] * period_ns;
        OP_QUIET: estimated_ns += tape[at][23:0] * period_ns;
        OP_RESET: estimated_ns += tape[at + 1] + 1000.0;
        OP_WRITE, OP_READ, OP_RANGE, OP_SINCE: estimated_ns += 400.0;
        OP_CLOSE: estimated_ns += $signed(tape[at + 2]) * period_ns;
        OP_TOTAL: estimated_ns += 400.0 * tape[at][23:16];
        default: ;
      endcase
      if (tape[at][31:24] != OP_LINE && tape[at][31:24] != OP_EJECT) run_length = 0;
      at += words;
      if (tape[at - words][31:24] == OP_END) break;
    end
    tape_length = at;
    if (best_length < 2) begin
      sustained_first = -1;
      sustained_last = -1;
    end
  endtask

  // beats outside any line window
  task automatic stray_beats(input int count);
    protocol_line = 1'b1;
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      det_valid = 1'b1;
      det_data = {$urandom, $urandom, $urandom, $urandom};
    end
    @(negedge clk);
    det_valid = 1'b0;
    det_data = '0;
  endtask

  // tape execution
  task automatic run_tape();
    int at;
    logic [7:0] op;
    logic [23:0] argument;
    logic [511:0] missing;
    int base;
    logic sent;
    at = 0;
    forever begin
      op = tape[at][31:24];
      argument = tape[at][23:0];
      case (op)
        OP_LINE: begin
          missing = '0;
          base = at + 3;
          if (argument[1]) begin
            for (int word = 0; word < 16; word++) missing[32 * word +: 32] = tape[at + 3 + word];
            base = at + 19;
          end
          in_sustained = (line_ordinal > sustained_first && line_ordinal <= sustained_last);
          current_ordinal = line_ordinal;
          send_line(argument, tape[at + 1], tape[at + 2], missing, PIXELS_TAPE, base, sent);
          current_ordinal = -1;
          if (line_ordinal == sustained_last) in_sustained = 1'b0;
          line_ordinal++;
          if (lines_sent <= 4 || lines_sent % 8 == 0 || line_ordinal == sustained_last + 1)
            progress($sformatf("%0d lines sent, %0d of %0d ejects seen", lines_sent, ejects_seen, tape_eject_total));
        end
        OP_IDLE: repeat (argument) @(negedge clk);
        OP_WRITE: ahb_write(argument[15:0], tape[at + 1]);
        OP_READ: ahb_read_expect(argument[15:0], tape[at + 1], tape[at + 2]);
        OP_RANGE: ahb_read_range(argument[15:0], tape[at + 1], tape[at + 2]);
        OP_TOTAL: ahb_read_total(argument[15:0], argument[23:16], tape[at + 1], tape[at + 2]);
        OP_QUIET: wait_quiet(argument, "QUIET");
        OP_EJECT: tape_ejects_passed++;
        OP_SYNC: begin
          wait_tape_ejects(tape_ejects_passed, "SYNC");
          progress($sformatf("sync: %0d of %0d ejects seen", ejects_seen, tape_eject_total));
        end
        OP_RESET: begin
          progress($sformatf("%s for %0d ns", reset_name(argument[0], argument[1]), tape[at + 1]));
          reset_pulse(argument[0], argument[1], real'(tape[at + 1]));
          if (argument[2]) begin
            first_read_after($realtime, argument[0], 1'b1, argument[23:8], tape[at + 2], "read after the reset");
            progress($sformatf("read 0x%04h in the first cycle after the release", argument[23:8]));
          end
        end
        OP_CLOSE: expect_closing(argument, $signed(tape[at + 1]), $signed(tape[at + 2]));
        OP_SINCE: ahb_write_since(argument[15:0], $signed(tape[at + 1]));
        OP_STRAY: stray_beats(argument);
        OP_END: return;
        default: ;
      endcase
      at += record_words(at);
    end
  endtask

  // end-of-run checks
  task automatic check_counters();
    logic [31:0] value;
    if (predict_uncertain) begin
      progress("counter prediction skipped: traffic met a reset release");
      return;
    end
    ahb_read(REG_LINE_COUNT, value);
    if (value !== predicted_lines[31:0])
      fail($sformatf("LINE_COUNT is %0d, the bench accepted %0d lines", value, predicted_lines));
    ahb_read(REG_ERR_SOL, value);
    if (value[15:0] !== saturate16(predicted_err_sol))
      fail($sformatf("ERR_SOL is %0d, expected %0d", value[15:0], predicted_err_sol));
    ahb_read(REG_ERR_STRAY, value);
    if (value[15:0] !== saturate16(predicted_err_stray))
      fail($sformatf("ERR_STRAY is %0d, expected %0d", value[15:0], predicted_err_stray));
    ahb_read(REG_ERR_MISSING, value);
    if (value[15:0] !== saturate16(predicted_err_missing))
      fail($sformatf("ERR_MISSING is %0d, expected %0d", value[15:0], predicted_err_missing));
    ahb_read(REG_EJECT_COUNT, value);
    if (value[15:0] !== saturate16(predicted_ejects))
      fail($sformatf("EJECT_COUNT is %0d, %0d ejects left the port", value[15:0], predicted_ejects));
    progress($sformatf("counters: lines %0d, err_sol %0d, stray %0d, missing %0d, ejects %0d", predicted_lines,
                       predicted_err_sol, predicted_err_stray, predicted_err_missing, predicted_ejects));
  endtask

  task automatic read_drops(output int total);
    logic [31:0] value;
    total = 0;
    for (int part = 0; part < 4; part++) begin
      ahb_read(REG_RUN_DROPS + 16'(4 * part), value);
      $display("RUN_DROPS%0d %0d", part, value[15:0]);
      total += value[15:0];
    end
    ahb_read(REG_LABEL_DROPS, value);
    $display("LABEL_DROPS %0d", value[15:0]);
    total += value[15:0];
  endtask

  task automatic finish_workload();
    int drops;
    longint span;
    if (sustained_first < 0) begin
      fail("the workload case has no run of back-to-back lines");
      return;
    end
    span = sustained_last_sol - sustained_first_sol;
    $display("FIGURE line_cycles %0d", (span + (sustained_last - sustained_first) / 2) / (sustained_last - sustained_first));
    progress($sformatf("sustained part: %0d lines, %0d line starts delayed by det_line_ready, ready low in %0d cycles",
                       sustained_last - sustained_first + 1, sustained_waits, sustained_ready_low));
    if (sustained_waits != 0)
      fail($sformatf("det_line_ready held back %0d lines of the sustained workload", sustained_waits));
    if (sustained_ready_low != 0)
      fail($sformatf("det_line_ready fell for %0d cycles during the sustained workload", sustained_ready_low));
    read_drops(drops);
    if (drops != 0) fail($sformatf("the sustained workload dropped %0d runs", drops));
  endtask

  task automatic finish_overload();
    int drops;
    progress($sformatf("overload: %0d lines waited for det_line_ready, ready low in %0d cycles, %0d ejects seen",
                       lines_waited, ready_low_cycles, ejects_loose));
    read_drops(drops);
  endtask

  // watchdog
  real watchdog_ns = 0.0;

  initial begin
    #1;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $finish;
  end

  // Load one case and index it.
  task automatic load_case(input string name, input string file_name);
    int file;
    test_name = name;
    case_file = file_name;
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", case_file);
      $finish;
    end
    $fclose(file);
    for (int word = 0; word < TAPE_WORDS; word++) tape[word] = 32'h0;
    $readmemh(case_file, tape);
    tape_eject_total = 0;
    index_tape();
  endtask

  // Reset the design and the bench's own state between two cases of one run.
  task automatic restart_case();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LOW_NS + 37.0);
    rst_n = 1'b1;
    #(11.0);
    hresetn = 1'b1;
    repeat (8) @(negedge clk);
    tape_ejects_passed = 0;
    ejects_seen = 0;
    ejects_loose = 0;
    own_head = 0;
    own_tail = 0;
    line_ordinal = 0;
    current_ordinal = -1;
    in_sustained = 1'b0;
    sustained_first_sol = 0;
    sustained_last_sol = 0;
    sustained_ready_low = 0;
    sustained_waits = 0;
    lines_waited = 0;
    lines_sent = 0;
    ready_low_cycles = 0;
    last_sol_sent = -100000;
    last_beat_sent = -100000;
    last_close_start = -100000;
    reads_completed = 0;
    reads_checked = 0;
  endtask

  // main sequence
  initial begin : main
    int seed;
    string tests;
    string names [$];
    string override;
    int first;
    real run_ns;
    string folder;

    // A run may name several cases, separated by commas, which run one after the other.
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    first = 0;
    for (int at = 0; at <= tests.len(); at++) begin
      if (at == tests.len() || tests[at] == ",") begin
        names.push_back(tests.substr(first, at - 1));
        first = at + 1;
      end
    end
    override = "";
    void'($value$plusargs("case=%s", override));
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    if (override != "" && names.size() != 1) begin
      $display("BENCH FAIL: +case needs a single +test");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // size the watchdog over every case
    run_ns = 2.0e6;
    foreach (names[index]) begin
      load_case(names[index], override != "" ? override : {folder, "/", names[index], ".hex"});
      run_ns += estimated_ns * 1.5;
      if (names[index] == "resets") run_ns += 3.0e6;
    end
    watchdog_ns = run_ns;

    // Assert the resets before the first clock edge, so that no register
    // acts on its power-up value (a start from all ones would otherwise
    // enable both ports of a bank on one word). Pulse them again once the
    // synchronizers have released, so that a start from zeros also gives the
    // synchronizers a falling edge and resets the gated registers.
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    power_up_done = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LOW_NS + 37.0);
    rst_n = 1'b1;
    #(11.0);
    hresetn = 1'b1;
    repeat (8) @(negedge clk);

    foreach (names[index]) begin
      if (index > 0) restart_case();
      load_case(names[index], override != "" ? override : {folder, "/", names[index], ".hex"});
      eject_mode = (test_name == "overload") ? EJECT_LOOSE : EJECT_TAPE;
      progress($sformatf("case %s: %0d words, %0d lines, %0d ejects expected, watchdog %0.0f us", case_file,
                         tape_length, line_ordinal_count(), tape_eject_total, watchdog_ns / 1000.0));
      run_tape();
      progress($sformatf("tape done: %0d lines sent, %0d of %0d ejects seen", lines_sent, ejects_seen,
                         tape_eject_total));

      // drain and count
      wait_closing();
      wait_tape_ejects(tape_eject_total, "END");
      repeat (256) @(negedge clk);
      wait_quiet(200000, "END");
      check_counters();
      if (test_name == "workload") finish_workload();
      if (test_name == "overload") begin
        finish_overload();
        core_reset_counters();
      end
      if (test_name == "resets") reset_tests();

      // report the reads checked
      progress($sformatf("%0d register reads checked for zeros outside their fields, %0d more ended with ERROR",
                         reads_checked, reads_completed - reads_checked));
    end

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  function automatic int line_ordinal_count();
    int at;
    int count;
    at = 0;
    count = 0;
    while (at < tape_length) begin
      if (tape[at][31:24] == OP_LINE) count++;
      at += record_words(at);
    end
    return count;
  endfunction

  task automatic write_known_config();
    for (int index = 0; index < CONFIG_COUNT; index++) ahb_write(config_address[index], config_known[index]);
  endtask

  task automatic check_config(input string why);
    logic [31:0] value;
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      ahb_read(config_address[index], value);
      if ((value & config_mask[index]) !== (shadow[index] & config_mask[index]))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", why, config_address[index], value,
                       shadow[index] & config_mask[index]));
    end
  endtask

  task automatic first_access_after(input real release_ns, input logic core, input logic immediate, input string why);
    first_read_after(release_ns, core, immediate, REG_ID, ID_VALUE, why);
  endtask

  // Read a register until the core answers. ERROR is allowed only while the
  // fabric side may still see the core reset, or for an address phase taken
  // at the first or second edge after hresetn rises, which ahb_cycle checks.
  int first_attempt_edge = 3;
  int first_attempt_outcome = AHB_OKAY;

  task automatic first_read_after(input real release_ns, input logic core, input logic immediate,
                                  input logic [15:0] address, input logic [31:0] expected, input string why);
    logic [31:0] data;
    int outcome;
    real window_ns;
    window_ns = 2.0 * period_ns + 4.0 * HCLK_PERIOD_NS;
    for (int attempt = 0; attempt < 12; attempt++) begin
      ahb_transfer(1'b0, address, 32'h0, immediate && attempt == 0, data, outcome);
      if (attempt == 0) begin
        first_attempt_edge = ahb_last_taken_edge;
        first_attempt_outcome = outcome;
      end
      if (outcome == AHB_ERROR && ahb_last_taken_edge <= 2) continue;
      if (outcome == AHB_OKAY) begin
        if (data !== expected)
          fail($sformatf("%s: read 0x%04h returned 0x%08h with OKAY, expected 0x%08h", why, address, data, expected));
        return;
      end
      if (outcome != AHB_ERROR || !core || ahb_started_ns - release_ns > window_ns) begin
        fail($sformatf("%s: access %0d started %0.1f ns after the release got %s", why, attempt,
                       ahb_started_ns - release_ns, outcome_text(outcome)));
        return;
      end
    end
    fail($sformatf("%s: no access completed after the release", why));
  endtask

  task automatic expect_object(input logic [31:0] position, input int first, input int last, input int lines);
    int area;
    area = (last - first + 1) * lines;
    own_pos[own_tail % 64] = position;
    own_cols[own_tail % 64] = {10'b0, 11'(last), 11'(first)};
    own_area_lines[own_tail % 64] = {16'(area), 4'b0, 12'(lines)};
    own_high[own_tail % 64] = {20'b0, 12'(area)};
    own_tail++;
  endtask

  // Learn an even background, pass one object of three lines across a
  // partition edge, close it with an empty line and expect one eject.
  task automatic object_sequence(input int first, input int last, input logic [31:0] position_base,
                                 input string why);
    logic sent;
    logic [31:0] position;
    pattern_first = -1;
    pattern_last = -1;
    ahb_write(REG_CTRL, 32'h3);
    send_line(1, 16, position_base, '0, PIXELS_PATTERN, 0, sent);
    pattern_first = first;
    pattern_last = last;
    for (int line = 1; line <= 3; line++) begin
      position = position_base + 32'(line * 37);
      send_line(1, 16, position, '0, PIXELS_PATTERN, 0, sent);
      if (!sent) fail($sformatf("%s: object line %0d not sent", why, line));
      if (line == 3) expect_object(position, first, last, 3);
    end
    pattern_first = -1;
    pattern_last = -1;
    send_line(1, 16, position_base + 32'd1000, '0, PIXELS_PATTERN, 0, sent);
    wait_own_ejects(why);
    progress($sformatf("%s: object at columns %0d..%0d ejected", why, first, last));
  endtask

  // background traffic for the mid-traffic resets
  task automatic random_lines(input int count);
    logic sent;
    for (int line = 0; line < count && !traffic_stop; line++) begin
      pattern_first = $urandom % 2048;
      pattern_last = pattern_first + $urandom % 200;
      send_line(1, 16 + $urandom % 40, $urandom, '0, PIXELS_RANDOM, 0, sent);
    end
  endtask

  task automatic random_accesses();
    logic [31:0] data;
    int outcome;
    while (!accesses_stop) begin
      ahb_transfer(1'b0, REG_ID, 32'h0, 1'b0, data, outcome);
      if (outcome == AHB_OKAY && data !== ID_VALUE) fail($sformatf("ID read 0x%08h with OKAY in traffic", data));
      if (outcome == AHB_TIMEOUT) fail("an AHB read timed out in traffic");
      ahb_transfer(1'b0, REG_K_HIGH, 32'h0, 1'b0, data, outcome);
      if (outcome == AHB_OKAY && data[15:0] !== shadow[2][15:0] && data[15:0] !== config_reset[2][15:0])
        fail($sformatf("K_HIGH read 0x%08h with OKAY in traffic", data));
      repeat ($urandom % 8) @(negedge hclk);
    end
  endtask

  // Fill every SRAM window with random words, so that the core reset starts
  // from label and model state that the design never wrote itself.
  task automatic scramble_memories();
    for (int entry = 0; entry < 24; entry++) begin
      ahb_write(16'h4000 + 16'(4 * ($urandom % 256)), $urandom);
      ahb_write(16'h4400 + 16'(4 * ($urandom % 256)), $urandom);
      ahb_write(16'h4800 + 16'(4 * ($urandom % 256)), $urandom);
      ahb_write(16'h5000 + 16'(4 * ($urandom % 512)), $urandom);
      ahb_write(16'h8000 + 16'(4 * ($urandom % 8192)), $urandom);
    end
  endtask

  task automatic core_reset_checks(input string why);
    logic [31:0] status;
    shadow = config_reset;
    check_config(why);
    ahb_read_expect(REG_LINE_COUNT, 32'h0, 32'hFFFF_FFFF);
    ahb_read(REG_STATUS, status);
    if (status[0] || status[1] || status[5:4] != 2'd0)
      fail($sformatf("%s: STATUS reads 0x%08h after the core reset", why, status));
  endtask

  // Make every counter count, with run drops in every partition, then check
  // that a core reset alone returns each one to 0. LABEL_DROPS may stay at 0,
  // because a line keeps at most 248 runs and the labels do not run out.
  task automatic core_reset_counters();
    logic [15:0] address [0:9];
    logic [31:0] mask;
    logic [31:0] value;
    logic [511:0] missing;
    logic sent;
    real release_ns;
    int failed;
    string why;
    why = "core reset after run drops";
    address = '{REG_LINE_COUNT, REG_LABEL_DROPS, REG_EJECT_COUNT, REG_ERR_SOL, REG_ERR_STRAY, REG_ERR_MISSING,
                REG_RUN_DROPS, REG_RUN_DROPS + 16'd4, REG_RUN_DROPS + 16'd8, REG_RUN_DROPS + 16'd12};
    eject_mode = EJECT_LOOSE;

    // learn an even belt, then two lines of runs in every second column
    ahb_write(REG_MIN_AREA, 32'h1);
    ahb_write(REG_CTRL, 32'h3);
    pattern_first = -1;
    pattern_last = -1;
    send_line(1, 16, 32'h7100_0000, '0, PIXELS_PATTERN, 0, sent);
    send_line(1, 16, 32'h7100_0100, '0, PIXELS_STRIPES, 0, sent);
    missing = '0;
    missing[300] = 1'b1;
    send_line(1, 16, 32'h7100_0200, missing, PIXELS_STRIPES, 0, sent);

    // start a line too early, so that its beats are stray, then close the blobs
    send_line(4, 1, 32'h7100_0300, '0, PIXELS_PATTERN, 0, sent);
    send_line(1, 16, 32'h7100_0400, '0, PIXELS_PATTERN, 0, sent);
    wait_quiet(40000, why);

    // read the counters before the reset
    for (int index = 0; index < 10; index++) begin
      mask = (index == 0) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
      ahb_read(address[index], value);
      progress($sformatf("%s: register 0x%03h reads %0d before the reset", why, address[index], value & mask));
      if (index != 1 && (value & mask) == 32'h0)
        fail($sformatf("%s: register 0x%03h did not count, so its reset is not tested", why, address[index]));
    end

    // core reset alone at its minimum length
    reset_pulse(1'b1, 1'b0, RESET_LOW_NS);
    release_ns = $realtime;
    first_access_after(release_ns, 1'b1, 1'b0, why);
    failed = failures;
    core_reset_checks(why);
    for (int index = 0; index < 10; index++) begin
      mask = (index == 0) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
      ahb_read_expect(address[index], 32'h0, mask);
    end
    if (failures == failed) progress($sformatf("%s: every counter reads 0 after the reset", why));
  endtask

  // core reset, alone or with the fabric reset, in mid-traffic
  task automatic mid_traffic_reset(input logic fabric, input logic scramble, input string why);
    real release_ns;
    progress($sformatf("%s: traffic before the reset", why));
    eject_mode = EJECT_LOOSE;
    if (scramble) scramble_memories();
    ahb_write(REG_CTRL, 32'h3);
    traffic_stop = 1'b0;
    accesses_stop = 1'b0;
    fork
      random_lines(8);
      random_accesses();
      begin
        repeat (1200 + $urandom % 1500) @(posedge clk);
        #($urandom % 8000 / 1000.0);
        progress($sformatf("%s: asserted with %0d lines sent, beat %0s, transfer %0s", why, lines_sent,
                           det_valid ? "in flight" : "idle", ahb_busy ? "in flight" : "idle"));
        traffic_stop = 1'b1;
        accesses_stop = 1'b1;
        reset_pulse(1'b1, fabric, RESET_LOW_NS);
        release_ns = $realtime;
      end
    join
    progress($sformatf("%s: released, %0d lines sent so far", why, lines_sent));
    first_access_after(release_ns, 1'b1, 1'b0, why);
    core_reset_checks(why);
    traffic_stop = 1'b0;
    eject_mode = EJECT_OWN;
    object_sequence(500, 530, 32'h5000_0000 + 32'(lines_sent), why);
  endtask

  // fabric reset alone while the core labels an object
  task automatic fabric_reset_in_traffic();
    real release_ns;
    progress("fabric reset in traffic");
    eject_mode = EJECT_OWN;
    write_known_config();
    traffic_stop = 1'b0;
    accesses_stop = 1'b0;
    fork
      object_sequence(1010, 1040, 32'h6000_0000, "fabric reset in traffic");
      begin
        repeat (1300 + $urandom % 500) @(posedge clk);
        fork
          random_accesses();
          begin
            repeat (3 + $urandom % 6) @(posedge hclk);
            #($urandom % 20000 / 1000.0);
            progress($sformatf("fabric reset in traffic: asserted with %0d lines sent, beat %0s, transfer %0s",
                               lines_sent, det_valid ? "in flight" : "idle", ahb_busy ? "in flight" : "idle"));
            accesses_stop = 1'b1;
            reset_pulse(1'b0, 1'b1, RESET_LOW_NS);
            release_ns = $realtime;
          end
        join
        first_access_after(release_ns, 1'b0, 1'b1, "fabric reset in traffic");
      end
    join
    shadow[0] = 32'h1;
    check_config("fabric reset in traffic");
  endtask

  // Start a line in the first clk cycle and an access in the first hclk cycle
  // after the release.
  task automatic first_cycle_after(input logic core, input logic fabric, input string why);
    logic [31:0] value;
    logic [31:0] lines_before;
    real release_ns;
    write_known_config();
    ahb_write(REG_CTRL, 32'h3);
    ahb_read(REG_LINE_COUNT, lines_before);
    ahb_write(REG_ERR_STRAY, 32'h0);
    ahb_write(REG_ERR_SOL, 32'h0);
    pattern_first = -1;
    pattern_last = -1;
    repeat (LINE_SPACING) @(negedge clk);
    while (det_line_ready !== 1'b1) @(negedge clk);
    @(negedge hclk);
    #($urandom % 20000 / 1000.0);
    reset_pulse(core, fabric, RESET_LOW_NS);
    release_ns = $realtime;
    fork
      begin
        first_access_after(release_ns, core, 1'b1, why);
        if (fabric && (first_attempt_edge != 1 || first_attempt_outcome != AHB_ERROR))
          fail($sformatf("%s: the first read was taken at edge %0d after hresetn rose and got %s, %s", why,
                         first_attempt_edge, outcome_text(first_attempt_outcome), "expected edge 1 and ERROR"));
      end
      begin
        protocol_line = 1'b1;
        @(posedge clk);
        @(posedge clk);
        @(negedge clk);
        det_sol = 1'b1;
        @(negedge clk);
        det_sol = 1'b0;
        belt_pos = 32'h7000_0000;
        for (int beat = 0; beat < LINE_BEATS; beat++) begin
          @(negedge clk);
          det_valid = 1'b1;
          for (int lane = 0; lane < 4; lane++) det_data[32 * lane +: 32] = pixel_word(PIXELS_PATTERN, 0, beat, lane);
        end
        @(negedge clk);
        det_valid = 1'b0;
        det_data = '0;
        last_beat_sent = cycle;
        last_sol_sent = cycle - LINE_BEATS - 2;
      end
    join
    wait_quiet(20000, why);

    if (core) begin
      ahb_read_expect(REG_LINE_COUNT, 32'h0, 32'hFFFF_FFFF);
      ahb_read_expect(REG_ERR_STRAY, 32'd512, 32'hFFFF);
      ahb_read_expect(REG_ERR_SOL, 32'd1, 32'hFFFF);
      shadow = config_reset;
    end else begin
      ahb_read_expect(REG_LINE_COUNT, lines_before + 1, 32'hFFFF_FFFF);
      ahb_read_expect(REG_ERR_STRAY, 32'd0, 32'hFFFF);
      ahb_read_expect(REG_ERR_SOL, 32'd0, 32'hFFFF);
      shadow[0] = 32'h1;
    end
    check_config(why);
    progress($sformatf("%s: line start and access in the first cycle after the release checked", why));
  endtask

  // Assert a reset at each point of one transfer in turn.
  real read_ns = 0.0;
  real write_ns = 0.0;

  task automatic sweep_point(input logic core, input logic fabric, input logic write, input real offset_ns,
                             input int point);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] target;
    logic [31:0] settled;
    int outcome;
    real release_ns;
    logic after_release;
    string why;
    why = $sformatf("%s %s at +%0.1f ns", reset_name(core, fabric), direction_name(write), offset_ns);
    held = shadow[VAR_INIT_INDEX];
    target = 32'hA500_0000 | 32'(point);

    @(negedge hclk);
    fork
      ahb_transfer(write, REG_VAR_INIT, target, 1'b0, data, outcome);
      begin
        #(offset_ns);
        reset_pulse(core, fabric, RESET_LOW_NS);
        release_ns = $realtime;
      end
    join
    after_release = (ahb_started_ns >= release_ns);
    settled = core ? config_reset[VAR_INIT_INDEX] : held;

    // A transfer held back by the fabric reset starts in the first cycle after
    // the release, so the slave still in reset refuses it (checked in ahb_cycle).
    if (outcome == AHB_TIMEOUT) fail($sformatf("%s: the transfer timed out", why));
    if (outcome == AHB_ABORTED && !fabric) fail($sformatf("%s: aborted without a fabric reset", why));
    if (after_release) begin
      if (outcome == AHB_ERROR && ahb_last_taken_edge > 2 &&
          (!core || ahb_started_ns - release_ns > 2.0 * period_ns + 4.0 * HCLK_PERIOD_NS))
        fail($sformatf("%s: access started %0.1f ns after the release got ERROR", why, ahb_started_ns - release_ns));
      if (outcome == AHB_OKAY && !write && data !== settled)
        fail($sformatf("%s: read after the release returned 0x%08h, expected 0x%08h", why, data, settled));
      if (outcome == AHB_OKAY && write) settled = target;
    end else if (outcome == AHB_OKAY && !write && data !== held) begin
      fail($sformatf("%s: read returned 0x%08h with OKAY, the register held 0x%08h", why, data, held));
    end

    // first access after the release, then the register file
    first_access_after(release_ns, core, 1'b0, why);
    if (core) shadow = config_reset;
    ahb_read(REG_VAR_INIT, value);
    if (value !== settled && !(write && !core && !after_release && value === target))
      fail($sformatf("%s: VAR_INIT reads 0x%08h, expected 0x%08h%s", why, value, settled,
                     (write && !core && !after_release) ? $sformatf(" or 0x%08h", target) : ""));
    shadow[VAR_INIT_INDEX] = value;
    check_config(why);
    if (core) write_known_config();
  endtask

  task automatic reset_sweep();
    logic [31:0] data;
    int outcome;
    int points;
    real span_ns;

    // measure one undisturbed read and write
    write_known_config();
    ahb_transfer(1'b0, REG_VAR_INIT, 32'h0, 1'b0, data, outcome);
    read_ns = ahb_finished_ns - ahb_started_ns;
    ahb_transfer(1'b1, REG_VAR_INIT, config_known[VAR_INIT_INDEX], 1'b0, data, outcome);
    write_ns = ahb_finished_ns - ahb_started_ns;
    progress($sformatf("sweep: read takes %0.1f ns, write %0.1f ns", read_ns, write_ns));

    for (int kind = 1; kind <= 3; kind++) begin
      for (int direction = 0; direction <= 1; direction++) begin
        span_ns = HCLK_PERIOD_NS + (direction == 1 ? write_ns : read_ns) + 2.0 * HCLK_PERIOD_NS;
        points = 0;
        while (5.0 + SWEEP_STEP_NS * points <= span_ns) begin
          sweep_point(kind[0], kind[1], direction[0], 5.0 + SWEEP_STEP_NS * points, points);
          points++;
        end
        progress($sformatf("sweep %s %s: %0d reset points", reset_name(kind[0], kind[1]),
                           direction_name(direction[0]), points));
      end
    end
  endtask

  // fabric reset while a bank write waits for the line in flight
  task automatic fabric_reset_held_window();
    logic [31:0] original;
    logic [31:0] target;
    logic [31:0] data;
    logic [511:0] missing;
    logic sent;
    int outcome;
    real release_ns;
    string why;
    why = "fabric reset during a held bank write";
    original = 32'h0001_2345;
    target = 32'h00AB_CDEF;

    // Column 100 is missing from the learn line, so only the write can change it.
    ahb_write(HELD_WORD, original);
    ahb_write(REG_CTRL, 32'h3);
    missing = '0;
    missing[100] = 1'b1;
    pattern_first = -1;
    pattern_last = -1;
    fork
      send_line(1, 16, 32'h4000_0000, missing, PIXELS_PATTERN, 0, sent);
      begin
        while (det_valid !== 1'b1) @(negedge clk);
        repeat (40) @(negedge clk);
        fork
          ahb_transfer(1'b1, HELD_WORD, target, 1'b0, data, outcome);
          begin
            #(1000.0);
            progress($sformatf("%s: asserted with the write %0s", why, ahb_busy ? "waiting" : "done"));
            reset_pulse(1'b0, 1'b1, RESET_LOW_NS);
            release_ns = $realtime;
          end
        join
        if (outcome != AHB_ABORTED)
          fail($sformatf("%s: the held write ended with %s", why, outcome_text(outcome)));
        first_access_after(release_ns, 1'b0, 1'b1, why);
      end
    join
    wait_quiet(20000, why);

    ahb_read(HELD_WORD, data);
    if (data !== original && data !== target)
      fail($sformatf("%s: the word reads 0x%08h, expected 0x%08h or 0x%08h", why, data, original, target));
    progress($sformatf("%s: the word reads 0x%08h, the next access completed normally", why, data));
    shadow[0] = 32'h1;
    check_config(why);
  endtask

  // Reset the core with clk stopped, as at power-up, so that the synchronizer
  // sees no edge while rst_n is low. Line starts at the second and third
  // edges after the release must count once, from the third.
  task automatic core_reset_clock_stopped();
    string why;
    why = "core reset with clk stopped";
    protocol_line = 1'b1;
    @(negedge clk);
    clk_hold = 1'b1;
    #(20.0);
    rst_n = 1'b0;
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    #(20.0);
    clk_hold = 1'b0;
    @(posedge clk);
    @(negedge clk);
    det_sol = 1'b1;
    @(negedge clk);
    @(negedge clk);
    det_sol = 1'b0;
    repeat (64) @(negedge clk);
    first_access_after($realtime, 1'b1, 1'b0, why);
    ahb_read_expect(REG_ERR_SOL, 32'd1, 32'hFFFF);
    shadow = config_reset;
    check_config(why);
    progress($sformatf("%s: the line start at the second edge was ignored, the one at the third counted", why));
  endtask

  // Reset the fabric side with hclk stopped, then hold a write address phase
  // from before the first edge, which the slave takes and refuses. The ERROR
  // keeps HREADY low at the second edge, and the bench then cancels the phase.
  task automatic fabric_reset_clock_stopped();
    logic [31:0] value;
    int failed;
    string why;
    why = "fabric reset with hclk stopped";
    write_known_config();
    failed = failures;
    @(negedge hclk);
    hclk_hold = 1'b1;
    #(20.0);
    hresetn = 1'b0;
    #(RESET_LOW_NS);
    hresetn = 1'b1;
    #(10.0);
    cfg_hsel = 1'b1;
    cfg_htrans = 2'b10;
    cfg_haddr = REG_VAR_INIT;
    cfg_hwrite = 1'b1;
    cfg_hsize = 3'd2;
    #(10.0);
    hclk_hold = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    cfg_hwdata = 32'hDEAD_0000;
    if (cfg_hreadyout !== 1'b0 || cfg_hresp !== 1'b1)
      fail($sformatf("%s: the write taken at the first edge got ready %b response %b in its first cycle, %s", why,
                     cfg_hreadyout, cfg_hresp, "expected ready 0 and ERROR"));
    @(negedge hclk);
    bus_idle();
    if (cfg_hreadyout !== 1'b1 || cfg_hresp !== 1'b1)
      fail($sformatf("%s: the write got ready %b response %b in its second cycle, expected ready 1 and ERROR", why,
                     cfg_hreadyout, cfg_hresp));
    ahb_read(REG_VAR_INIT, value);
    if (value !== shadow[VAR_INIT_INDEX])
      fail($sformatf("%s: VAR_INIT reads 0x%08h, so the refused write was performed", why, value));
    check_config(why);
    if (failures == failed)
      progress($sformatf("%s: the write at the first edge got the two-cycle ERROR and was not performed", why));
  endtask

  // Hold hresetn low with hclk running and release it 1 ns after a rising edge.
  task automatic fabric_reset_to_edge(input string why);
    real low_ns;
    int checked;
    @(negedge hclk);
    hresetn = 1'b0;
    low_ns = $realtime;
    checked = reset_cycles_checked;
    @(posedge hclk);
    while ($realtime - low_ns < RESET_LOW_NS) @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    if (reset_cycles_checked - checked < 4)
      fail($sformatf("%s: ready and response checked in %0d cycles of the reset", why, reset_cycles_checked - checked));
    progress($sformatf("%s: hresetn low for %0.1f ns, %0d cycles checked for ready from the first edge and OKAY %s",
                       why, $realtime - low_ns, reset_cycles_checked - checked, "from the second"));
  endtask

  // Follow one data phase to its end and check the two-cycle ERROR.
  task automatic expect_refusal(input string what, input string why);
    logic [1:0] first_cycle;
    int cycles;
    cycles = 0;
    do begin
      @(negedge hclk);
      cycles++;
      if (cycles == 1) first_cycle = {cfg_hreadyout, cfg_hresp};
    end while (cfg_hreadyout !== 1'b1 && cycles < 8);
    if (cycles != 2 || first_cycle !== 2'b01 || cfg_hresp !== 1'b1)
      fail($sformatf("%s: %s ended after %0d cycles with %s and data 0x%08h (ready %b response %b in the first cycle)",
                     why, what, cycles, response_text(cfg_hresp), cfg_hrdata, first_cycle[1], first_cycle[0]));
    else
      progress($sformatf("%s: %s got the two-cycle ERROR", why, what));
  endtask

  // Drive a read of ID and check that the next edge, counted from the release, takes it.
  task automatic read_id_at_edge(input int expected_edge, input string why);
    longint taken_before;
    taken_before = ahb_taken_count;
    cfg_hsel = 1'b1;
    cfg_htrans = 2'b10;
    cfg_haddr = REG_ID;
    cfg_hwrite = 1'b0;
    cfg_hsize = 3'd2;
    @(posedge hclk);
    #(1.0);
    if (ahb_taken_count != taken_before + 1 || ahb_taken_edge != expected_edge)
      fail($sformatf("%s: the read of ID was not taken at edge %0d after the release", why, expected_edge));
  endtask

  // Run transfers at the first and second edges after hresetn rises. A read
  // of ID is taken at the first edge and a write of K_LOW is held behind it.
  // Both edges refuse, so the write waits for HREADY and is then served.
  task automatic fabric_release_transfers();
    logic [31:0] value;
    longint taken_before;
    int write_edge;
    logic response;
    int failed;
    string why;
    why = "transfers at the hresetn release";
    write_known_config();
    failed = failures;

    // read at the first edge, write behind it
    fabric_reset_to_edge(why);
    read_id_at_edge(1, why);
    taken_before = ahb_taken_count;
    cfg_haddr = REG_K_LOW;
    cfg_hwrite = 1'b1;
    expect_refusal("the read of ID taken at the first edge", why);

    // The edge that ends the read takes the write.
    @(posedge hclk);
    #(1.0);
    write_edge = ahb_taken_count != taken_before ? ahb_taken_edge : 0;
    bus_idle();
    cfg_hwdata = 32'h0000_1010;
    @(negedge hclk);
    while (cfg_hreadyout !== 1'b1) @(negedge hclk);
    if (write_edge != 3 || cfg_hresp !== 1'b0)
      fail($sformatf("%s: the write of K_LOW was taken at edge %0d after the release and ended with %s, %s", why,
                     write_edge, response_text(cfg_hresp), "expected edge 3 and OKAY"));
    response = cfg_hresp;
    ahb_read(REG_K_LOW, value);
    if (value[15:0] !== 16'h1010)
      fail($sformatf("%s: K_LOW reads 0x%08h after the write of 0x00001010 ended with %s", why, value,
                     response_text(response)));
    else
      progress($sformatf("%s: the write held behind the refused read was taken at edge 3 and served", why));
    shadow[K_LOW_INDEX] = value;
    check_config(why);

    // read at the second edge, the first idle
    fabric_reset_to_edge(why);
    @(posedge hclk);
    #(1.0);
    read_id_at_edge(2, why);
    bus_idle();
    expect_refusal("the read of ID taken at the second edge", why);
    ahb_read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    if (failures == failed) progress($sformatf("%s: the next read returned ID", why));
  endtask

  task automatic reset_tests();
    predict_uncertain = 1'b1;
    mid_traffic_reset(1'b0, 1'b1, "core reset from a random state");
    fabric_reset_in_traffic();
    fabric_reset_held_window();
    mid_traffic_reset(1'b1, 1'b0, "both resets in traffic");
    first_cycle_after(1'b1, 1'b0, "first cycle after rst_n");
    first_cycle_after(1'b0, 1'b1, "first cycle after hresetn");
    first_cycle_after(1'b1, 1'b1, "first cycle after both");
    reset_sweep();
    core_reset_clock_stopped();
    fabric_reset_clock_stopped();
    fabric_release_transfers();
    progress($sformatf("%0d transfers of the master taken at the first or second edge after hresetn rose",
                       ahb_refusals_checked));
  endtask

endmodule
