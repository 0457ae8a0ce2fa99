# Before the placement repair. scan_en and scan_mode hold one value in each mode, so under the SDC's case
# analysis the repair leaves their nets as they are, and scan_en alone reaches 11,800 pins. The case analysis is
# lifted for this stage so that repair_design builds their buffer trees; later stages read the SDC again.
unset_case_analysis [get_ports {scan_en scan_mode}]
