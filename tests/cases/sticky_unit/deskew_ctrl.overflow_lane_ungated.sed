# overflow_lane set by a restart in search
s/{4{lose_lock}} & overflow,/overflow,/
