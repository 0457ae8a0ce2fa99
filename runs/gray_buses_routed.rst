.. Copied from build/own_checks/gray_bus_table.rst, written by make gray-report (scripts/gray_bus_table.tcl) on the
   eco_vt variant of the closure run (flow of commit 5454a64: ECO at 5 ps, then Vt swaps on clock paths); run record Closure.


Gray pointer buses of build/flow/results/asap7/kearsarge_rx/eco_vt/6_final.odb with build/flow/results/asap7/kearsarge_rx/eco_vt/6_final.spef.

The delay runs from the launch flop's clock pin to the D pin of the first synchronizer flop. The spread is the bus's bit-to-bit arrival spread at its synchronizer, with both clock trees counted. The limits are 500 ps of delay and 100 ps of spread at each corner.

Synthesis merges the top bit of each read pointer with the top bit of the binary pointer, so that bit is launched from a ``read_binary`` flop.

======  ===  =====================================  ===================================================  =============  =============  ==============  ==============  ======
Bus     Bit  Launch flop                            First synchronizer flop                              SS delay (ps)  FF delay (ps)  SS spread (ps)  FF spread (ps)  Result
======  ===  =====================================  ===================================================  =============  =============  ==============  ==============  ======
write0  0    ``u_eb0/write_gray[0]$_SDFFE_PP0P_``   ``u_eb0/u_write_pointer_sync/stage1[0]$_SDFF_PP0_``  120.8          65.1           19.6            10.3            met
write0  1    ``u_eb0/write_gray[1]$_SDFFE_PP0P_``   ``u_eb0/u_write_pointer_sync/stage1[1]$_SDFF_PP0_``  123.4          66.2           19.6            10.3            met
write0  2    ``u_eb0/write_gray[2]$_SDFFE_PP0P_``   ``u_eb0/u_write_pointer_sync/stage1[2]$_SDFF_PP0_``  120.8          65.0           19.6            10.3            met
write0  3    ``u_eb0/write_gray[3]$_SDFFE_PP0P_``   ``u_eb0/u_write_pointer_sync/stage1[3]$_SDFF_PP0_``  140.4          75.4           19.6            10.3            met
read0   0    ``u_eb0/read_gray[0]$_SDFFE_PP0P_``    ``u_eb0/u_read_pointer_sync/stage1[0]$_SDFF_PP0_``   120.4          64.0           15.2            8.5             met
read0   1    ``u_eb0/read_gray[1]$_SDFFE_PP0P_``    ``u_eb0/u_read_pointer_sync/stage1[1]$_SDFF_PP0_``   122.2          65.5           15.2            8.5             met
read0   2    ``u_eb0/read_gray[2]$_SDFFE_PP0P_``    ``u_eb0/u_read_pointer_sync/stage1[2]$_SDFF_PP0_``   123.5          66.0           15.2            8.5             met
read0   3    ``u_eb0/read_binary[3]$_SDFFE_PP0P_``  ``u_eb0/u_read_pointer_sync/stage1[3]$_SDFF_PP0_``   135.5          72.3           15.2            8.5             met
write1  0    ``u_eb1/write_gray[0]$_SDFFE_PP0P_``   ``u_eb1/u_write_pointer_sync/stage1[0]$_SDFF_PP0_``  125.8          67.3           21.3            11.3            met
write1  1    ``u_eb1/write_gray[1]$_SDFFE_PP0P_``   ``u_eb1/u_write_pointer_sync/stage1[1]$_SDFF_PP0_``  126.2          67.7           21.3            11.3            met
write1  2    ``u_eb1/write_gray[2]$_SDFFE_PP0P_``   ``u_eb1/u_write_pointer_sync/stage1[2]$_SDFF_PP0_``  122.5          65.8           21.3            11.3            met
write1  3    ``u_eb1/write_gray[3]$_SDFFE_PP0P_``   ``u_eb1/u_write_pointer_sync/stage1[3]$_SDFF_PP0_``  143.6          76.9           21.3            11.3            met
read1   0    ``u_eb1/read_gray[0]$_SDFFE_PP0P_``    ``u_eb1/u_read_pointer_sync/stage1[0]$_SDFF_PP0_``   119.9          63.5           14.7            8.5             met
read1   1    ``u_eb1/read_gray[1]$_SDFFE_PP0P_``    ``u_eb1/u_read_pointer_sync/stage1[1]$_SDFF_PP0_``   120.9          64.9           14.7            8.5             met
read1   2    ``u_eb1/read_gray[2]$_SDFFE_PP0P_``    ``u_eb1/u_read_pointer_sync/stage1[2]$_SDFF_PP0_``   121.1          64.8           14.7            8.5             met
read1   3    ``u_eb1/read_binary[3]$_SDFFE_PP0P_``  ``u_eb1/u_read_pointer_sync/stage1[3]$_SDFF_PP0_``   134.7          72.1           14.7            8.5             met
write2  0    ``u_eb2/write_gray[0]$_SDFFE_PP0P_``   ``u_eb2/u_write_pointer_sync/stage1[0]$_SDFF_PP0_``  121.5          65.6           21.0            11.0            met
write2  1    ``u_eb2/write_gray[1]$_SDFFE_PP0P_``   ``u_eb2/u_write_pointer_sync/stage1[1]$_SDFF_PP0_``  122.8          65.9           21.0            11.0            met
write2  2    ``u_eb2/write_gray[2]$_SDFFE_PP0P_``   ``u_eb2/u_write_pointer_sync/stage1[2]$_SDFF_PP0_``  123.1          65.9           21.0            11.0            met
write2  3    ``u_eb2/write_gray[3]$_SDFFE_PP0P_``   ``u_eb2/u_write_pointer_sync/stage1[3]$_SDFF_PP0_``  143.3          77.0           21.0            11.0            met
read2   0    ``u_eb2/read_gray[0]$_SDFFE_PP0P_``    ``u_eb2/u_read_pointer_sync/stage1[0]$_SDFF_PP0_``   117.3          62.4           36.5            19.8            met
read2   1    ``u_eb2/read_gray[1]$_SDFFE_PP0P_``    ``u_eb2/u_read_pointer_sync/stage1[1]$_SDFF_PP0_``   127.9          68.1           36.5            19.8            met
read2   2    ``u_eb2/read_gray[2]$_SDFFE_PP0P_``    ``u_eb2/u_read_pointer_sync/stage1[2]$_SDFF_PP0_``   119.5          64.0           36.5            19.8            met
read2   3    ``u_eb2/read_binary[3]$_SDFFE_PP0P_``  ``u_eb2/u_read_pointer_sync/stage1[3]$_SDFF_PP0_``   144.7          77.0           36.5            19.8            met
write3  0    ``u_eb3/write_gray[0]$_SDFFE_PP0P_``   ``u_eb3/u_write_pointer_sync/stage1[0]$_SDFF_PP0_``  123.2          66.3           21.5            12.1            met
write3  1    ``u_eb3/write_gray[1]$_SDFFE_PP0P_``   ``u_eb3/u_write_pointer_sync/stage1[1]$_SDFF_PP0_``  122.5          66.0           21.5            12.1            met
write3  2    ``u_eb3/write_gray[2]$_SDFFE_PP0P_``   ``u_eb3/u_write_pointer_sync/stage1[2]$_SDFF_PP0_``  121.9          65.5           21.5            12.1            met
write3  3    ``u_eb3/write_gray[3]$_SDFFE_PP0P_``   ``u_eb3/u_write_pointer_sync/stage1[3]$_SDFF_PP0_``  142.4          76.5           21.5            12.1            met
read3   0    ``u_eb3/read_gray[0]$_SDFFE_PP0P_``    ``u_eb3/u_read_pointer_sync/stage1[0]$_SDFF_PP0_``   119.9          63.4           14.3            7.8             met
read3   1    ``u_eb3/read_gray[1]$_SDFFE_PP0P_``    ``u_eb3/u_read_pointer_sync/stage1[1]$_SDFF_PP0_``   120.9          64.6           14.3            7.8             met
read3   2    ``u_eb3/read_gray[2]$_SDFFE_PP0P_``    ``u_eb3/u_read_pointer_sync/stage1[2]$_SDFF_PP0_``   120.3          64.3           14.3            7.8             met
read3   3    ``u_eb3/read_binary[3]$_SDFFE_PP0P_``  ``u_eb3/u_read_pointer_sync/stage1[3]$_SDFF_PP0_``   134.9          72.0           14.3            7.8             met
======  ===  =====================================  ===================================================  =============  =============  ==============  ==============  ======
