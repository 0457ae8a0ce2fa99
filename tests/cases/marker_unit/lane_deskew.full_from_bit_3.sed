# the history counts as full once bit 3 of the count is set, after 8 pops
s/(popped == 4'd15)/popped[3]/
