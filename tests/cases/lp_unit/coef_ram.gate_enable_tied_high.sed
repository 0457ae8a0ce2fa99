# the gate's enable is tied high, so the gate never closes
s/\.enable      (enable)/.enable      (1'b1)/
