# a reset leaves the count as it was
s/popped <= 4'd0;/popped <= popped;/
