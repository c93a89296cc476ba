// Merge cost check
`timescale 1ns/1ps

module merge_cost_tb;

    `include "fbd_top_harness.vh"

    localparam integer LINE_SPACING = 3000;
    localparam integer DROPS_READ_AT = 1500;
    localparam integer MAX_EJECTS = 128;

    // Register map
    localparam [15:0] REG_CTRL = 16'h004;
    localparam [15:0] REG_MIN_AREA = 16'h020;
    localparam [15:0] REG_LABEL_DROPS = 16'h02C;
    localparam [15:0] REG_IDLE_CLOSE = 16'h03C;
    localparam [15:0] REG_RUN_DROPS1 = 16'h044;

    // Scenes, one per line
    localparam integer BACKGROUND = 0;
    localparam integer MAIN_FIRST = 1;
    localparam integer MAIN_SECOND = 2;
    localparam integer CHAIN_FIRST = 3;
    localparam integer UNION_FIRST = 7;
    localparam integer UNION_SECOND = 8;
    localparam integer ARCH_HOLDERS = 9;
    localparam integer ARCH_FIRST = 10;
    localparam integer ARCH_LINES = 32;
    localparam integer ARCH_TIE = ARCH_FIRST + ARCH_LINES;

    // Chain instances start at global column 516 + 18i
    localparam integer CHAIN_BASE = 516;
    localparam integer CHAIN_PITCH = 18;
    localparam integer CHAIN_COUNT = 15;

    // Union pairs start at global column 516 + 7j
    localparam integer UNION_BASE = 516;
    localparam integer UNION_PITCH = 7;
    localparam integer UNION_COUNT = 31;

    // Arch i spans global columns 520 + 6i to 747 - 6i, holder j sits at 1796 + 6j
    localparam integer ARCH_BASE = 520;
    localparam integer ARCH_RIGHT = 747;
    localparam integer ARCH_PITCH = 6;
    localparam integer ARCH_COUNT = 16;
    localparam integer ARCH_AREA = 3356;
    localparam integer ARCH_SPAN = 33;
    localparam integer HOLDER_BASE = 1796;
    localparam integer HOLDER_PITCH = 6;
    localparam integer HOLDER_COUNT = 15;
    localparam integer HOLDER_LAST = 28;
    localparam integer FRESH_BASE = 752;
    localparam integer FRESH_PITCH = 4;
    localparam integer FRESH_COUNT = 30;
    localparam integer ARCH_LINE_SPACING = 1500;
    localparam integer ARCH_DROPS_READ_AT = 750;

    integer failures;
    initial failures = 0;

    // AHB-Lite transfers
    reg [31:0] read_data;
    reg        read_error;

    task ahb_transfer(input write, input [15:0] address, input [31:0] wdata);
        begin
            ahb_bus(write, address, wdata, read_data, read_error);
            if (read_error !== 1'b0) begin
                $display("[merge_cost] FAIL: %0s 0x%04h got ERROR", write ? "write" : "read", address);
                failures = failures + 1;
            end
        end
    endtask

    // High pixels of the arch case, line -1 being line H and line ARCH_LINES the tie line
    function arch_high(input integer line, input integer column);
        integer arch;
        integer left;
        integer right;
        integer holder;
        begin
            arch_high = 0;

            // Holders, holder j ending on line 28 - 2j
            holder = (column - HOLDER_BASE) / HOLDER_PITCH;
            if (column >= HOLDER_BASE && holder < HOLDER_COUNT && (column - HOLDER_BASE) % HOLDER_PITCH <= 1)
                arch_high = line <= HOLDER_LAST - 2 * holder;

            // Bar of arch i on line 2i, both legs on every later line up to 31
            for (arch = 0; arch < ARCH_COUNT; arch = arch + 1) begin
                left = ARCH_BASE + ARCH_PITCH * arch;
                right = ARCH_RIGHT - ARCH_PITCH * arch;
                if (line == 2 * arch && column >= left && column <= right)
                    arch_high = 1;
                if (line > 2 * arch && line < ARCH_LINES &&
                    (column == left || column == left + 1 || column == right - 1 || column == right))
                    arch_high = 1;
            end

            // Tie line: one run over the left legs, one under each right leg, then the fresh blobs
            if (line == ARCH_LINES) begin
                if (column >= ARCH_BASE && column <= ARCH_BASE + ARCH_PITCH * (ARCH_COUNT - 1) + 1)
                    arch_high = 1;
                if (column >= ARCH_RIGHT - ARCH_PITCH * (ARCH_COUNT - 1) - 1 && column <= ARCH_RIGHT &&
                    (ARCH_RIGHT - column) % ARCH_PITCH <= 1)
                    arch_high = 1;
                if (column >= FRESH_BASE && column < FRESH_BASE + FRESH_PITCH * FRESH_COUNT &&
                    (column - FRESH_BASE) % FRESH_PITCH <= 1)
                    arch_high = 1;
            end
        end
    endfunction

    // High pixels of each scene, in global columns
    function is_high(input integer scene, input integer column);
        integer offset;
        integer member;
        begin
            is_high = 0;
            if (scene >= ARCH_HOLDERS) is_high = arch_high(scene - ARCH_FIRST, column);
            else case (scene)
                MAIN_FIRST: begin
                    if (column >= 516 && column <= 937) is_high = (column - 516) % 7 <= 1;
                end
                MAIN_SECOND: begin
                    if (column >= 518 && column <= 935) is_high = (column - 518) % 7 <= 4;
                end
                UNION_FIRST: begin
                    offset = (column - UNION_BASE) % UNION_PITCH;
                    if (column >= UNION_BASE && column < UNION_BASE + UNION_PITCH * UNION_COUNT)
                        is_high = offset == 0 || offset == 4;
                end
                UNION_SECOND: begin
                    offset = (column - UNION_BASE) % UNION_PITCH;
                    if (column >= UNION_BASE && column < UNION_BASE + UNION_PITCH * UNION_COUNT)
                        is_high = offset <= 4;
                end
                BACKGROUND: is_high = 0;
                default: begin
                    // Chain lines: offset 16 is the one-pixel run of the next instance
                    offset = (column - CHAIN_BASE + CHAIN_PITCH) % CHAIN_PITCH;
                    member = (column - CHAIN_BASE + CHAIN_PITCH) / CHAIN_PITCH - 1;
                    if (column >= CHAIN_BASE - 2 && member < CHAIN_COUNT) begin
                        case (scene - CHAIN_FIRST)
                            0: is_high = (offset == 16 && member + 1 < CHAIN_COUNT) ||
                                         (member >= 0 && (offset <= 1 || (offset >= 3 && offset <= 14)));
                            1: is_high = offset <= 1 || (offset >= 3 && offset <= 5) || (offset >= 12 && offset <= 14);
                            2: is_high = offset <= 1 || (offset >= 3 && offset <= 5) || (offset >= 7 && offset <= 8) ||
                                         (offset >= 12 && offset <= 14);
                            default: is_high = offset <= 2 || (offset >= 6 && offset <= 8) || (offset >= 12 && offset <= 14);
                        endcase
                    end
                end
            endcase
        end
    endfunction

    // Add 2,400 to both energies of a high pixel. After the learn line the variance is VAR_INIT (4,096),
    // so the high test at K_HIGH 25 needs a deviation above 320. The background repeats its learned value.
    function [15:0] pixel(input integer energy, input integer scene, input integer column);
        begin
            pixel = ((energy == 0) ? 1000 : 2000) + (column % 5);
            if (is_high(scene, column)) pixel = pixel + 2400;
        end
    endfunction

    // Detector lines, line_spacing cycles after the one before
    integer sol_cycle;
    integer lines_sent;
    integer line_spacing;
    reg [31:0] line_position;

    initial begin
        sol_cycle = -100000;
        lines_sent = 0;
        line_spacing = LINE_SPACING;
        line_position = 32'd0;
    end

    task send_line(input integer scene, input [8*16-1:0] name);
        integer beat;
        integer lane;
        begin
            @(negedge clk);
            while (cycle + 1 < sol_cycle + line_spacing || det_line_ready !== 1'b1) @(negedge clk);
            if (cycle + 1 != sol_cycle + line_spacing && sol_cycle >= 0)
                $display("[merge_cost] cycle %0d: line %0s waited %0d cycles for det_line_ready", cycle, name,
                         cycle + 1 - sol_cycle - line_spacing);
            det_sol = 1'b1;
            sol_cycle = cycle + 1;
            line_position = 32'h0001_0000 * (lines_sent + 1);
            @(negedge clk);
            det_sol = 1'b0;
            belt_pos = line_position;
            for (beat = 0; beat < 512; beat = beat + 1) begin
                @(negedge clk);
                det_valid = 1'b1;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    det_data[32 * lane +: 16] = pixel(0, scene, 512 * lane + beat);
                    det_data[32 * lane + 16 +: 16] = pixel(1, scene, 512 * lane + beat);
                end
            end
            @(negedge clk);
            det_valid = 1'b0;
            det_data = 128'd0;
            lines_sent = lines_sent + 1;
            $display("[merge_cost] cycle %0d: line %0s sent, det_sol in cycle %0d, belt 0x%08h", cycle, name,
                     sol_cycle, line_position);
        end
    endtask

    // Read and clear the drop counters once the line's runs are labeled
    integer case_run_drops;
    integer case_label_drops;
    integer drops_read_at;

    initial drops_read_at = DROPS_READ_AT;

    task count_drops(input [8*16-1:0] name);
        begin
            while (cycle < sol_cycle + drops_read_at) @(negedge clk);
            ahb_transfer(1'b0, REG_RUN_DROPS1, 32'd0);
            case_run_drops = case_run_drops + read_data[15:0];
            $display("[merge_cost] cycle %0d: line %0s, RUN_DROPS1 %0d", cycle, name, read_data[15:0]);
            ahb_transfer(1'b1, REG_RUN_DROPS1, 32'd0);
            ahb_transfer(1'b0, REG_LABEL_DROPS, 32'd0);
            case_label_drops = case_label_drops + read_data[15:0];
            if (read_data[15:0] != 0)
                $display("[merge_cost] cycle %0d: line %0s, LABEL_DROPS %0d", cycle, name, read_data[15:0]);
            ahb_transfer(1'b1, REG_LABEL_DROPS, 32'd0);
        end
    endtask

    task scored_line(input integer scene, input [8*16-1:0] name);
        begin
            send_line(scene, name);
            count_drops(name);
        end
    endtask

    // Expected ejects, in port order
    reg [10:0] expected_first [0:MAX_EJECTS-1];
    reg [10:0] expected_last [0:MAX_EJECTS-1];
    reg [15:0] expected_area [0:MAX_EJECTS-1];
    reg [11:0] expected_lines [0:MAX_EJECTS-1];
    reg [31:0] expected_position [0:MAX_EJECTS-1];
    integer expected_count;
    integer ejects_seen;
    integer ejects_wrong;

    initial begin
        expected_count = 0;
        ejects_seen = 0;
        ejects_wrong = 0;
    end

    // Expect a row of equal blobs, the first at column first and the others pitch columns apart.
    // Every pixel of these scenes is high, so the high count equals the area.
    task expect_row(input integer first, input integer pitch, input integer count, input integer width,
                    input integer area, input integer lines);
        integer member;
        begin
            for (member = 0; member < count; member = member + 1) begin
                expected_first[expected_count] = first + pitch * member;
                expected_last[expected_count] = first + pitch * member + width - 1;
                expected_area[expected_count] = area;
                expected_lines[expected_count] = lines;
                expected_position[expected_count] = line_position;
                expected_count = expected_count + 1;
            end
        end
    endtask

    // Compare every eject with the next expected one
    reg eject_ok;

    always @(negedge clk) begin
        if (eject_valid === 1'b1) begin
            eject_ok = ejects_seen < expected_count;
            if (eject_ok)
                eject_ok = eject_col_first === expected_first[ejects_seen] &&
                           eject_col_last === expected_last[ejects_seen] &&
                           eject_area === expected_area[ejects_seen] &&
                           eject_lines === expected_lines[ejects_seen] &&
                           eject_high === expected_area[ejects_seen][11:0] &&
                           eject_pos === expected_position[ejects_seen];
            if (!eject_ok) ejects_wrong = ejects_wrong + 1;
            $display("[merge_cost] cycle %0d: eject cols %0d..%0d area %0d lines %0d high %0d pos 0x%08h%0s",
                     cycle, eject_col_first, eject_col_last, eject_area, eject_lines, eject_high, eject_pos,
                     eject_ok ? "" : " (not expected here)");
            ejects_seen = ejects_seen + 1;
        end
    end

    // Case verdict
    integer case_faults;
    integer case_first_eject;
    integer case_first_wrong;
    reg [8*8-1:0] verdict;
    reg [8*512-1:0] summary;

    task start_case;
        begin
            case_run_drops = 0;
            case_label_drops = 0;
            case_faults = 0;
            case_first_eject = expected_count;
            case_first_wrong = ejects_wrong;
            ejects_seen = expected_count;
        end
    endtask

    task finish_case(input [8*16-1:0] name);
        integer wanted;
        integer seen;
        begin
            wanted = expected_count - case_first_eject;
            seen = ejects_seen - case_first_eject;
            verdict = "PASS";
            if (case_run_drops != 0 || case_label_drops != 0 || seen != wanted || ejects_wrong != case_first_wrong ||
                case_faults != 0) begin
                verdict = "FAIL";
                failures = failures + 1;
            end
            $display("[merge_cost] case %0s: RUN_DROPS1 %0d, LABEL_DROPS %0d, %0d ejects of %0d expected, %0d wrong: %0s",
                     name, case_run_drops, case_label_drops, seen, wanted, ejects_wrong - case_first_wrong, verdict);
            $sformat(summary, "%0s\n[merge_cost] MERGE_QUEUE_DEPTH %0d, %0s: %0s", summary, MERGE_QUEUE_DEPTH, name,
                     verdict);
            ejects_seen = expected_count;
        end
    endtask

    // Count the arch pixels of the scene, so that a slip in the scene is not taken for a labeler fault
    integer scene_area;
    integer scene_span;
    integer scene_line;
    integer scene_column;
    reg     scene_hit;

    task check_arch_scene;
        begin
            scene_area = 0;
            scene_span = 0;
            for (scene_line = -1; scene_line <= ARCH_LINES; scene_line = scene_line + 1) begin
                scene_hit = 0;
                for (scene_column = ARCH_BASE; scene_column <= ARCH_RIGHT; scene_column = scene_column + 1)
                    if (arch_high(scene_line, scene_column)) begin
                        scene_area = scene_area + 1;
                        scene_hit = 1;
                    end
                scene_span = scene_span + scene_hit;
            end
            $display("[merge_cost] arch scene: area %0d over %0d lines", scene_area, scene_span);
            if (scene_area != ARCH_AREA || scene_span != ARCH_SPAN) begin
                $display("[merge_cost] arch scene differs from area %0d over %0d lines", ARCH_AREA, ARCH_SPAN);
                case_faults = case_faults + 1;
            end
        end
    endtask

    integer arch_line;
    reg [8*16-1:0] line_name;

    initial begin
        rst_n = 1'b0;
        hresetn = 1'b0;
        belt_pos = 32'd0;
        summary = "";

        // Reset both domains
        repeat (20) @(negedge clk);
        hresetn = 1'b1;
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        $display("[merge_cost] MERGE_QUEUE_DEPTH %0d, lines %0d cycles apart", MERGE_QUEUE_DEPTH, LINE_SPACING);

        // Configure and learn
        ahb_transfer(1'b1, REG_MIN_AREA, 32'd1);
        ahb_transfer(1'b1, REG_IDLE_CLOSE, 32'h000F_FFFF);
        ahb_transfer(1'b1, REG_CTRL, 32'h3);
        send_line(BACKGROUND, "learn");

        // Main case. Runs of the first line at 516 + 7k and 517 + 7k (k = 0 to 60) each start a blob.
        // Run k of the second line, 518 + 7k to 522 + 7k (k = 0 to 59), joins runs k and k + 1 and
        // passes over run k - 1, so it costs 3 + 2 + 1 = 6 cycles and arrives every 7 columns.
        // All becomes one blob: columns 516 to 937, area 61 x 2 + 60 x 5 = 422, two lines.
        start_case;
        scored_line(MAIN_FIRST, "main 1");
        scored_line(MAIN_SECOND, "main 2");
        expect_row(516, 0, 1, 422, 422, 2);
        scored_line(BACKGROUND, "main close");
        finish_case("main");

        // Chain case, instance i at o = 516 + 18i (i = 0 to 14), offsets from o:
        //   line 1: d at -2, x at 0..1, W at 3..14, taking labels 3i, 3i + 1, 3i + 2
        //   line 2: x, w2 at 3..5 and w4 at 12..14 under W. d closes, freeing label 3i.
        //   line 3: a1 at 0..1, a2 at 3..5, a3 at 7..8 touching nothing (new label 3i), a4 at 12..14
        //   line 4: b1 at 0..2 joins a1 and a2 (3i + 2 under 3i + 1), b2 at 6..8 joins a2 and a3
        //           (3i + 1 under 3i), b3 at 12..14 reaches a4, whose label 3i + 2 is two parents from its root.
        // Each run of line 4 costs 6 (b1 and b2 join two and pass over one, b3 joins one and passes over
        // two) and arrives every 6 columns. Each instance is one blob of columns o to o + 14, four lines and
        // area 14 + 8 + 10 + 9 = 41, and each d a blob of one pixel closed by line 2.
        start_case;
        scored_line(CHAIN_FIRST, "chain 1");
        expect_row(CHAIN_BASE - 2, CHAIN_PITCH, CHAIN_COUNT, 1, 1, 1);
        scored_line(CHAIN_FIRST + 1, "chain 2");
        scored_line(CHAIN_FIRST + 2, "chain 3");
        scored_line(CHAIN_FIRST + 3, "chain 4");
        expect_row(CHAIN_BASE, CHAIN_PITCH, CHAIN_COUNT, 15, 41, 4);
        scored_line(BACKGROUND, "chain close");
        finish_case("chain");

        // Union case. One-pixel runs at u and u + 4, u = 516 + 7j (j = 0 to 30), each start a blob.
        // Run j of the second line, u to u + 4, joins both roots of its pair, neither joined before, and
        // passes over the previous pair, so it costs 3 + 2 + 2 = 7 cycles and arrives every 7 columns.
        // Each pair is one blob of columns u to u + 4, area 7, two lines.
        start_case;
        scored_line(UNION_FIRST, "union 1");
        scored_line(UNION_SECOND, "union 2");
        expect_row(UNION_BASE, UNION_PITCH, UNION_COUNT, 5, 7, 2);
        scored_line(BACKGROUND, "union close");
        finish_case("union");

        // Arch case. Line H holds the 15 holders, taking labels 0 to 14. On lines 0 to 31, line y holds the bar
        // of arch y/2 when y is even, both legs of every arch i with 2i < y, and holder j while y <= 28 - 2j.
        // Each holder that ends frees the label that the next arch takes, so arch i has label 15 - i.
        // The tie line joins every left leg with one run (cost 19), which demotes the arches from label 15
        // down one under the next, and then sends 16 runs under the right legs 6 columns apart (cost 5, one
        // join and one run passed over) and 30 fresh blobs 4 columns apart (cost 3).
        // Holder j closes alone at the end of line 29 - 2j, with 30 - 2j lines, area 60 - 4j and the belt
        // position of line 28 - 2j. The arches are one blob of columns 520 to 747, area 3,356 and 33 lines,
        // and it closes with the fresh blobs, ahead of them in the closing walk.
        // Lines 0 to 31 come 1,500 cycles apart to keep the run short, so their drop counters are read
        // 750 cycles after the line start, before the next line is due.
        start_case;
        check_arch_scene;
        drops_read_at = ARCH_DROPS_READ_AT;
        scored_line(ARCH_HOLDERS, "arch H");
        line_spacing = ARCH_LINE_SPACING;

        // Send lines 0 to 31, expecting each holder once its last line is sent
        for (arch_line = 0; arch_line < ARCH_LINES; arch_line = arch_line + 1) begin
            $sformat(line_name, "arch %0d", arch_line);
            send_line(ARCH_FIRST + arch_line, line_name);
            if (arch_line % 2 == 0 && arch_line <= HOLDER_LAST)
                expect_row(HOLDER_BASE + HOLDER_PITCH * ((HOLDER_LAST - arch_line) / 2), 0, 1, 2,
                           2 * (arch_line + 2), arch_line + 2);
            count_drops(line_name);
        end
        line_spacing = LINE_SPACING;
        drops_read_at = DROPS_READ_AT;
        scored_line(ARCH_TIE, "arch T");
        expect_row(ARCH_BASE, 0, 1, ARCH_RIGHT - ARCH_BASE + 1, ARCH_AREA, ARCH_SPAN);
        expect_row(FRESH_BASE, FRESH_PITCH, FRESH_COUNT, 2, 2, 1);
        scored_line(BACKGROUND, "arch close");
        finish_case("arch");

        // Verdict
        $display("[merge_cost] summary:%0s", summary);
        if (failures == 0)
            $display("[merge_cost] PASS");
        else
            $display("[merge_cost] FAIL");
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("[merge_cost] FAIL: time-out at cycle %0d", cycle);
        $finish;
    end

endmodule
