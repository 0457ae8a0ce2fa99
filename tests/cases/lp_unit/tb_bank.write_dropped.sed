# the macro's write enable is tied low
s/\.we_in   (write)/.we_in   (1'b0)/
