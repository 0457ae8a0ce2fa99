# the cell's scan enable pin is tied low
s/\.SE   (test_enable)/.SE   (1'b0)/
