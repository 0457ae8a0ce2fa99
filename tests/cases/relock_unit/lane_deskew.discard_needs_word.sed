# a flush sets discard only when the buffer shows a word in the flush cycle
s/^      discard <= 1'b1;/      discard <= word_available;/
