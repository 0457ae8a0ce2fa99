# the count is held clear while locked
/reg  \[3:0\] popped;/,/popped <= popped + 4'd1;/s/if (rst)$/if (rst | locked)/
