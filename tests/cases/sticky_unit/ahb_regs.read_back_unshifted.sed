# the read-back word without the reserved bit 2
s/{20'd0, sticky\[10:2\], 1'b0, sticky\[1:0\]}/{21'd0, sticky}/
