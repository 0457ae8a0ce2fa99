#!/bin/sh
# Gate-level workload run of a database's netlist, with the activity of every pin in a SAIF file
set -eu

platform=$FLOW_HOME/platforms/asap7
bench=${BENCH:-build/eco/marker_guard/src/tb/kearsarge_rx_tb.sv}
models=${MODELS:-$(ls "$(dirname "$bench")"/models/*.v)}
period=${PERIOD_NS:-0.94118}
test -f "$DB" || { echo "no database $DB"; exit 1; }
test -f "$bench" || { echo "no testbench $bench"; exit 1; }
for model in $models; do
    test -f "$model" || { echo "no model $model"; exit 1; }
done
for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || { echo "no $tool"; exit 1; }
done
mkdir -p "$WORK"
rm -f "$WORK"/ICG*.v "$WORK"/netlist.v "$WORK"/cells.v "$WORK"/power_top.sv "$WORK"/activity.saif "$WORK"/run.log
WORK=$(cd "$WORK" && pwd)

# Netlist from the database, without the cells that have no logic
cat > "$WORK/netlist.tcl" <<TCL
read_db $DB
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[\$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} \$master]} {
        lappend physical \$master
    }
}
write_verilog -remove_cells \$physical $WORK/netlist.v
TCL
openroad -no_init -exit "$WORK/netlist.tcl" > "$WORK/netlist.log" 2>&1 || { tail "$WORK/netlist.log"; exit 1; }
test -s "$WORK/netlist.v"

# Cell models from the Liberty functions of every flavour. The clock gate has no function there and comes from
# the models, as do the SRAMs.
libraries=$(ls $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2* \
               $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*)
yosys -q -p "$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' $library; done) write_verilog -noattr $WORK/cells.v" \
    > "$WORK/cells.log" 2>&1 || { tail "$WORK/cells.log"; exit 1; }

# Every cell in the netlist needs a model
awk '$1 ~ /_ASAP7_75t_|^fakeram/ && $2 != "" { print $1 }' "$WORK/netlist.v" | sort -u > "$WORK/used.txt"

# Clock gates of other sizes and flavours than the models get the ICGx1 model under their own name, where the
# kit's Liberty gives them the same latch-before-AND gate
icg_model=$(ls $models | grep '/ICGx1_ASAP7_75t_L\.v$' || true)
test -n "$icg_model" || { echo "no ICGx1_ASAP7_75t_L model among $models"; exit 1; }
for cell in $(grep '^ICG' "$WORK/used.txt"); do
    if ! ls $models | grep -q "/$cell\.v$"; then
        library=$(grep -l "cell ($cell)" $platform/lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_2*)
        awk -v cell="cell ($cell)" 'index($0, cell) { found = 1 } found && /clock_gating_integrated_cell/ { print; exit }' \
            $library | grep -q 'latch_posedge_precontrol' || { echo "$cell is not a latch_posedge_precontrol gate"; exit 1; }
        sed "s/^module ICGx1_ASAP7_75t_L /module $cell /" "$icg_model" > "$WORK/$cell.v"
        models="$models $WORK/$cell.v"
    fi
done
awk '/^module / { sub(/\(.*/, "", $2); print $2 }' "$WORK/cells.v" $models | sort -u > "$WORK/modelled.txt"
missing=$(comm -23 "$WORK/used.txt" "$WORK/modelled.txt")
if [ -n "$missing" ]; then
    echo "cells without a model: $missing"
    exit 1
fi

# SDFH has only QN. Its model must store the inverse of the selected input.
awk '/^module SDFHx1_ASAP7_75t_L\(/, /^endmodule/' "$WORK/cells.v" > "$WORK/sdfh.v"
grep -q 'assign QN = IQN;' "$WORK/sdfh.v" && grep -q 'always @(posedge CLK)' "$WORK/sdfh.v" \
    || { echo "unexpected SDFHx1 model"; exit 1; }

# Top with the trace of the design instance only
cat > "$WORK/power_top.sv" <<'SV'
`timescale 1ns / 1ps
module power_top;
  kearsarge_rx_tb tb ();
  string file;
  initial begin
    if (!$value$plusargs("saif=%s", file))
      file = "activity.saif";
    $dumpfile(file);
    $dumpvars(0, tb.dut);
  end
  final $display("POWER_SIM end_ns %0.3f", $realtime);
endmodule
SV

# Two compile jobs, at -O1 to keep the compile of the flat netlist short. Underscore names are traced, since
# most cell instances and nets of the netlist begin with one.
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique --trace-saif --trace-underscore -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module power_top -Mdir "$WORK/obj" -o power_top "$WORK/power_top.sv" "$bench" "$WORK/netlist.v" \
    "$WORK/cells.v" $models > "$WORK/compile.log" 2>&1 || { tail -20 "$WORK/compile.log"; exit 1; }
echo "POWER_SIM compile_s $(( $(date +%s) - start ))"

# The bench reads its case from tests/cases, so the run starts in the checkout
start=$(date +%s)
"$WORK/obj/power_top" +verilator+rand+reset+2 +verilator+seed+1 +test=workload +period_ns=$period \
    +saif="$WORK/activity.saif" > "$WORK/run.log" 2>&1 || true
echo "POWER_SIM run_s $(( $(date +%s) - start ))"
grep -v '^- ' "$WORK/run.log" | grep -v '^$' | tail -n 5

# A failed run leaves no activity behind, so that no later step reads it
grep -q '^BENCH PASS$' "$WORK/run.log" && ! grep -q 'BENCH FAIL' "$WORK/run.log" \
    || { rm -f "$WORK/activity.saif"; echo "POWER_SIM FAIL: the workload run did not pass"; exit 1; }
grep -q '^POWER_SIM end_ns' "$WORK/run.log" || { rm -f "$WORK/activity.saif"; echo "POWER_SIM FAIL: no end time"; exit 1; }
test -s "$WORK/activity.saif" || { echo "POWER_SIM FAIL: no activity file"; exit 1; }
echo "POWER_SIM PASS $WORK/activity.saif"
