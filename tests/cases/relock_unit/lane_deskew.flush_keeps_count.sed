# a flush leaves the FIFO count as it was
/^    if (rst | flush)$/{
N
s/^    if (rst | flush)\n      count <= 5'd0;/    if (rst)\n      count <= 5'd0;/
}
