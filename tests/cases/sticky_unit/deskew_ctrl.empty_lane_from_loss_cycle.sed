# empty_lane from the empty flags of the loss cycle, no starved register
s/{4{lose_lock}} & starved_now/{4{lose_lock}} \& empty/
