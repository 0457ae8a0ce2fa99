# a plain AND gate in place of the integrated gate, which passes enable changes in the high phase
/ICGx1_ASAP7_75t_L u_icg (/,/);/c\
\  assign gated_clk = clk & (enable | test_enable);
