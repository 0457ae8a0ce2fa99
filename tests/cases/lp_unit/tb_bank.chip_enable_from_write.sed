# the macro's chip enable is taken from write, so reads are lost
s/\.ce_in   (enable)/.ce_in   (write)/
