# the count runs on every cycle out of reset, popped or not
s/else if (pop & ~history_full)/else if (~history_full)/
