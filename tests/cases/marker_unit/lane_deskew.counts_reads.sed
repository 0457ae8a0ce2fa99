# the count takes words read from the elastic buffer instead of pops
s/else if (pop & ~history_full)/else if (read \& ~history_full)/
