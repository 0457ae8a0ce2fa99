# the sign bit of the sample is taken as it is
s/assign head_level = {~head\[5\], head\[4\]};/assign head_level = {head[5], head[4]};/
