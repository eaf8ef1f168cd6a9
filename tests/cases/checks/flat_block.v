// Small block with a late clock
module flat_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_delay_1;
  wire clk_delay_2;
  wire clk_delay_3;
  wire clk_late;
  wire q_n;

  // Four hold buffers on the clock, about 200 ps late at the slow corner
  HB4xp67_ASAP7_75t_R clock_delay_1 (.A(clk), .Y(clk_delay_1));
  HB4xp67_ASAP7_75t_R clock_delay_2 (.A(clk_delay_1), .Y(clk_delay_2));
  HB4xp67_ASAP7_75t_R clock_delay_3 (.A(clk_delay_2), .Y(clk_delay_3));
  HB4xp67_ASAP7_75t_R clock_delay_4 (.A(clk_delay_3), .Y(clk_late));

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_late), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R output_driver (.A(q_n), .Y(q));
endmodule
