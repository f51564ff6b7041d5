// Small netlist for the hand-off check's self-test
module handoff_case (clk,
    in_valid,
    out_valid,
    rst_n,
    in_data,
    out_data);
 input clk;
 input in_valid;
 output out_valid;
 input rst_n;
 input [3:0] in_data;
 output [1:0] out_data;

 wire _0_;

 sg13g2_dfrbpq_1 valid_reg (.RESET_B(rst_n),
    .D(in_valid),
    .Q(out_valid),
    .CLK(clk));
 sg13g2_xor2_1 _1_ (.A(in_data[0]),
    .B(in_data[1]),
    .X(out_data[0]));
 sg13g2_xor2_1 _2_ (.A(in_data[2]),
    .B(in_data[3]),
    .X(_0_));
 sg13g2_buf_1 _3_ (.A(_0_),
    .X(out_data[1]));
endmodule
