# a flush leaves the read pointer and half select as they were
/^    if (rst | flush) begin$/{
N
s/^    if (rst | flush) begin\n      read_word <= 4'd0;/    if (rst) begin\n      read_word <= 4'd0;/
}
