# both cell pins take the test enable, so only scan shift opens the gate
s/\.ENA  (enable)/.ENA  (test_enable)/
