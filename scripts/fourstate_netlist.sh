#!/bin/sh
# Four-state simulation of a database's netlist: no control output unknown once its reset has acted
set -eu

platform=$FLOW_HOME/platforms/asap7
mkdir -p "$WORK"
rm -f "$WORK"/netlist.v "$WORK"/cells.v "$WORK"/flops_without_reset.vh "$WORK"/fourstate.vvp "$WORK"/run_*
test -f "$DB" || { echo "no database $DB"; exit 1; }

# Netlist from the database, without the cells that have no logic. EDIT is a change to the database, such as a
# control flop that has lost its reset, for a test case.
cat > "$WORK/netlist.tcl" <<TCL
read_db $DB
if {"${EDIT:-}" ne ""} {
    source ${EDIT:-}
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
grep -v '^OpenROAD \|^Features\|^This program\|^Components' "$WORK/netlist.log" || true
test -s "$WORK/netlist.v"

# Cell models from the Liberty functions; the clock gate and the SRAMs have their own models
libraries=$(ls $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*)
yosys -q -p "$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' $library; done) write_verilog -noattr $WORK/cells.v" \
    > "$WORK/cells.log" 2>&1 || { tail "$WORK/cells.log"; exit 1; }

# Flops without a reset, by the cell type that synthesis named them after ($_DFF_P_, $_DFFE_PP_). A flop of any
# other name keeps its x.
awk '$1 ~ /^(SDF|DFF)/ { flops++ }
     $1 ~ /^(SDF|DFF)/ && $2 ~ /\$_DFFE?_[PN]+_$/ { print "    draw(bench.dut." $2 " .IQN);"; unreset++ }
     END { printf "%d flops, %d of them without reset\n", flops, unreset > "/dev/stderr"; if (flops == 0) exit 1 }' \
    "$WORK/netlist.v" > "$WORK/flops_without_reset.vh"

# Two runs: a drawn state of the flops without reset, and its inverse. Without a seed, the released bench runs
# alone and no flop is drawn.
seed=${DRAW_SEED-1}
if [ -n "$seed" ]; then
    top=fourstate_netlist_tb
    runs="drawn inverse"
else
    top=fourstate_tb
    runs=unknown
fi
iverilog -g2012 -I "$WORK" -o "$WORK/fourstate.vvp" -s $top tb/fourstate_tb.v tb/fourstate_netlist_tb.v \
    "$WORK/netlist.v" "$WORK/cells.v" tb/models/*.v > "$WORK/compile.log" 2>&1 || { tail "$WORK/compile.log"; exit 1; }

# The runs go side by side. The bench stops with a fatal error when it fails, so each verdict is taken from its log.
limit=${SIMULATION_LIMIT:-1200}
start=$(date +%s)
for run in $runs; do
    case $run in
        drawn) arguments="+draw_seed=$seed" ;;
        inverse) arguments="+draw_seed=$seed +draw_inverse" ;;
        unknown) arguments= ;;
    esac
    (
        code=0
        timeout $limit vvp -n "$WORK/fourstate.vvp" $arguments > "$WORK/run_$run.log" 2>&1 || code=$?
        echo $code > "$WORK/run_$run.exit"
    ) &
done
wait
echo "simulation $(( $(date +%s) - start )) s"

status=0
for run in $runs; do
    echo "--- run $run"
    cat "$WORK/run_$run.log"
    if [ "$(cat "$WORK/run_$run.exit")" = 124 ]; then
        echo "FOURSTATE FAIL: run $run stopped after $limit s"
        status=1
    fi
    if ! grep -qx 'FOURSTATE PASS' "$WORK/run_$run.log" || grep -q 'FOURSTATE FAIL' "$WORK/run_$run.log"; then
        status=1
    fi
done

# Both states must give the same control outputs
if [ "$runs" != unknown ]; then
    traces=$(for run in $runs; do grep '^control_trace ' "$WORK/run_$run.log" || echo "run $run: no trace"; done | sort -u)
    echo "$traces"
    if echo "$traces" | grep -qv '^control_trace core [0-9a-f]\{16\} hclk [0-9a-f]\{16\}$'; then
        status=1
    elif [ $(echo "$traces" | wc -l) -ne 1 ]; then
        echo "FOURSTATE FAIL: the control outputs depend on the state of the flops without reset"
        status=1
    fi
fi

exit $status
