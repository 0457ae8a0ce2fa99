# the level is sliced from the second sample of the symbol
s/assign head_level = {~head\[5\], head\[4\]};/assign head_level = {~head[11], head[10]};/
