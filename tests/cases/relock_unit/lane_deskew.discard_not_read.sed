# while discarding, the buffer is not read
s/assign read = take | (word_available & discard);/assign read = take;/
