// Blob labeler

module top_label (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  mq_valid,
    input  wire [3:0]  mq_eol,
    input  wire [35:0] mq_start,
    input  wire [35:0] mq_end,
    input  wire [39:0] mq_high,
    input  wire        idle_flush,
    input  wire [15:0] cfg_min_area,
    input  wire        win_req,
    input  wire        win_write,
    input  wire [1:0]  win_sel,
    input  wire [8:0]  win_word,
    input  wire [31:0] win_wdata,
    output reg  [3:0]  mq_pop,
    output reg         line_retire,
    output reg         belt_pop,
    output reg         ej_push,
    output reg  [10:0] ej_col_first,
    output reg  [10:0] ej_col_last,
    output reg  [15:0] ej_area,
    output reg  [11:0] ej_lines,
    output reg  [11:0] ej_high,
    output reg         label_drop,
    output wire        busy,
    output reg         idle_closing,
    output reg         win_ack,
    output reg  [31:0] win_rdata
);

    localparam [2:0] S_IDLE = 3'd0;
    localparam [2:0] S_RUN = 3'd1;
    localparam [2:0] S_PICK = 3'd2;
    localparam [2:0] S_EDGE = 3'd3;
    localparam [2:0] S_PARTS = 3'd4;
    localparam [2:0] S_FLAT = 3'd5;
    localparam [2:0] S_CLOSE = 3'd6;
    localparam [2:0] S_WINDOW = 3'd7;

    localparam [1:0] WIN_RUNS_A = 2'd0;
    localparam [1:0] WIN_RUNS_B = 2'd1;
    localparam [1:0] WIN_UF = 2'd2;
    localparam [1:0] WIN_BLOBS = 2'd3;

    wire gclk;

    // Sequencer
    reg  [2:0]   state;
    reg          eol_real;
    reg  [3:0]   edge_cursor;
    reg  [1:0]   part_region;
    reg  [7:0]   edge_label;
    reg  [1:0]   rr_last;
    reg  [1:0]   win_wait;
    reg          tail;

    // Run lists
    reg          cur_is_b;
    reg  [23:0]  cur_count;
    reg  [3:0]   cur_first;
    reg  [3:0]   cur_last;
    reg  [3:0]   cur_full;
    reg  [23:0]  prev_count;
    reg  [3:0]   prev_first;
    reg  [3:0]   prev_last;
    reg  [3:0]   prev_full;
    reg  [27:0]  next_slot;

    // Flattened entry, written a cycle after its read
    reg          flat_write;
    reg  [7:0]   flat_address;
    reg  [7:0]   flat_root;
    reg  [8:0]   flat_first;
    reg  [8:0]   flat_last;

    // Edge runs of the line
    reg  [3:0]   left_valid;
    reg  [35:0]  left_last;
    reg  [39:0]  left_high;
    reg  [3:0]   right_valid;
    reg  [35:0]  right_first;
    reg  [39:0]  right_high;

    // Label state
    reg  [255:0] in_use;
    reg  [255:0] demoted;
    reg          demote_pending;
    reg  [7:0]   demote_label;
    reg  [7:0]   demote_root;
    reg          free_found;
    reg  [7:0]   free_label;
    reg  [11:0]  line_number;
    reg  [11:0]  prev_line_number;
    reg          prev_real;
    reg          joined;

    // List scan
    reg          scan_on;
    reg          scan_b;
    reg  [1:0]   scan_region;
    reg  [6:0]   scan_from;
    reg  [1:0]   scan_end_region;
    reg  [5:0]   scan_end_slot;
    reg  [10:0]  job_first;
    reg  [10:0]  job_last;
    reg          job_end_seen;
    reg          s1_valid;
    reg          s1_end;
    reg          s1_b;
    reg  [1:0]   s1_region;
    reg  [5:0]   s1_slot;
    reg          s2_valid;
    reg          s2_end;
    reg  [1:0]   s2_region;
    reg  [5:0]   s2_slot;

    // Root collection
    reg          have_root;
    reg  [7:0]   root_label;
    reg  [63:0]  acc;
    reg  [1:0]   run_region;
    reg  [8:0]   run_first;
    reg  [8:0]   run_last;
    reg          uf_pending;
    reg          uf_ready;
    reg          blob_pending;
    reg          blob_ready;
    reg          merge_pending;
    reg          blob_merge;
    reg  [7:0]   close_label;
    reg          kept_valid;
    reg  [7:0]   kept_label;

    // Memory read data, registered at the macro pins
    wire [31:0]  runs_a_rdata;
    wire [31:0]  runs_b_rdata;
    wire [15:0]  uf_rdata;
    wire [63:0]  blob_rdata;
    reg  [31:0]  runs_q;
    reg  [15:0]  entry_high_hot;
    reg  [15:0]  entry_low_hot;
    reg  [15:0]  uf_q;
    reg  [63:0]  blob_q;

    // Clock gate
    wire active = (|mq_valid) | win_req | (idle_flush & prev_real) | (state != S_IDLE);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (active | tail),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    assign busy = state != S_IDLE;

    // Lowest free label, one cycle behind in_use
    wire       first_free_found;
    wire [7:0] first_free_label;

    label_first_free u_first_free (
        .in_use (in_use),
        .found  (first_free_found),
        .label  (first_free_label)
    );

    // Blob accumulation
    wire [63:0] merged;

    label_blob_merge u_merge (
        .blob_a      (acc[61:0]),
        .blob_b      (blob_q[61:0]),
        .line_number (line_number),
        .merged      (merged)
    );

    // Joined edge run at the cursor, registered before use
    wire        next_found;
    wire [1:0]  next_first_region;
    wire [1:0]  next_last_region;
    wire        next_from_right;
    wire [10:0] next_col_first;
    wire [10:0] next_col_last;
    wire [11:0] next_high;
    wire [3:0]  next_cursor;
    reg         group_ready;
    reg         group_found;
    reg  [1:0]  group_first_region;
    reg  [1:0]  group_last_region;
    reg         group_from_right;
    reg  [10:0] group_col_first;
    reg  [10:0] group_col_last;
    reg  [11:0] group_high;
    reg  [3:0]  group_next;

    label_edge_group u_edge_group (
        .cursor       (edge_cursor),
        .left_valid   (left_valid),
        .left_last    (left_last),
        .left_high    (left_high),
        .right_valid  (right_valid),
        .right_first  (right_first),
        .right_high   (right_high),
        .found        (next_found),
        .first_region (next_first_region),
        .last_region  (next_last_region),
        .from_right   (next_from_right),
        .col_first    (next_col_first),
        .col_last     (next_col_last),
        .high         (next_high),
        .next_cursor  (next_cursor)
    );

    always @(posedge gclk) begin
        group_found <= next_found;
        group_first_region <= next_first_region;
        group_last_region <= next_last_region;
        group_from_right <= next_from_right;
        group_col_first <= next_col_first;
        group_col_last <= next_col_last;
        group_high <= next_high;
        group_next <= next_cursor;
    end

    // First listed slot at or after a position: slot 0, slots 1 to count, slot 63, or 64 for none
    function [6:0] first_slot;
        input [6:0] from;
        input [5:0] count;
        input       has_first;
        input       has_last;
        begin
            if (from == 7'd0 && has_first)
                first_slot = 7'd0;
            else if (from <= {1'b0, count} && count != 6'd0)
                first_slot = (from == 7'd0) ? 7'd1 : from;
            else if (from <= 7'd63 && has_last)
                first_slot = 7'd63;
            else
                first_slot = 7'd64;
        end
    endfunction

    // Queue arbitration, round robin over heads that hold a run
    wire [3:0] run_heads = mq_valid & ~mq_eol;
    wire       eol_ready = &(mq_valid & mq_eol);
    reg  [1:0] pick;
    reg        pick_found;
    reg  [1:0] candidate;
    integer    step;

    always @* begin
        pick = rr_last;
        pick_found = 1'b0;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = rr_last + step[1:0];
            if (run_heads[candidate]) begin
                pick = candidate;
                pick_found = 1'b1;
            end
        end
    end

    // Register the chosen head and its first listed slot a cycle ahead of the pop.
    // They are stale for one cycle after a pop or a line switch, so no run is taken then.
    reg        next_pick_found;
    reg  [1:0] next_pick;
    reg  [8:0] head_first;
    reg  [8:0] head_last;
    reg  [9:0] head_high;
    reg        head_edge;
    reg  [6:0] head_slot;
    reg        pick_stale;
    wire [6:0] pick_from = next_slot[7*pick +: 7];
    wire [6:0] pick_slot = first_slot(pick_from, prev_count[6*pick +: 6], prev_first[pick], prev_last[pick]);

    always @(posedge gclk) begin
        next_pick <= pick;
        head_first <= mq_start[9*pick +: 9];
        head_last <= mq_end[9*pick +: 9];
        head_high <= mq_high[10*pick +: 10];
        head_edge <= (mq_start[9*pick +: 9] == 9'd0) | (mq_end[9*pick +: 9] == 9'd511);
        head_slot <= pick_slot;
    end

    // Entry at the end of the list read pipeline
    wire [25:0] entry = runs_q[25:0];
    wire [8:0]  entry_first = entry[8:0];
    wire [8:0]  entry_last = entry[17:9];
    wire [7:0]  entry_label = entry[25:18];
    wire [11:0] entry_col_first = {1'b0, s2_region, entry_first};
    wire [11:0] entry_col_last = {1'b0, s2_region, entry_last};
    wire        entry_left = (entry_col_last + 12'd1) < {1'b0, job_first};
    wire        entry_beyond = entry_col_first > ({1'b0, job_last} + 12'd1);
    wire        entry_here = s2_valid & ~s2_end;
    wire        entry_in_use;

    // In-use flag of the entry's label, selected by its nibbles decoded ahead of the register at the macro pins
    label_flag_select u_in_use_select (
        .flags    (in_use),
        .high_hot (entry_high_hot),
        .low_hot  (entry_low_hot),
        .flag     (entry_in_use)
    );

    // Root of the entry's label, from the map of every label's root.
    // The map takes a union a cycle after it, so in that cycle it may still give the label that the union
    // demoted. Such a root stands for the run's own root (see the union below), and is used as it stands.
    wire [7:0]  entry_root;
    wire        entry_demoted = entry_root != entry_label;
    wire        parity = line_number[0];

    // Modes of the list walk
    wire mode_join = (state == S_RUN) | (state == S_EDGE);
    wire mode_flat = state == S_FLAT;
    wire mode_close = state == S_CLOSE;

    // Scan events
    wire beyond_now = mode_join & entry_here & entry_beyond;
    wire end_now = (s2_valid & s2_end) | beyond_now;
    wire job_done = job_end_seen | end_now;
    wire entry_joins = mode_join & entry_here & ~entry_left & ~entry_beyond;
    wire skip_now = (state == S_RUN) & entry_here & entry_left;

    // Closing walk
    wire close_begin = mode_close & entry_here & entry_in_use & ~(kept_valid & (kept_label == entry_label));
    wire close_check = mode_close & uf_ready;
    wire close_keep = close_check & (uf_q[8] == parity);
    wire close_fetch = close_check & ~close_keep;
    wire close_done = mode_close & blob_ready;
    wire eject_now = close_done & (blob_q[15:0] >= cfg_min_area);

    wire stall = close_begin;
    wire kill = stall | beyond_now;
    wire resume = close_keep | close_done;

    // Roots found for the run being labeled.
    // A demotion is pending only in the cycle after a union of the same run, whose root is then its lower
    // root, so a root found equal to the pending demoted label is the run's own root, and needs no union.
    // Any root that starts a union or a run is therefore current, and the two compares run side by side.
    wire       root_now = entry_joins;
    wire       root_stale = demote_pending & (entry_root == demote_label);
    wire       root_new = root_now & ~have_root;
    wire       root_other = root_now & have_root & (entry_root != root_label) & ~root_stale;
    wire [7:0] union_high = (entry_root > root_label) ? entry_root : root_label;
    wire [7:0] union_low = (entry_root > root_label) ? root_label : entry_root;
    wire       uf_fetch = close_begin;

    // Fetch the blob word of every joined entry's root, and merge only that of a new root or a union.
    // The fetch then waits for no root compare. A fetch of the run's own root is dropped when it returns.
    wire       blob_fetch = entry_joins | close_fetch;

    // Complete a run from the registered end of its scan, to keep the list compare out of the next pop
    wire        final_now = mode_join & job_end_seen & ~blob_pending;
    wire        final_ok = have_root | free_found;
    wire [7:0]  final_label = have_root ? root_label : free_label;
    wire [63:0] final_blob = blob_merge ? merged : acc;
    wire        label_take = final_now & ~have_root & free_found;
    wire        store_now = final_now & final_ok;
    wire        flat_found = mode_flat & entry_here & entry_demoted;
    wire        flat_end = mode_flat & job_done;
    wire        close_end = mode_close & job_done;

    // Roots of all labels, made current a cycle after each union and reset by the flattening.
    // No union is pending while the current list is flattened, because the last one comes at least five
    // cycles before the flattening's first entry, after the end of its run and the edge steps.
    // The map's own clock gates take the free clock, because the tree builder puts a gate behind the
    // labeler's gate on one tree with the SRAM clock pins.
    label_root_map u_roots (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .restore     (flat_end),
        .demote      (demote_pending),
        .high        (demote_label),
        .low         (demote_root),
        .high_hot    (entry_high_hot),
        .low_hot     (entry_low_hot),
        .root        (entry_root)
    );

    // Work taken from the queues
    wire idle_ready = (state == S_IDLE) & ~win_req;
    wire chain_ready = (state == S_RUN) & final_now & ~win_req;
    wire take_run = (idle_ready | chain_ready) & next_pick_found & ~pick_stale;
    wire start_run = take_run & ~head_edge;
    wire take_edge = take_run & head_edge;
    wire take_eol = idle_ready & eol_ready;
    wire take_flush = idle_ready & ~(|mq_valid) & idle_flush & prev_real;
    wire win_start = (state == S_IDLE) & win_req;

    // End-of-line steps
    wire pick_state = (state == S_PICK) & group_ready;
    wire start_edge = pick_state & group_found & (group_high != 12'd0);
    wire edges_done = pick_state & ~group_found;
    wire start_flat = edges_done & joined;
    wire start_close = (edges_done & ~joined) | flat_end;
    wire parts_state = state == S_PARTS;
    wire parts_last = parts_state & (part_region == group_last_region);

    // Joined run parts: diagonal neighbours across the outer partition edges
    wire [1:0] left_neighbour = group_first_region - 2'd1;
    wire [1:0] right_neighbour = group_last_region + 2'd1;
    wire       left_diagonal = ~group_from_right & (group_first_region != 2'd0) & (prev_last[left_neighbour] | prev_full[left_neighbour]);
    wire       right_diagonal = (group_col_last[8:0] == 9'd511) & (group_last_region != 2'd3) & prev_first[right_neighbour];

    // Job start
    reg        start_job;
    reg [1:0]  start_region;
    reg [6:0]  start_from;
    reg [1:0]  start_end_region;
    reg [5:0]  start_end_slot;
    reg        start_current;

    always @* begin
        start_job = start_run | start_edge | start_flat | start_close;
        start_region = 2'd0;
        start_from = 7'd0;
        start_end_region = 2'd3;
        start_end_slot = 6'd63;
        start_current = start_flat;
        if (start_run) begin
            start_region = next_pick;
            start_from = head_slot;
            start_end_region = next_pick;
        end else if (start_edge) begin
            if (left_diagonal) begin
                start_region = left_neighbour;
                start_from = prev_last[left_neighbour] ? 7'd63 : 7'd0;
            end else begin
                start_region = group_first_region;
                start_from = group_from_right ? next_slot[7*group_first_region +: 7] : 7'd0;
            end
            if (right_diagonal) begin
                start_end_region = right_neighbour;
                start_end_slot = 6'd0;
            end else begin
                start_end_region = group_last_region;
            end
        end
    end

    // List read issue. A run reads from its pop cycle, other jobs from the cycle after their start.
    // The read enable does not wait for a kill, because a killed read is simply dropped.
    wire        issue_on = start_run | scan_on;
    wire        issue_go = start_run | (scan_on & ~kill);
    wire [1:0]  issue_region = start_run ? start_region : scan_region;
    wire [6:0]  issue_from = scan_from;
    wire [1:0]  issue_end_region = start_run ? start_end_region : scan_end_region;
    wire [5:0]  issue_end_slot = start_run ? start_end_slot : scan_end_slot;
    wire        issue_current = ~start_run & (scan_b == cur_is_b);
    wire        issue_b = issue_current ? cur_is_b : ~cur_is_b;
    wire        start_b = start_current ? cur_is_b : ~cur_is_b;
    wire [5:0]  issue_count = issue_current ? cur_count[6*issue_region +: 6] : prev_count[6*issue_region +: 6];
    wire        issue_has_first = issue_current ? cur_first[issue_region] : prev_first[issue_region];
    wire        issue_has_last = issue_current ? cur_last[issue_region] : prev_last[issue_region];
    wire [6:0]  issue_slot = start_run ? head_slot : first_slot(issue_from, issue_count, issue_has_first, issue_has_last);
    wire [5:0]  issue_limit = (issue_region == issue_end_region) ? issue_end_slot : 6'd63;
    wire        issue_hit = ~issue_slot[6] & (issue_slot[5:0] <= issue_limit);
    wire        issue_more = issue_region != issue_end_region;
    wire        list_read = issue_on & issue_hit;

    // Current list writes
    wire [5:0]  run_slot = cur_count[6*run_region +: 6] + 6'd1;
    wire        part_right = (part_region == group_first_region) & group_from_right;
    wire [8:0]  part_first = (part_region == group_first_region) ? group_col_first[8:0] : 9'd0;
    wire [8:0]  part_last = (part_region == group_last_region) ? group_col_last[8:0] : 9'd511;
    wire        run_store = (state == S_RUN) & store_now;
    wire        list_write = run_store | parts_state | flat_write;
    reg  [7:0]  list_write_addr;
    reg  [31:0] list_write_data;

    always @* begin
        if (flat_write) begin
            list_write_addr = flat_address;
            list_write_data = {6'd0, flat_root, flat_last, flat_first};
        end else if (parts_state) begin
            list_write_addr = {part_region, part_right ? 6'd63 : 6'd0};
            list_write_data = {6'd0, edge_label, part_last, part_first};
        end else begin
            list_write_addr = {run_region, run_slot};
            list_write_data = {6'd0, final_label, run_last, run_first};
        end
    end

    // Window accesses
    wire win_runs_a = win_sel == WIN_RUNS_A;
    wire win_runs_b = win_sel == WIN_RUNS_B;
    wire win_uf = win_sel == WIN_UF;
    wire win_blobs = win_sel == WIN_BLOBS;
    wire win_read = win_start & ~win_write;
    wire win_store = win_start & win_write;

    // Run list macros
    wire runs_a_read = (list_read & ~issue_b) | (win_read & win_runs_a);
    wire runs_b_read = (list_read & issue_b) | (win_read & win_runs_b);
    wire runs_a_write = (list_write & ~cur_is_b) | (win_store & win_runs_a);
    wire runs_b_write = (list_write & cur_is_b) | (win_store & win_runs_b);
    wire [7:0] list_read_addr = win_start ? win_word[7:0] : {issue_region, issue_slot[5:0]};
    wire [7:0] runs_write_addr = win_start ? win_word[7:0] : list_write_addr;
    wire [31:0] runs_write_data = win_start ? win_wdata : list_write_data;

    sram_2p_256x32 u_runs_a (
        .clk     (gclk),
        .a_en    (runs_a_read),
        .a_addr  (list_read_addr),
        .a_rdata (runs_a_rdata),
        .b_en    (runs_a_write),
        .b_addr  (runs_write_addr),
        .b_wdata (runs_write_data)
    );

    sram_2p_256x32 u_runs_b (
        .clk     (gclk),
        .a_en    (runs_b_read),
        .a_addr  (list_read_addr),
        .a_rdata (runs_b_rdata),
        .b_en    (runs_b_write),
        .b_addr  (runs_write_addr),
        .b_wdata (runs_write_data)
    );

    // Union-find macro
    wire        uf_read = uf_fetch | (win_read & win_uf);
    reg  [7:0]  uf_read_addr;
    // Write a union into u_uf in the cycle after it, from the registers that the root map takes it from.
    // A run ends at least two cycles after its last union, and a window access waits for the labeler, so
    // the write never meets the store of a run's label or a window write.
    wire        uf_write = demote_pending | store_now | (win_store & win_uf);
    reg  [7:0]  uf_write_addr;
    reg  [15:0] uf_write_data;

    always @* begin
        if (win_start)
            uf_read_addr = win_word[7:0];
        else
            uf_read_addr = entry_label;
    end

    always @* begin
        if (win_start) begin
            uf_write_addr = win_word[7:0];
            uf_write_data = win_wdata[15:0];
        end else if (store_now) begin
            uf_write_addr = final_label;
            uf_write_data = {7'd0, parity, final_label};
        end else begin
            uf_write_addr = demote_label;
            uf_write_data = {7'd0, parity, demote_root};
        end
    end

    sram_2p_256x16 u_uf (
        .clk     (gclk),
        .a_en    (uf_read),
        .a_addr  (uf_read_addr),
        .a_rdata (uf_rdata),
        .b_en    (uf_write),
        .b_addr  (uf_write_addr),
        .b_wdata (uf_write_data)
    );

    // Blob table macro
    wire        blob_en = blob_fetch | store_now | (win_start & win_blobs);
    wire        blob_write = store_now | (win_store & win_blobs);
    reg  [7:0]  blob_addr;
    wire [63:0] blob_wdata = win_start ? {win_wdata, win_wdata} : final_blob;
    wire [63:0] blob_half = win_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    wire [63:0] blob_wmask = win_start ? blob_half : {64{1'b1}};

    always @* begin
        if (win_start)
            blob_addr = win_word[8:1];
        else if (store_now)
            blob_addr = final_label;
        else if (close_fetch)
            blob_addr = close_label;
        else
            blob_addr = entry_root;
    end

    sram_1p_256x64 u_blobs (
        .clk   (gclk),
        .en    (blob_en),
        .write (blob_write),
        .addr  (blob_addr),
        .wdata (blob_wdata),
        .wmask (blob_wmask),
        .rdata (blob_rdata)
    );

    // Register read data at the macro pins, the list word from the macro that was read
    wire        runs_b_q_sel = (state == S_WINDOW) ? win_runs_b : s1_b;
    wire [31:0] runs_rdata = runs_b_q_sel ? runs_b_rdata : runs_a_rdata;

    always @(posedge gclk) begin
        runs_q <= runs_rdata;
        entry_high_hot <= 16'd1 << runs_rdata[25:22];
        entry_low_hot <= 16'd1 << runs_rdata[21:18];
        uf_q <= uf_rdata;
        blob_q <= blob_rdata;
    end

    // Queue pops
    always @* begin
        if (take_eol)
            mq_pop = 4'hf;
        else if (take_run)
            mq_pop = 4'd1 << next_pick;
        else
            mq_pop = 4'd0;
    end

    // Sequencer
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            eol_real <= 1'b0;
            edge_cursor <= 4'd0;
            part_region <= 2'd0;
            rr_last <= 2'd3;
            win_wait <= 2'd0;
            group_ready <= 1'b0;
            tail <= 1'b0;
        end else begin
            tail <= active;
            if (take_run)
                rr_last <= next_pick;
            if (parts_state)
                part_region <= part_region + 2'd1;
            case (state)
                S_IDLE: begin
                    if (win_start) begin
                        state <= S_WINDOW;
                        win_wait <= win_write ? 2'd0 : 2'd2;
                    end else if (start_run) begin
                        state <= S_RUN;
                    end else if (take_eol || take_flush) begin
                        state <= S_PICK;
                        eol_real <= take_eol;
                        edge_cursor <= 4'd0;
                    end
                end
                S_RUN: begin
                    if (final_now && !start_run)
                        state <= S_IDLE;
                end
                S_PICK: begin
                    group_ready <= ~group_ready;
                    if (pick_state && group_found && group_high == 12'd0)
                        edge_cursor <= group_next;
                    if (start_edge)
                        state <= S_EDGE;
                    else if (start_flat)
                        state <= S_FLAT;
                    else if (start_close)
                        state <= S_CLOSE;
                end
                S_EDGE: begin
                    if (final_now) begin
                        part_region <= group_first_region;
                        if (final_ok) begin
                            state <= S_PARTS;
                        end else begin
                            state <= S_PICK;
                            edge_cursor <= group_next;
                        end
                    end
                end
                S_PARTS: begin
                    if (parts_last) begin
                        state <= S_PICK;
                        edge_cursor <= group_next;
                    end
                end
                S_FLAT: begin
                    if (flat_end)
                        state <= S_CLOSE;
                end
                S_CLOSE: begin
                    if (close_end)
                        state <= S_IDLE;
                end
                default: begin
                    if (win_wait == 2'd0)
                        state <= S_IDLE;
                    else
                        win_wait <= win_wait - 2'd1;
                end
            endcase
        end
    end

    // Mark the idle closing
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            idle_closing <= 1'b0;
        else if (take_flush)
            idle_closing <= 1'b1;
        else if (close_end)
            idle_closing <= 1'b0;
    end

    // Run list bookkeeping and line switch.
    // Write every region through a constant part-select. Yosys lowers a variable part-select
    // on the left into a select at a negative offset, which Verilator reads as unknown.
    integer region;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cur_is_b <= 1'b0;
            cur_count <= 24'd0;
            cur_first <= 4'd0;
            cur_last <= 4'd0;
            cur_full <= 4'd0;
            prev_count <= 24'd0;
            prev_first <= 4'd0;
            prev_last <= 4'd0;
            prev_full <= 4'd0;
            next_slot <= 28'd0;
            line_number <= 12'd0;
            prev_line_number <= 12'd0;
            prev_real <= 1'b0;
            joined <= 1'b0;
        end else if (close_end) begin
            cur_is_b <= ~cur_is_b;
            prev_count <= cur_count;
            prev_first <= cur_first;
            prev_last <= cur_last;
            prev_full <= cur_full;
            cur_count <= 24'd0;
            cur_first <= 4'd0;
            cur_last <= 4'd0;
            cur_full <= 4'd0;
            next_slot <= 28'd0;
            prev_real <= eol_real;
            joined <= 1'b0;
            if (eol_real) begin
                prev_line_number <= line_number;
                line_number <= line_number + 12'd1;
            end
        end else begin
            if (root_other)
                joined <= 1'b1;
            for (region = 0; region < 4; region = region + 1) begin
                if (run_store && run_region == region[1:0])
                    cur_count[6*region +: 6] <= run_slot;
                if (skip_now && s2_region == region[1:0])
                    next_slot[7*region +: 7] <= {1'b0, s2_slot} + 7'd1;
            end
            if (parts_state) begin
                if (part_right) begin
                    cur_last[part_region] <= 1'b1;
                end else begin
                    cur_first[part_region] <= 1'b1;
                    cur_full[part_region] <= (part_first == 9'd0) & (part_last == 9'd511);
                end
            end
        end
    end

    // Write a flattened entry a cycle after its read, to keep the root compare off the list's write enable.
    // The flattening reads each entry of the current list once, and the closing walk that follows reads
    // the other list, so the late write meets no read of its entry.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            flat_write <= 1'b0;
        else
            flat_write <= flat_found;
    end

    always @(posedge gclk) begin
        flat_address <= {s2_region, s2_slot};
        flat_root <= entry_root;
        flat_first <= entry_first;
        flat_last <= entry_last;
    end

    // Edge registers
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            left_valid <= 4'd0;
            right_valid <= 4'd0;
        end else if (close_end) begin
            left_valid <= 4'd0;
            right_valid <= 4'd0;
        end else if (take_edge) begin
            if (head_first == 9'd0)
                left_valid[next_pick] <= 1'b1;
            else
                right_valid[next_pick] <= 1'b1;
        end
    end

    always @(posedge gclk) begin
        for (region = 0; region < 4; region = region + 1) begin
            if (take_edge && next_pick == region[1:0]) begin
                if (head_first == 9'd0) begin
                    left_last[9*region +: 9] <= head_last;
                    left_high[10*region +: 10] <= head_high;
                end else begin
                    right_first[9*region +: 9] <= head_first;
                    right_high[10*region +: 10] <= head_high;
                end
            end
        end
    end

    // Labels in use and labels joined under another root, and the union that the root map takes next.
    // The map and the vector take a union a cycle after it, to keep their decodes off the list compare.
    // The vector sits beside the in-use flags that the flattening frees, apart from the map.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            in_use <= 256'd0;
            demoted <= 256'd0;
            demote_pending <= 1'b0;
            demote_label <= 8'd0;
            demote_root <= 8'd0;
            free_found <= 1'b0;
            free_label <= 8'd0;
        end else begin
            free_found <= first_free_found;
            free_label <= first_free_label;
            demote_pending <= root_other;
            demote_label <= union_high;
            demote_root <= union_low;
            if (flat_end) begin
                in_use <= in_use & ~demoted;
                demoted <= 256'd0;
            end else begin
                if (label_take)
                    in_use[free_label] <= 1'b1;
                if (close_done)
                    in_use[close_label] <= 1'b0;
                if (demote_pending)
                    demoted[demote_label] <= 1'b1;
            end
        end
    end

    // List scan pipeline
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            scan_on <= 1'b0;
            scan_b <= 1'b0;
            scan_region <= 2'd0;
            scan_from <= 7'd0;
            scan_end_region <= 2'd0;
            scan_end_slot <= 6'd0;
            job_first <= 11'd0;
            job_last <= 11'd0;
            job_end_seen <= 1'b0;
            s1_valid <= 1'b0;
            s1_end <= 1'b0;
            s1_b <= 1'b0;
            s1_region <= 2'd0;
            s1_slot <= 6'd0;
            s2_valid <= 1'b0;
            s2_end <= 1'b0;
            s2_region <= 2'd0;
            s2_slot <= 6'd0;
        end else begin
            if (start_job) begin
                scan_b <= start_b;
                scan_end_region <= start_end_region;
                scan_end_slot <= start_end_slot;
            end
            if (start_run) begin
                job_first <= {next_pick, head_first};
                job_last <= {next_pick, head_last};
            end else if (start_edge) begin
                job_first <= group_col_first;
                job_last <= group_col_last;
            end

            // Advance, or park after the stalled entry until its closing check is done
            if (start_job && !start_run) begin
                scan_on <= 1'b1;
                scan_region <= start_region;
                scan_from <= start_from;
            end else if (issue_go) begin
                scan_on <= issue_hit | issue_more;
                scan_region <= issue_hit ? issue_region : issue_region + 2'd1;
                scan_from <= issue_hit ? issue_slot + 7'd1 : 7'd0;
            end else if (stall) begin
                scan_on <= 1'b0;
                scan_region <= s2_region;
                scan_from <= {1'b0, s2_slot} + 7'd1;
            end else if (beyond_now) begin
                scan_on <= 1'b0;
            end else if (resume) begin
                scan_on <= 1'b1;
            end

            if (start_job)
                job_end_seen <= 1'b0;
            else if (end_now)
                job_end_seen <= 1'b1;

            s1_valid <= issue_go & (issue_hit | ~issue_more);
            s1_end <= ~issue_hit;
            s1_b <= issue_b;
            s1_region <= issue_region;
            s1_slot <= issue_slot[5:0];
            s2_valid <= s1_valid & ~kill;
            s2_end <= s1_end;
            s2_region <= s1_region;
            s2_slot <= s1_slot;
        end
    end

    // Root collection and closing
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            have_root <= 1'b0;
            root_label <= 8'd0;
            uf_pending <= 1'b0;
            uf_ready <= 1'b0;
            blob_pending <= 1'b0;
            blob_ready <= 1'b0;
            merge_pending <= 1'b0;
            blob_merge <= 1'b0;
            close_label <= 8'd0;
            kept_valid <= 1'b0;
            kept_label <= 8'd0;
        end else begin
            uf_pending <= uf_fetch;
            uf_ready <= uf_pending;
            blob_pending <= blob_fetch;
            blob_ready <= blob_pending;
            merge_pending <= root_new | root_other;
            blob_merge <= merge_pending;

            // The lower root of the run and the root found; equal roots and a stale root leave it as it is
            if (start_run || start_edge) begin
                have_root <= 1'b0;
            end else if (root_now) begin
                have_root <= 1'b1;
                root_label <= have_root ? union_low : entry_root;
            end

            if (close_begin)
                close_label <= entry_label;

            if (start_close) begin
                kept_valid <= 1'b0;
            end else if (close_keep) begin
                kept_valid <= 1'b1;
                kept_label <= close_label;
            end
        end
    end

    always @(posedge gclk) begin
        if (start_run) begin
            run_region <= next_pick;
            run_first <= head_first;
            run_last <= head_last;
        end

        if (start_run)
            acc <= {2'b00, 2'b00, head_high, line_number, next_pick, head_last, next_pick, head_first, 7'd0, head_last - head_first + 9'd1};
        else if (start_edge)
            acc <= {2'b00, group_high, line_number, group_col_last, group_col_first, 4'd0, group_col_last - group_col_first + 12'd1};
        else if (blob_merge)
            acc <= merged;

        if (store_now && state == S_EDGE)
            edge_label <= final_label;
    end

    // Arbitration result validity
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            next_pick_found <= 1'b0;
            pick_stale <= 1'b0;
        end else begin
            next_pick_found <= pick_found;
            pick_stale <= (|mq_pop) | close_end;
        end
    end

    // Strobes and ejects
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            line_retire <= 1'b0;
            belt_pop <= 1'b0;
            label_drop <= 1'b0;
            ej_push <= 1'b0;
            win_ack <= 1'b0;
        end else begin
            line_retire <= close_end & eol_real;
            belt_pop <= close_end & prev_real;
            label_drop <= final_now & ~final_ok;
            ej_push <= eject_now;
            win_ack <= win_store | ((state == S_WINDOW) & (win_wait == 2'd1));
        end
    end

    always @(posedge gclk) begin
        if (eject_now) begin
            ej_area <= blob_q[15:0];
            ej_col_first <= blob_q[26:16];
            ej_col_last <= blob_q[37:27];
            ej_lines <= prev_line_number - blob_q[49:38] + 12'd1;
            ej_high <= blob_q[61:50];
        end

        if (state == S_WINDOW && win_wait == 2'd1) begin
            case (win_sel)
                WIN_RUNS_A: win_rdata <= runs_q;
                WIN_RUNS_B: win_rdata <= runs_q;
                WIN_UF: win_rdata <= {16'd0, uf_q};
                default: win_rdata <= win_word[0] ? blob_q[63:32] : blob_q[31:0];
            endcase
        end
    end

endmodule
