// Single-port 256x32 SRAM model
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];

  // Write, or read into the output register
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // Read data is undefined after a write or an idle cycle
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 32'bx;
  end
endmodule
