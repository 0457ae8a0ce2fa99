# the match is taken only while the history is not yet full
s/pop & history_full & (history_next == marker)/pop \& ~history_full \& (history_next == marker)/
