# The routed patch as DEF, for the router's checker (eco_rule_check.tcl)
read_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
