// Two-flop synchronizer

module sync_2ff #(
  parameter WIDTH = 1
) (
  input                  clk,
  input                  rst,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;

  always @(posedge clk) begin
    if (rst) begin
      stage1 <= {WIDTH{1'b0}};
      q <= {WIDTH{1'b0}};
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
