# the history counts as full after 14 pops, so a match can come on the 15th
s/(popped == 4'd15)/(popped == 4'd14)/
