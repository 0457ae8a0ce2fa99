# discard clears in the cycle after the flush, whether the buffer shows a word or not
s/^    else if (~word_available)$/    else/
