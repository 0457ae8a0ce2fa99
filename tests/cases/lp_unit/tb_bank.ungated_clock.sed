# the macro keeps the ungated clock, as in release 2.2
s/\.clk     (ram_clk)/.clk     (clk)/
