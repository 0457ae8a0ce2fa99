// Traceback bank, one 256x32 survivor SRAM

module tb_bank (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  addr,
  input  [31:0] write_data,
  output [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
