#!/bin/sh
# Scan shift simulation of a database's netlist through every chain
set -eu

platform=$FLOW_HOME/platforms/asap7
mkdir -p "$WORK"
test -f "$DB"
test -f "$CHAINS"

# Chain lengths; SDFH has only QN, so a chain of odd length inverts
awk '
  /^#/ { next }
  /^chain [0-9]+ clock [a-z_0-9]+ length [0-9]+$/ { chain = $2; length_of[chain] = $6; chains++; next }
  /^  [^ ]+$/ && chain != "" { flops[chain]++; next }
  { print "unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1 }
  END {
    if (bad || chains != 13) { print "expected 13 chains, read " chains > "/dev/stderr"; exit 1 }
    for (chain = 0; chain < 13; chain++) {
      if (flops[chain] != length_of[chain] || length_of[chain] == 0) {
        print "chain " chain " lists " flops[chain] " flops for a length of " length_of[chain] > "/dev/stderr"; exit 1
      }
      printf "+length%d=%d +invert%d=%d\n", chain, length_of[chain], chain, length_of[chain] % 2
    }
  }' "$CHAINS" > "$WORK/chains.args"

# Netlist from the database, without the cells that have no logic. SCAN_EDIT is a change to the database, such as
# a broken chain for a test case.
cat > "$WORK/netlist.tcl" <<TCL
read_db $DB
if {"${SCAN_EDIT:-}" ne ""} {
    source ${SCAN_EDIT:-}
}
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[\$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} \$master]} {
        lappend physical \$master
    }
}
write_verilog -remove_cells \$physical $WORK/netlist.v
TCL
openroad -no_init -exit "$WORK/netlist.tcl" > "$WORK/netlist.log" 2>&1 || { tail "$WORK/netlist.log"; exit 1; }

# Cell models from the Liberty functions; the clock gate and the SRAMs have their own models
libraries=$(ls $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*)
yosys -q -p "$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' $library; done) write_verilog -noattr $WORK/cells.v" \
    > "$WORK/cells.log" 2>&1 || { tail "$WORK/cells.log"; exit 1; }

iverilog -o "$WORK/scan_shift.vvp" -s scan_shift_tb scripts/scan_shift_tb.v "$WORK/netlist.v" "$WORK/cells.v" \
    tb/models/*.v > "$WORK/compile.log" 2>&1 || { tail "$WORK/compile.log"; exit 1; }
vvp -n "$WORK/scan_shift.vvp" $(cat "$WORK/chains.args") > "$WORK/scan_shift.log" 2>&1 || true

sed 's/^+length\([0-9]*\)=\([0-9]*\) .*/scan_chain\1_length \2/' "$WORK/chains.args"
cat "$WORK/scan_shift.log"
grep -qx 'SCAN PASS' "$WORK/scan_shift.log" && ! grep -q 'SCAN FAIL\|ERROR' "$WORK/scan_shift.log"
