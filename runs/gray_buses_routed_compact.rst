.. Copied from build/own_checks_compact/gray_bus_table.rst, written by make own-signoff-compact (make gray-report,
   scripts/gray_bus_table.tcl) on the compact_vt variant of release 2.0 (tree of commit 13ccde1); run record Derivative compact.


Gray pointer buses of build/flow/results/asap7/kearsarge_rx/compact_vt/6_final.odb with build/flow/results/asap7/kearsarge_rx/compact_vt/6_final.spef.

The delay runs from the launch flop's clock pin to the D pin of the first synchronizer flop. The spread is the bus's bit-to-bit arrival spread at its synchronizer, with both clock trees counted. The limits are 500 ps of delay and 100 ps of spread at each corner.

Synthesis merges the top bit of each read pointer with the top bit of the binary pointer, so that bit is launched from a ``read_binary`` flop.

======  ===  =====================================  ===================================================  =============  =============  ==============  ==============  ======
Bus     Bit  Launch flop                            First synchronizer flop                              SS delay (ps)  FF delay (ps)  SS spread (ps)  FF spread (ps)  Result
======  ===  =====================================  ===================================================  =============  =============  ==============  ==============  ======
write0  0    ``u_eb0/write_gray[0]$_SDFFE_PP0P_``   ``u_eb0/u_write_pointer_sync/stage1[0]$_SDFF_PP0_``  123.5          66.4           19.5            10.7            met
write0  1    ``u_eb0/write_gray[1]$_SDFFE_PP0P_``   ``u_eb0/u_write_pointer_sync/stage1[1]$_SDFF_PP0_``  123.4          66.4           19.5            10.7            met
write0  2    ``u_eb0/write_gray[2]$_SDFFE_PP0P_``   ``u_eb0/u_write_pointer_sync/stage1[2]$_SDFF_PP0_``  121.5          65.2           19.5            10.7            met
write0  3    ``u_eb0/write_gray[3]$_SDFFE_PP0P_``   ``u_eb0/u_write_pointer_sync/stage1[3]$_SDFF_PP0_``  140.3          75.1           19.5            10.7            met
read0   0    ``u_eb0/read_gray[0]$_SDFFE_PP0P_``    ``u_eb0/u_read_pointer_sync/stage1[0]$_SDFF_PP0_``   117.0          62.3           18.1            10.0            met
read0   1    ``u_eb0/read_gray[1]$_SDFFE_PP0P_``    ``u_eb0/u_read_pointer_sync/stage1[1]$_SDFF_PP0_``   120.2          64.2           18.1            10.0            met
read0   2    ``u_eb0/read_gray[2]$_SDFFE_PP0P_``    ``u_eb0/u_read_pointer_sync/stage1[2]$_SDFF_PP0_``   122.8          65.5           18.1            10.0            met
read0   3    ``u_eb0/read_binary[3]$_SDFFE_PP0P_``  ``u_eb0/u_read_pointer_sync/stage1[3]$_SDFF_PP0_``   135.2          72.3           18.1            10.0            met
write1  0    ``u_eb1/write_gray[0]$_SDFFE_PP0P_``   ``u_eb1/u_write_pointer_sync/stage1[0]$_SDFF_PP0_``  123.3          66.3           22.3            12.5            met
write1  1    ``u_eb1/write_gray[1]$_SDFFE_PP0P_``   ``u_eb1/u_write_pointer_sync/stage1[1]$_SDFF_PP0_``  124.1          66.6           22.3            12.5            met
write1  2    ``u_eb1/write_gray[2]$_SDFFE_PP0P_``   ``u_eb1/u_write_pointer_sync/stage1[2]$_SDFF_PP0_``  126.4          67.7           22.3            12.5            met
write1  3    ``u_eb1/write_gray[3]$_SDFFE_PP0P_``   ``u_eb1/u_write_pointer_sync/stage1[3]$_SDFF_PP0_``  141.1          75.8           22.3            12.5            met
read1   0    ``u_eb1/read_gray[0]$_SDFFE_PP0P_``    ``u_eb1/u_read_pointer_sync/stage1[0]$_SDFF_PP0_``   118.6          62.8           16.1            9.7             met
read1   1    ``u_eb1/read_gray[1]$_SDFFE_PP0P_``    ``u_eb1/u_read_pointer_sync/stage1[1]$_SDFF_PP0_``   122.6          65.5           16.1            9.7             met
read1   2    ``u_eb1/read_gray[2]$_SDFFE_PP0P_``    ``u_eb1/u_read_pointer_sync/stage1[2]$_SDFF_PP0_``   122.5          65.5           16.1            9.7             met
read1   3    ``u_eb1/read_binary[3]$_SDFFE_PP0P_``  ``u_eb1/u_read_pointer_sync/stage1[3]$_SDFF_PP0_``   133.5          71.5           16.1            9.7             met
write2  0    ``u_eb2/write_gray[0]$_SDFFE_PP0P_``   ``u_eb2/u_write_pointer_sync/stage1[0]$_SDFF_PP0_``  122.1          65.7           20.5            10.9            met
write2  1    ``u_eb2/write_gray[1]$_SDFFE_PP0P_``   ``u_eb2/u_write_pointer_sync/stage1[1]$_SDFF_PP0_``  124.2          66.8           20.5            10.9            met
write2  2    ``u_eb2/write_gray[2]$_SDFFE_PP0P_``   ``u_eb2/u_write_pointer_sync/stage1[2]$_SDFF_PP0_``  120.9          65.0           20.5            10.9            met
write2  3    ``u_eb2/write_gray[3]$_SDFFE_PP0P_``   ``u_eb2/u_write_pointer_sync/stage1[3]$_SDFF_PP0_``  142.0          76.0           20.5            10.9            met
read2   0    ``u_eb2/read_gray[0]$_SDFFE_PP0P_``    ``u_eb2/u_read_pointer_sync/stage1[0]$_SDFF_PP0_``   120.2          63.3           19.8            11.8            met
read2   1    ``u_eb2/read_gray[1]$_SDFFE_PP0P_``    ``u_eb2/u_read_pointer_sync/stage1[1]$_SDFF_PP0_``   126.3          67.3           19.8            11.8            met
read2   2    ``u_eb2/read_gray[2]$_SDFFE_PP0P_``    ``u_eb2/u_read_pointer_sync/stage1[2]$_SDFF_PP0_``   124.2          66.3           19.8            11.8            met
read2   3    ``u_eb2/read_binary[3]$_SDFFE_PP0P_``  ``u_eb2/u_read_pointer_sync/stage1[3]$_SDFF_PP0_``   139.0          73.9           19.8            11.8            met
write3  0    ``u_eb3/write_gray[0]$_SDFFE_PP0P_``   ``u_eb3/u_write_pointer_sync/stage1[0]$_SDFF_PP0_``  125.1          67.1           21.8            11.3            met
write3  1    ``u_eb3/write_gray[1]$_SDFFE_PP0P_``   ``u_eb3/u_write_pointer_sync/stage1[1]$_SDFF_PP0_``  123.3          66.4           21.8            11.3            met
write3  2    ``u_eb3/write_gray[2]$_SDFFE_PP0P_``   ``u_eb3/u_write_pointer_sync/stage1[2]$_SDFF_PP0_``  121.8          65.4           21.8            11.3            met
write3  3    ``u_eb3/write_gray[3]$_SDFFE_PP0P_``   ``u_eb3/u_write_pointer_sync/stage1[3]$_SDFF_PP0_``  143.3          76.4           21.8            11.3            met
read3   0    ``u_eb3/read_gray[0]$_SDFFE_PP0P_``    ``u_eb3/u_read_pointer_sync/stage1[0]$_SDFF_PP0_``   121.9          64.7           14.4            8.1             met
read3   1    ``u_eb3/read_gray[1]$_SDFFE_PP0P_``    ``u_eb3/u_read_pointer_sync/stage1[1]$_SDFF_PP0_``   121.9          65.2           14.4            8.1             met
read3   2    ``u_eb3/read_gray[2]$_SDFFE_PP0P_``    ``u_eb3/u_read_pointer_sync/stage1[2]$_SDFF_PP0_``   125.2          66.9           14.4            8.1             met
read3   3    ``u_eb3/read_binary[3]$_SDFFE_PP0P_``  ``u_eb3/u_read_pointer_sync/stage1[3]$_SDFF_PP0_``   136.3          72.9           14.4            8.1             met
======  ===  =====================================  ===================================================  =============  =============  ==============  ==============  ======
