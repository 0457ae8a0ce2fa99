# a 5-bit count that saturates at 16, so the first match comes on the 17th pop
s/reg  \[3:0\] popped;/reg  [4:0] popped;/
s/(popped == 4'd15)/(popped == 5'd16)/
s/popped <= popped + 4'd1;/popped <= popped + 5'd1;/
s/popped <= 4'd0;/popped <= 5'd0;/
