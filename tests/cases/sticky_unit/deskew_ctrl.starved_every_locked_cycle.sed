# starved takes the empty flags in advance cycles as well
s/(locked & ~advance_shared) ? empty : starved/locked ? empty : starved/
