# a flush clears the read pointer but not its half select
s/^      read_half <= 1'b0;/      read_half <= rst ? 1'b0 : read_half;/
