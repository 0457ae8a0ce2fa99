# both gate inputs take the chip enable, so scan shift opens nothing
s/\.test_enable (test_enable)/.test_enable (enable)/
