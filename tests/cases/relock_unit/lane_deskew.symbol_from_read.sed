# the next-cycle symbol follows the read, so a dropped word signals a symbol for advance
s/assign has_symbol_next = take |/assign has_symbol_next = read |/
