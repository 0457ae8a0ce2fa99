# overflow_lane in lane order reversed
s/{4{lose_lock}} & overflow,/{4{lose_lock}} \& {overflow[0], overflow[1], overflow[2], overflow[3]},/
