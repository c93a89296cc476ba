// Four-state reset check
`timescale 1ns/1ps

module fourstate_tb;

    `include "fbd_top_harness.vh"

    // Control outputs seen through the hierarchy
    wire [3:0] run_valid = {dut.u_part3.run_valid, dut.u_part2.run_valid,
                            dut.u_part1.run_valid, dut.u_part0.run_valid};
    wire [3:0] run_eol = {dut.u_part3.run_eol, dut.u_part2.run_eol,
                          dut.u_part1.run_eol, dut.u_part0.run_eol};
    wire [3:0] mem_ack = {dut.u_part3.mem_ack, dut.u_part2.mem_ack,
                          dut.u_part1.mem_ack, dut.u_part0.mem_ack};
    wire [11:0] part_controls = {run_valid, run_eol, mem_ack};

    reg     checking;
    integer unknown_count;
    integer runs_seen;
    integer marks_seen;
    integer acks_seen;
    integer ejects_seen;

    initial begin
        checking = 1'b0;
        unknown_count = 0;
        runs_seen = 0;
        marks_seen = 0;
        acks_seen = 0;
        ejects_seen = 0;
    end

    task report_unknown(input [8*40-1:0] name, input [127:0] value);
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= 20) begin
                $display("[fourstate] FAIL cycle %0d: %0s is %0b", cycle, name, value);
            end
        end
    endtask

    reg [8*40-1:0] label;

    // Check the core outputs in every cycle
    integer part;
    always @(negedge clk) begin
        if (checking) begin
            if (^det_line_ready === 1'bx) report_unknown("det_line_ready", det_line_ready);
            if (^eject_valid === 1'bx) report_unknown("eject_valid", eject_valid);
            for (part = 0; part < 4; part = part + 1) begin
                if (^{run_valid[part], run_eol[part], mem_ack[part]} === 1'bx) begin
                    $sformat(label, "u_part%0d.{run_valid,run_eol,mem_ack}", part);
                    report_unknown(label, {run_valid[part], run_eol[part], mem_ack[part]});
                end
            end
            if (eject_valid === 1'b1) begin
                ejects_seen = ejects_seen + 1;
                if (^{eject_pos, eject_col_first, eject_col_last, eject_area, eject_lines, eject_high} === 1'bx) begin
                    report_unknown("eject fields", {eject_pos, eject_col_first, eject_col_last, eject_area});
                end
            end
            if (^part_controls !== 1'bx) begin
                runs_seen = runs_seen + run_valid[0] + run_valid[1] + run_valid[2] + run_valid[3];
                marks_seen = marks_seen + run_eol[0] + run_eol[1] + run_eol[2] + run_eol[3];
                acks_seen = acks_seen + mem_ack[0] + mem_ack[1] + mem_ack[2] + mem_ack[3];
            end
        end
    end

    // Check the fabric outputs in every cycle
    always @(negedge hclk) begin
        if (checking) begin
            if (^cfg_hreadyout === 1'bx) report_unknown("cfg_hreadyout", cfg_hreadyout);
            if (^cfg_hresp === 1'bx) report_unknown("cfg_hresp", cfg_hresp);
        end
    end

    // AHB-Lite transfers
    task ahb_transfer(input write, input [15:0] address, input [31:0] wdata,
                      output [31:0] rdata, output error);
        begin
            ahb_bus(write, address, wdata, rdata, error);
            // Run lists and label memories hold unknown words until the labeler writes them
            if (!write && !error && (address < 16'h4000 || address >= 16'h8000) && ^rdata === 1'bx) begin
                report_unknown("cfg_hrdata", rdata);
            end
        end
    endtask

    reg [31:0] read_data;
    reg        read_error;

    task ahb_write(input [15:0] address, input [31:0] wdata);
        begin
            ahb_transfer(1'b1, address, wdata, read_data, read_error);
            $display("[fourstate] cycle %0d: write 0x%04h = 0x%08h%0s", cycle, address, wdata,
                     read_error ? " ERROR" : "");
        end
    endtask

    task ahb_read(input [15:0] address);
        begin
            ahb_transfer(1'b0, address, 32'd0, read_data, read_error);
            $display("[fourstate] cycle %0d: read 0x%04h = 0x%08h%0s", cycle, address, read_data,
                     read_error ? " ERROR" : "");
        end
    endtask

    // Detector lines
    function [15:0] pixel(input integer energy, input integer quarter, input integer column,
                          input integer objects);
        integer base;
        begin
            base = (energy == 0) ? 1000 : 2000;
            pixel = base + (column % 5);
            if (objects) begin
                if (column >= 100 + 20 * quarter && column <= 111 + 20 * quarter) begin
                    pixel = base + 2400;
                end
                if ((quarter == 0 && column >= 505) || (quarter == 1 && column <= 4)) begin
                    pixel = base + 2400;
                end
            end
        end
    endfunction

    integer lines_sent;
    initial lines_sent = 0;

    task send_line(input integer objects);
        integer column;
        integer quarter;
        begin
            @(negedge clk);
            while (det_line_ready !== 1'b1) @(negedge clk);
            det_sol = 1'b1;
            belt_pos = belt_pos + 32'd7;
            @(negedge clk);
            det_sol = 1'b0;
            @(negedge clk);
            for (column = 0; column < 512; column = column + 1) begin
                det_valid = 1'b1;
                for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
                    det_data[32 * quarter +: 16] = pixel(0, quarter, column, objects);
                    det_data[32 * quarter + 16 +: 16] = pixel(1, quarter, column, objects);
                end
                @(negedge clk);
            end
            det_valid = 1'b0;
            det_data = 128'd0;
            lines_sent = lines_sent + 1;
            $display("[fourstate] cycle %0d: line %0d sent%0s", cycle, lines_sent,
                     objects ? " with objects" : "");
            repeat (16) @(negedge clk);
        end
    endtask

    // Reset from an unknown start, then traffic
    integer status;
    initial begin
        rst_n = 1'bx;
        hresetn = 1'bx;
        belt_pos = 32'd1000;
        #20;
        rst_n = 1'b0;
        hresetn = 1'b0;
        #20;
        checking = 1'b1;
        $display("[fourstate] resets asserted, checking from %0t ns", $time / 1000.0);
        #160;
        hresetn = 1'b1;
        #37;
        rst_n = 1'b1;
        $display("[fourstate] resets released");
        repeat (300) @(negedge clk);

        ahb_read(16'h0000);
        ahb_read(16'h0008);
        ahb_write(16'h0004, 32'h3);
        send_line(0);
        ahb_read(16'h0008);
        send_line(1);
        send_line(1);
        ahb_read(16'h8000 + 16'h2000 * 2 + 16'h0800 * 1 + 16'd20);
        ahb_read(16'h4000);
        ahb_read(16'h0024);
        $display("[fourstate] cycle %0d: waiting for idle closing", cycle);
        repeat (4500) @(negedge clk);
        ahb_read(16'h0008);
        ahb_read(16'h0028);

        // Reset the core alone in the middle of a line
        fork
            send_line(1);
            begin
                repeat (250) @(negedge clk);
                rst_n = 1'b0;
                $display("[fourstate] cycle %0d: core reset asserted in mid-line", cycle);
                #100;
                rst_n = 1'b1;
                $display("[fourstate] cycle %0d: core reset released", cycle);
            end
        join
        repeat (20) @(negedge clk);
        ahb_read(16'h0008);
        ahb_write(16'h0004, 32'h3);
        send_line(0);
        send_line(1);
        repeat (200) @(negedge clk);

        $display("[fourstate] %0d cycles, %0d runs, %0d end-of-line marks, %0d memory acks, %0d ejects",
                 cycle, runs_seen, marks_seen, acks_seen, ejects_seen);
        status = 0;
        if (unknown_count != 0) begin
            $display("[fourstate] FAIL: %0d unknown control values", unknown_count);
            status = 1;
        end
        if (runs_seen == 0 || marks_seen < 16 || acks_seen == 0 || ejects_seen == 0) begin
            $display("[fourstate] FAIL: the traffic did not reach every output");
            status = 1;
        end
        if (status == 0) begin
            $display("[fourstate] PASS");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("[fourstate] FAIL: time-out at cycle %0d", cycle);
        $finish;
    end

endmodule
