# words read while discarding are written into the FIFO
s/assign take = word_available & room & ~discard;/assign take = word_available \& room;/
