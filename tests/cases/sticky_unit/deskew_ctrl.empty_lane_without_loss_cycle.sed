# empty_lane from starved alone, missing a wait in the loss cycle itself
s/{4{lose_lock}} & starved_now/{4{lose_lock}} \& starved/
