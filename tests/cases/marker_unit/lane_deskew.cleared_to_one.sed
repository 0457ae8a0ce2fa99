# a reset sets the count to 1, so the history counts as full after 14 pops
s/popped <= 4'd0;/popped <= 4'd1;/
