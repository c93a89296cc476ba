// Run latency and SRAM enable probe
`timescale 1ns/1ps

module probe_tb;

    // Last pixel at the pins to the merge-queue write, in clock edges
    localparam integer LATENCY_LIMIT = 12;

    // Bank window of a line with det_sol in cycle T: reads from T + 2 to
    // T + 513, write-backs until ten cycles after the last read
    localparam integer FIRST_READ = 2;
    localparam integer LAST_READ = 513;
    localparam integer LAST_WRITE = 523;

    localparam integer SCORED_LINES = 3;
    localparam integer MAX_RUNS = 16;

    `include "fbd_top_harness.vh"

    integer failures;
    initial failures = 0;

    // AHB-Lite transfers
    reg [31:0] read_data;
    reg        read_error;

    task ahb_transfer(input write, input [15:0] address, input [31:0] wdata);
        begin
            ahb_bus(write, address, wdata, read_data, read_error);
            $display("[probe] cycle %0d: %0s 0x%04h = 0x%08h%0s", cycle, write ? "write" : "read",
                     address, write ? wdata : read_data, read_error ? " ERROR" : "");
            if (read_error) begin
                failures = failures + 1;
            end
        end
    endtask

    // Test scene, the same in every quarter shifted by the quarter number
    function integer deviation(input integer quarter, input integer column);
        begin
            deviation = 0;
            if (column >= 40 + 8 * quarter && column <= 45 + 8 * quarter) deviation = 2400;
            if (column == 200 + quarter) deviation = 2400;
            if (column >= 300 && column <= 301) deviation = 2400;
            if (column >= 303 && column <= 305) deviation = 2400;
            if (column >= 400 && column <= 402) deviation = 250;
            if (quarter == 0 && column >= 508) deviation = 2400;
            if (quarter == 1 && column <= 2) deviation = 2400;
            if (quarter == 2 && column <= 3) deviation = 2400;
            if (quarter == 2 && column >= 509 && column <= 510) deviation = 2400;
            if (quarter == 3 && column >= 500) deviation = 2400;
        end
    endfunction

    function [15:0] pixel(input integer energy, input integer quarter, input integer column,
                          input integer scored);
        integer base;
        begin
            base = (energy == 0) ? 1000 : 2000;
            pixel = base + (column % 5);
            if (scored) begin
                pixel = pixel + deviation(quarter, column);
            end
        end
    endfunction

    // Expected runs of a scored line, from the scene
    integer expected_start [0:4*MAX_RUNS-1];
    integer expected_end   [0:4*MAX_RUNS-1];
    integer expected_seen  [0:4*MAX_RUNS-1];
    integer expected_count [0:3];

    task expect_runs;
        integer quarter;
        integer column;
        integer first;
        integer highs;
        integer open;
        begin
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
                expected_count[quarter] = 0;
                open = 0;
                first = 0;
                highs = 0;
                for (column = 0; column <= 512; column = column + 1) begin
                    if (column < 512 && deviation(quarter, column) != 0) begin
                        if (!open) begin
                            first = column;
                            highs = 0;
                        end
                        open = 1;
                        if (deviation(quarter, column) > 300) highs = highs + 1;
                    end else if (open) begin
                        open = 0;
                        if (highs > 0 || first == 0 || column == 512) begin
                            expected_start[quarter * MAX_RUNS + expected_count[quarter]] = first;
                            expected_end[quarter * MAX_RUNS + expected_count[quarter]] = column - 1;
                            expected_seen[quarter * MAX_RUNS + expected_count[quarter]] = 0;
                            expected_count[quarter] = expected_count[quarter] + 1;
                        end
                    end
                end
            end
        end
    endtask

    // Detector lines
    integer beat_cycle [0:511];
    integer sol_cycle;
    integer lines_sent;

    initial begin
        sol_cycle = -100000;
        lines_sent = 0;
    end

    task send_line(input integer scored);
        integer column;
        integer quarter;
        begin
            @(negedge clk);
            while (det_line_ready !== 1'b1) @(negedge clk);
            det_sol = 1'b1;
            sol_cycle = cycle;
            belt_pos = belt_pos + 32'd7;
            @(negedge clk);
            det_sol = 1'b0;
            @(negedge clk);
            for (column = 0; column < 512; column = column + 1) begin
                det_valid = 1'b1;
                beat_cycle[column] = cycle;
                for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
                    det_data[32 * quarter +: 16] = pixel(0, quarter, column, scored);
                    det_data[32 * quarter + 16 +: 16] = pixel(1, quarter, column, scored);
                end
                @(negedge clk);
            end
            det_valid = 1'b0;
            det_data = 128'd0;
            lines_sent = lines_sent + 1;
            $display("[probe] cycle %0d: line %0d sent (det_sol in cycle %0d)%0s", cycle, lines_sent,
                     sol_cycle, scored ? ", scored" : ", learn");
            repeat (14) @(negedge clk);
        end
    endtask

    // Latency of every run written into a merge queue
    wire [3:0] queue_write = {dut.u_mq3.push & dut.u_mq3.run_valid, dut.u_mq2.push & dut.u_mq2.run_valid,
                              dut.u_mq1.push & dut.u_mq1.run_valid, dut.u_mq0.push & dut.u_mq0.run_valid};
    wire [35:0] queue_start = {dut.u_mq3.run_start, dut.u_mq2.run_start,
                               dut.u_mq1.run_start, dut.u_mq0.run_start};
    wire [35:0] queue_end = {dut.u_mq3.run_end, dut.u_mq2.run_end,
                             dut.u_mq1.run_end, dut.u_mq0.run_end};

    integer runs_measured;
    integer runs_unexpected;
    integer worst_latency;
    integer latency;
    integer run_start;
    integer run_end;
    integer partition;
    integer index;
    integer found;

    initial begin
        runs_measured = 0;
        runs_unexpected = 0;
        worst_latency = 0;
    end

    always @(negedge clk) begin
        for (partition = 0; partition < 4; partition = partition + 1) begin
            if (queue_write[partition] === 1'b1) begin
                run_start = queue_start[9 * partition +: 9];
                run_end = queue_end[9 * partition +: 9];
                latency = cycle - beat_cycle[run_end] + 1;
                runs_measured = runs_measured + 1;
                if (latency > worst_latency) worst_latency = latency;
                found = 0;
                for (index = 0; index < expected_count[partition]; index = index + 1) begin
                    if (expected_start[partition * MAX_RUNS + index] == run_start &&
                        expected_end[partition * MAX_RUNS + index] == run_end) begin
                        expected_seen[partition * MAX_RUNS + index] = expected_seen[partition * MAX_RUNS + index] + 1;
                        found = 1;
                    end
                end
                if (!found) runs_unexpected = runs_unexpected + 1;
                $display("[probe] partition %0d run %0d..%0d: last pixel in cycle %0d, queue write in cycle %0d, latency %0d%0s%0s",
                         partition, run_start, run_end, beat_cycle[run_end], cycle, latency,
                         latency > LATENCY_LIMIT ? " OVER LIMIT" : "", found ? "" : " (not in the scene)");
            end
        end
    end

    // Bank enables of the partitions (mean and variance of each energy, port A then port B)
    wire [7:0] bank_enable [0:3];
    assign bank_enable[0] = {dut.u_part0.u_bank_e1_var.u_macro.B_MEN, dut.u_part0.u_bank_e1_var.u_macro.A_MEN,
                             dut.u_part0.u_bank_e1_mean.u_macro.B_MEN, dut.u_part0.u_bank_e1_mean.u_macro.A_MEN,
                             dut.u_part0.u_bank_e0_var.u_macro.B_MEN, dut.u_part0.u_bank_e0_var.u_macro.A_MEN,
                             dut.u_part0.u_bank_e0_mean.u_macro.B_MEN, dut.u_part0.u_bank_e0_mean.u_macro.A_MEN};
    assign bank_enable[1] = {dut.u_part1.u_bank_e1_var.u_macro.B_MEN, dut.u_part1.u_bank_e1_var.u_macro.A_MEN,
                             dut.u_part1.u_bank_e1_mean.u_macro.B_MEN, dut.u_part1.u_bank_e1_mean.u_macro.A_MEN,
                             dut.u_part1.u_bank_e0_var.u_macro.B_MEN, dut.u_part1.u_bank_e0_var.u_macro.A_MEN,
                             dut.u_part1.u_bank_e0_mean.u_macro.B_MEN, dut.u_part1.u_bank_e0_mean.u_macro.A_MEN};
    assign bank_enable[2] = {dut.u_part2.u_bank_e1_var.u_macro.B_MEN, dut.u_part2.u_bank_e1_var.u_macro.A_MEN,
                             dut.u_part2.u_bank_e1_mean.u_macro.B_MEN, dut.u_part2.u_bank_e1_mean.u_macro.A_MEN,
                             dut.u_part2.u_bank_e0_var.u_macro.B_MEN, dut.u_part2.u_bank_e0_var.u_macro.A_MEN,
                             dut.u_part2.u_bank_e0_mean.u_macro.B_MEN, dut.u_part2.u_bank_e0_mean.u_macro.A_MEN};
    assign bank_enable[3] = {dut.u_part3.u_bank_e1_var.u_macro.B_MEN, dut.u_part3.u_bank_e1_var.u_macro.A_MEN,
                             dut.u_part3.u_bank_e1_mean.u_macro.B_MEN, dut.u_part3.u_bank_e1_mean.u_macro.A_MEN,
                             dut.u_part3.u_bank_e0_var.u_macro.B_MEN, dut.u_part3.u_bank_e0_var.u_macro.A_MEN,
                             dut.u_part3.u_bank_e0_mean.u_macro.B_MEN, dut.u_part3.u_bank_e0_mean.u_macro.A_MEN};

    wire [3:0] access_request = {dut.u_part3.mem_req, dut.u_part2.mem_req, dut.u_part1.mem_req, dut.u_part0.mem_req};
    wire [3:0] access_write = {dut.u_part3.mem_write, dut.u_part2.mem_write, dut.u_part1.mem_write, dut.u_part0.mem_write};
    wire [7:0] access_bank = {dut.u_part3.mem_addr[10:9], dut.u_part2.mem_addr[10:9],
                              dut.u_part1.mem_addr[10:9], dut.u_part0.mem_addr[10:9]};

    // Top SRAM enables (run lists, union-find, blob table)
    wire [6:0] top_enable = {dut.u_label.u_blobs.u_macro.A_MEN,
                             dut.u_label.u_uf.u_macro.B_MEN, dut.u_label.u_uf.u_macro.A_MEN,
                             dut.u_label.u_runs_b.u_macro.B_MEN, dut.u_label.u_runs_b.u_macro.A_MEN,
                             dut.u_label.u_runs_a.u_macro.B_MEN, dut.u_label.u_runs_a.u_macro.A_MEN};
    wire label_work = dut.u_label.busy | (|dut.u_label.mq_valid) | dut.u_label.win_req |
                      dut.u_label.idle_closing;

    function [8*8-1:0] top_name(input integer pin);
        begin
            case (pin / 2)
                0: top_name = "u_runs_a";
                1: top_name = "u_runs_b";
                2: top_name = "u_uf";
                default: top_name = "u_blobs";
            endcase
        end
    endfunction

    integer enables_bank [0:31];
    integer enables_top  [0:6];
    integer strays;
    integer offset;
    integer port;
    integer bank;
    reg     allowed;
    reg     label_work_last;
    reg     monitoring;

    initial begin
        strays = 0;
        label_work_last = 1'b0;
        monitoring = 1'b0;
        for (index = 0; index < 32; index = index + 1) enables_bank[index] = 0;
        for (index = 0; index < 7; index = index + 1) enables_top[index] = 0;
    end

    reg [8*40-1:0] macro_name;

    task report_stray;
        begin
            strays = strays + 1;
            if (strays <= 20 && sol_cycle < 0) begin
                $display("[probe] FAIL cycle %0d: stray enable on %0s before the first det_sol", cycle, macro_name);
            end else if (strays <= 20) begin
                $display("[probe] FAIL cycle %0d: stray enable on %0s, %0d cycles after the last det_sol",
                         cycle, macro_name, cycle - sol_cycle);
            end
        end
    endtask

    always @(negedge clk) begin
        if (monitoring) begin
            offset = cycle - sol_cycle;
            for (partition = 0; partition < 4; partition = partition + 1) begin
                for (bank = 0; bank < 4; bank = bank + 1) begin
                    for (port = 0; port < 2; port = port + 1) begin
                        if (bank_enable[partition][2 * bank + port] !== 1'b0) begin
                            enables_bank[8 * partition + 2 * bank + port] = enables_bank[8 * partition + 2 * bank + port] + 1;
                            allowed = offset >= FIRST_READ && offset <= (port ? LAST_WRITE : LAST_READ);
                            if (access_request[partition] === 1'b1 && access_bank[2 * partition +: 2] == bank &&
                                access_write[partition] === port[0]) begin
                                allowed = 1'b1;
                            end
                            if (!allowed || bank_enable[partition][2 * bank + port] !== 1'b1) begin
                                $sformat(macro_name, "u_part%0d.u_bank_e%0d_%0s port %0s", partition, bank / 2,
                                         bank % 2 ? "var" : "mean", port ? "B" : "A");
                                report_stray;
                            end
                        end
                    end
                end
            end
            for (index = 0; index < 7; index = index + 1) begin
                if (top_enable[index] !== 1'b0) begin
                    enables_top[index] = enables_top[index] + 1;
                    if (!(label_work === 1'b1 || label_work_last === 1'b1) || top_enable[index] !== 1'b1) begin
                        $sformat(macro_name, "u_label.%0s port %0s", top_name(index), index % 2 ? "B" : "A");
                        report_stray;
                    end
                end
            end
            label_work_last = label_work;
        end
    end

    // Traffic
    integer part_index;
    integer status;

    initial begin
        rst_n = 1'b0;
        hresetn = 1'b0;
        belt_pos = 32'd5000;
        expect_runs;
        for (partition = 0; partition < 4; partition = partition + 1) begin
            $display("[probe] partition %0d: %0d runs expected per scored line", partition, expected_count[partition]);
        end

        #200;
        hresetn = 1'b1;
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        monitoring = 1'b1;
        $display("[probe] cycle %0d: reset released, monitoring SRAM enables", cycle);
        repeat (300) @(negedge clk);

        ahb_transfer(1'b1, 16'h0004, 32'h3);
        send_line(0);

        // Score lines while a bank read of each partition waits for its grant
        fork
            begin
                send_line(1);
                send_line(1);
                send_line(1);
            end
            begin
                repeat (100) @(negedge clk);
                for (part_index = 0; part_index < 4; part_index = part_index + 1) begin
                    ahb_transfer(1'b0, 16'h8000 + 16'h2000 * part_index + 16'h0800 * part_index[1:0] + 16'd40, 32'd0);
                    ahb_transfer(1'b1, 16'h8000 + 16'h2000 * part_index + 16'h0800 * part_index[1:0] + 16'd40,
                                 read_data);
                end
            end
        join

        $display("[probe] cycle %0d: waiting for idle closing", cycle);
        repeat (4500) @(negedge clk);
        ahb_transfer(1'b0, 16'h4000, 32'd0);
        ahb_transfer(1'b0, 16'h4400, 32'd0);
        ahb_transfer(1'b0, 16'h4800, 32'd0);
        ahb_transfer(1'b0, 16'h5000, 32'd0);
        ahb_transfer(1'b1, 16'h5000, read_data);
        ahb_transfer(1'b0, 16'h0028, 32'd0);
        repeat (100) @(negedge clk);
        monitoring = 1'b0;

        // Verdict
        status = 0;
        for (partition = 0; partition < 4; partition = partition + 1) begin
            for (index = 0; index < expected_count[partition]; index = index + 1) begin
                if (expected_seen[partition * MAX_RUNS + index] != SCORED_LINES) begin
                    $display("[probe] FAIL: partition %0d run %0d..%0d written %0d times, expected %0d",
                             partition, expected_start[partition * MAX_RUNS + index],
                             expected_end[partition * MAX_RUNS + index],
                             expected_seen[partition * MAX_RUNS + index], SCORED_LINES);
                    status = 1;
                end
            end
        end
        if (runs_unexpected != 0) begin
            $display("[probe] FAIL: %0d runs written that are not in the scene", runs_unexpected);
            status = 1;
        end
        for (index = 0; index < 32; index = index + 1) begin
            if (enables_bank[index] == 0) begin
                $display("[probe] FAIL: u_part%0d.u_bank_e%0d_%0s port %0s never enabled", index / 8, (index / 4) % 2,
                         (index / 2) % 2 ? "var" : "mean", index % 2 ? "B" : "A");
                status = 1;
            end
        end
        for (index = 0; index < 7; index = index + 1) begin
            if (enables_top[index] == 0) begin
                $display("[probe] FAIL: u_label.%0s port %0s never enabled", top_name(index), index % 2 ? "B" : "A");
                status = 1;
            end
        end
        $display("[probe] %0d runs measured, worst latency %0d cycles, limit %0d", runs_measured,
                 worst_latency, LATENCY_LIMIT);
        $display("[probe] %0d stray SRAM enables", strays);
        if (runs_measured == 0 || worst_latency > LATENCY_LIMIT) status = 1;
        if (strays != 0 || failures != 0) status = 1;
        if (status == 0) begin
            $display("[probe] PASS");
        end else begin
            $display("[probe] FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("[probe] FAIL: time-out at cycle %0d", cycle);
        $finish;
    end

endmodule
