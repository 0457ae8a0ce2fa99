# the gate opens on writes only, so a read gets no clock edge
s/\.enable      (enable)/.enable      (write)/
