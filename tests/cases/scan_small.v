// Small stitched netlist
module scan_small_part (clk, scan_en, d, si, so);
  input clk;
  input scan_en;
  input [1:0] d;
  input si;
  output so;
  wire mid;
  wire mid_buffered;

  SDFHx1_ASAP7_75t_R \part_q[0]  (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(si), .QN(mid));
  BUFx2_ASAP7_75t_L part_buffer (.A(mid), .Y(mid_buffered));
  SDFHx2_ASAP7_75t_SL \part_q[1]  (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(mid_buffered), .QN(so));
endmodule

module scan_small (clk, rst_n, scan_en, scan_mode, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [3:0] data_in;
  output [1:0] data_out;
  wire gated_clk;
  wire enable;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  AND2x2_ASAP7_75t_R enable_gate (.A(data_in[3]), .B(rst_n), .Y(enable));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R \q[0]  (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
  scan_small_part part (.clk(gated_clk), .scan_en(scan_en), .d({data_in[2], data_in[1]}), .si(n0), .so(n1));
  SDFHx1_ASAP7_75t_R \q[1]  (.CLK(gated_clk), .D(n1), .SE(scan_en), .SI(n1), .QN(n2));
  assign scan_out[0] = n2;

  INVx1_ASAP7_75t_R chain_inverter (.A(scan_in[1]), .Y(n3));
  SDFHx1_ASAP7_75t_L \q[2]  (.CLK(clk), .D(data_in[3]), .SE(scan_en), .SI(n3), .QN(n4));
  SDFHx1_ASAP7_75t_R \q[3]  (.CLK(gated_clk), .D(n4), .SE(scan_en), .SI(n4), .QN(n5));
  SDFHx1_ASAP7_75t_R \q[4]  (.CLK(clk), .D(n5), .SE(scan_en), .SI(n5), .QN(n6));
  BUFx2_ASAP7_75t_R out_buffer (.A(n6), .Y(scan_out[1]));
  assign data_out = {n6, n2};
endmodule
