# Shift SDC with scan_out[12] left out of the core outputs, so that it has no output delay in shift mode
/^set core_outputs /s/ scan_out\[12\]}/}/
