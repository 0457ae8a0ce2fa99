# a return to search clears the count as well
/reg  \[3:0\] popped;/,/popped <= popped + 4'd1;/s/if (rst)$/if (rst | flush)/
