// Small top with two block instances
module flat_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire launch_n;
  wire launch;
  wire block_0_q;
  wire block_1_q;
  wire capture_n;

  DFFHQNx1_ASAP7_75t_R launch_flop (.CLK(clk), .D(data_in), .QN(launch_n));
  INVx1_ASAP7_75t_R launch_driver (.A(launch_n), .Y(launch));
  flat_block u_block0 (.clk(clk), .d(launch), .q(block_0_q));
  flat_block u_block1 (.clk(clk), .d(launch), .q(block_1_q));
  DFFHQNx1_ASAP7_75t_R capture_flop (.CLK(clk), .D(block_0_q), .QN(capture_n));
  INVx1_ASAP7_75t_R output_driver (.A(capture_n), .Y(data_out));
endmodule
