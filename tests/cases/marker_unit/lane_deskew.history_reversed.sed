# the head joins the history at the oldest end
s/assign history_next = {head_level, history};/assign history_next = {history, head_level};/
