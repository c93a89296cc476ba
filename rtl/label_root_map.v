// Label root map

module label_root_map (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         restore,
    input  wire         demote,
    input  wire [7:0]   high,
    input  wire [7:0]   low,
    input  wire [15:0]  high_hot,
    input  wire [15:0]  low_hot,
    output reg  [7:0]   root
);

    // Each label's root, held as the bits in which it differs from the label (zero for a root)
    wire [2047:0] offsets;
    reg  [127:0]  group_root;
    integer       entry;
    integer       group;
    integer       position;
    integer       bit_index;

    assign offsets[7:0] = 8'd0;

    // Keep an entry for every label that can be demoted, each behind a clock gate of its own.
    // A demoted label's root is always a lower label, so an entry spans only the bits of its own number.
    // A union moves every label under its higher root to the lower root, the higher root included, and the
    // flattening makes every label its own root again.
    genvar label;

    generate
        for (label = 1; label < 256; label = label + 1) begin : g_entry
            localparam integer WIDTH = $clog2(label + 1);
            localparam [7:0] NUMBER = label;

            reg  [WIDTH-1:0] offset;
            wire [7:0]       offset_wide;
            wire             load;
            wire             entry_clk;

            assign offset_wide[WIDTH-1:0] = offset;
            if (WIDTH < 8) begin : g_pad
                assign offset_wide[7:WIDTH] = {(8-WIDTH){1'b0}};
            end

            assign load = restore | (demote & ((offset_wide ^ NUMBER) == high));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    offset <= {WIDTH{1'b0}};
                else
                    offset <= (low[WIDTH-1:0] ^ NUMBER[WIDTH-1:0]) & {WIDTH{~restore}};
            end

            assign offsets[8*label +: 8] = offset_wide;
        end
    endgenerate

    // Select the root of the label decoded to one-hot nibbles.
    // Bits 0 to 3 are selected by the low nibble first and bits 4 to 7 by the high nibble first, which
    // spreads the select's load evenly over the two nibbles' one-hot lines.
    always @* begin
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            for (group = 0; group < 16; group = group + 1) begin
                group_root[16*bit_index + group] = 1'b0;
                for (position = 0; position < 16; position = position + 1) begin
                    if (bit_index < 4) begin
                        entry = 16 * group + position;
                        group_root[16*bit_index + group] = group_root[16*bit_index + group] |
                            ((offsets[8*entry + bit_index] ^ entry[bit_index]) & low_hot[position]);
                    end else begin
                        entry = 16 * position + group;
                        group_root[16*bit_index + group] = group_root[16*bit_index + group] |
                            ((offsets[8*entry + bit_index] ^ entry[bit_index]) & high_hot[position]);
                    end
                end
            end
            if (bit_index < 4)
                root[bit_index] = |(group_root[16*bit_index +: 16] & high_hot);
            else
                root[bit_index] = |(group_root[16*bit_index +: 16] & low_hot);
        end
    end

endmodule
