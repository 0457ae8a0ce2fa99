# the W1C clear wins over an event in every bit
s/sticky <= sticky_events | (sticky & ~sticky_clear);/sticky <= (sticky_events | sticky) \& ~sticky_clear;/
