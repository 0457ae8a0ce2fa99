# the clear takes write data bits 10:0, ignoring the reserved bit 2
s/& {access_write_data\[11:3\], access_write_data\[1:0\]};/\& access_write_data[10:0];/
