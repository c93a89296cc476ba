// Label flag select

module label_flag_select (
    input  wire [255:0] flags,
    input  wire [15:0]  high_hot,
    input  wire [15:0]  low_hot,
    output reg          flag
);

    reg [15:0] group_flag;
    integer    group;

    always @* begin
        for (group = 0; group < 16; group = group + 1)
            group_flag[group] = |(flags[16*group +: 16] & low_hot);
        flag = |(group_flag & high_hot);
    end

endmodule
