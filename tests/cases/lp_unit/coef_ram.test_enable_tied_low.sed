# the gate's test enable is tied low, so scan shift does not clock the macro
s/\.test_enable (test_enable)/.test_enable (1'b0)/
