# the W1C clear wins over an event in overflow_lane and empty_lane
s/sticky <= sticky_events | (sticky & ~sticky_clear);/sticky <= (sticky_events | (sticky \& ~sticky_clear)) \& ~{sticky_clear[10:3], 3'd0};/
