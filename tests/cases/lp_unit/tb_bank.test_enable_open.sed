# the gate's test enable is left unconnected
s/\.test_enable (test_enable)/.test_enable ()/
