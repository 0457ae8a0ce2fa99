# a flush clears the detector's history as a reset does
s/\.enable      (pop | rst),/.enable      (pop | rst | flush),/
/always @(posedge history_clk)/,/history <= 30'd0;/s/if (rst)$/if (rst | flush)/
