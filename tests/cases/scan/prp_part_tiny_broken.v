// The four-chain netlist with the link into chain 2's third flop taken from its first flop, so that the second is skipped.
module prp_part (bist_done, bist_fail, bist_start, clk, down_addr, down_atm_credit, down_data,
    down_op, down_valid, down_wr_credit, rst_n, scan_en, scan_in, scan_mode, scan_out, up_bank_busy,
    up_bank_busy_ahead,
    up_busy, up_chan, up_credit, up_data, up_elem, up_last, up_rate_valid, up_valid);
  output bist_done;
  output [3:0] bist_fail;
  input bist_start;
  input clk;
  input [9:0] down_addr;
  output down_atm_credit;
  input [63:0] down_data;
  input [2:0] down_op;
  input down_valid;
  output down_wr_credit;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  input scan_mode;
  output [3:0] scan_out;
  output [1:0] up_bank_busy;
  output [1:0] up_bank_busy_ahead;
  output up_busy;
  output [3:0] up_chan;
  input up_credit;
  output [31:0] up_data;
  output [1:0] up_elem;
  output up_last;
  output up_rate_valid;
  output up_valid;

  wire gated_clk;
  wire buffered_clk;
  wire late_clk;
  wire [2:0] c0;
  wire [3:0] c1;
  wire [4:0] c2;
  wire [5:0] c3;
  wire hold;

  // CLOCKS
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(1'b0), .SE(scan_mode), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clk), .Y(buffered_clk));
  BUFx4_ASAP7_75t_R clock_buffer_1 (.A(buffered_clk), .Y(late_clk));

  // CHAIN 0
  SDFHx1_ASAP7_75t_L c0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(c0[0]));
  SDFHx1_ASAP7_75t_R c0_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c0[0]), .QN(c0[1]));
  SDFHx1_ASAP7_75t_SL c0_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c0[1]), .QN(c0[2]));
  AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(scan_mode), .B(c0[2]), .Y(scan_out[0]));

  // CHAIN 1
  SDFHx1_ASAP7_75t_L c1_0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(c1[0]));
  SDFHx1_ASAP7_75t_L c1_1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(c1[0]), .QN(c1[1]));
  SDFHx1_ASAP7_75t_L c1_2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(c1[1]), .QN(c1[2]));
  SDFHx1_ASAP7_75t_L c1_3 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(c1[2]), .QN(c1[3]));
  AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(scan_mode), .B(c1[3]), .Y(scan_out[1]));

  // CHAIN 2
  SDFHx1_ASAP7_75t_L c2_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(c2[0]));
  SDFHx1_ASAP7_75t_L c2_1 (.CLK(late_clk), .D(rst_n), .SE(scan_en), .SI(c2[0]), .QN(c2[1]));
  SDFHx1_ASAP7_75t_L c2_2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(c2[0]), .QN(c2[2]));
  SDFHx1_ASAP7_75t_L c2_3 (.CLK(late_clk), .D(rst_n), .SE(scan_en), .SI(c2[2]), .QN(c2[3]));
  SDFHx1_ASAP7_75t_L c2_4 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c2[3]), .QN(c2[4]));
  AND2x2_ASAP7_75t_L scan_out_gate_2 (.A(scan_mode), .B(c2[4]), .Y(scan_out[2]));

  // CHAIN 3
  SDFHx1_ASAP7_75t_L c3_0 (.CLK(late_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(c3[0]));
  SDFHx1_ASAP7_75t_L c3_1 (.CLK(late_clk), .D(rst_n), .SE(scan_en), .SI(c3[0]), .QN(c3[1]));
  HB1xp67_ASAP7_75t_L hold_buffer (.A(c3[1]), .Y(hold));
  SDFHx1_ASAP7_75t_L c3_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(hold), .QN(c3[2]));
  SDFHx1_ASAP7_75t_L c3_3 (.CLK(buffered_clk), .D(rst_n), .SE(scan_en), .SI(c3[2]), .QN(c3[3]));
  SDFHx1_ASAP7_75t_L c3_4 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(c3[3]), .QN(c3[4]));
  SDFHx1_ASAP7_75t_L c3_5 (.CLK(late_clk), .D(rst_n), .SE(scan_en), .SI(c3[4]), .QN(c3[5]));
  AND2x2_ASAP7_75t_L scan_out_gate_3 (.A(scan_mode), .B(c3[5]), .Y(scan_out[3]));

endmodule
