# a flush clears the pop count as a reset does
/reg  \[3:0\] popped;/,/popped <= popped + 4'd1;/s/if (rst)$/if (rst | flush)/
