# the match is taken without the guard, as in release 2.1
s/pop & history_full & (history_next == marker)/pop \& (history_next == marker)/
