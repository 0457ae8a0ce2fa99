# a 3-bit pop count, which never reaches 15
s/reg  \[3:0\] popped;/reg  [2:0] popped;/
