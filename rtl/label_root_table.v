// Roots of recently demoted labels

module label_root_table #(
    parameter ENTRIES = 8
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear,
    input  wire       insert,
    input  wire [7:0] high,
    input  wire [7:0] low,
    input  wire [7:0] label,
    output reg        hit,
    output reg  [7:0] root
);

    localparam INDEX = $clog2(ENTRIES);

    reg [ENTRIES-1:0]   valid;
    reg [8*ENTRIES-1:0] labels;
    reg [8*ENTRIES-1:0] roots;
    reg [INDEX-1:0]     oldest;
    reg [8*ENTRIES-1:0] current;
    integer             entry;

    // Move each root by the demotion being recorded
    always @* begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (insert && roots[8*entry +: 8] == high)
                current[8*entry +: 8] = low;
            else
                current[8*entry +: 8] = roots[8*entry +: 8];
        end
    end

    // Look up a label, the one being recorded included. A root found equal to the label being recorded
    // is returned as it stands, before this cycle's move: the labeler takes it for the run's own root.
    always @* begin
        hit = insert && label == high;
        root = hit ? low : 8'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (valid[entry] && labels[8*entry +: 8] == label) begin
                hit = 1'b1;
                root = root | roots[8*entry +: 8];
            end
        end
    end

    // Record a label and its root over the oldest entry, and move every entry under the label to the root.
    // A label is recorded when it is demoted, or when it is looked up after leaving the table, so it is
    // never held twice.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= {ENTRIES{1'b0}};
            oldest <= {INDEX{1'b0}};
        end else if (clear) begin
            valid <= {ENTRIES{1'b0}};
            oldest <= {INDEX{1'b0}};
        end else if (insert) begin
            valid[oldest] <= 1'b1;
            oldest <= oldest + 1'b1;
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (insert && entry[INDEX-1:0] == oldest) begin
                labels[8*entry +: 8] <= high;
                roots[8*entry +: 8] <= low;
            end else begin
                roots[8*entry +: 8] <= current[8*entry +: 8];
            end
        end
    end

endmodule
