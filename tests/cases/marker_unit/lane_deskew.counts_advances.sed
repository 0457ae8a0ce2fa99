# the count takes only advances, not search pops
s/else if (pop & ~history_full)/else if (advance \& ~history_full)/
