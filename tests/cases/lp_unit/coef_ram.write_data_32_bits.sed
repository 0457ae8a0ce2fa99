# the write data port keeps tb_bank's width, so the upper half of each word is written as zero
s/input  \[63:0\] write_data/input  [31:0] write_data/
