# a flush leaves the write pointer as it was
/^    if (rst | flush) begin$/{
N
s/^    if (rst | flush) begin\n      write_word <= 4'd0;/    if (rst) begin\n      write_word <= 4'd0;/
}
