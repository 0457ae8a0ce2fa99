// Bonded decision output registers

module dec_out (
  input            clk,
  input            rst,
  input      [3:0] decision_valid,
  input      [7:0] decision,
  output reg [7:0] dec_data,
  output reg       dec_valid
);

  wire group_valid = &decision_valid;

  always @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_data <= 8'd0;
    end else begin
      dec_valid <= group_valid;
      if (group_valid)
        dec_data <= decision;
    end
  end

endmodule
