# the count wraps after 15 instead of saturating
s/else if (pop & ~history_full)/else if (pop)/
