#!/bin/sh
# The four-state simulation must fail on a copy of the RTL whose AHB request toggle has lost its reset
set -e
work=build/ctrl_bench/fourstate_unreset
rm -rf $work
mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
sed -i '/request_toggle <= 1.b0;/d' $work/rtl/ahb_regs.v
if cmp -s rtl/ahb_regs.v $work/rtl/ahb_regs.v; then
  echo "ahb_regs.v has no reset of request_toggle to take out"
  exit 1
fi
make --no-print-directory -f tb/ctrl.mk fourstate CTRL_RTL="$(echo $work/rtl/*.v)" CTRL_BUILD=$work || true
if grep -q '^FOURSTATE FAIL' $work/fourstate.log; then
  echo "fourstate failed with a flop left without reset, as it must"
else
  echo "fourstate did not fail with a flop left without reset"
  exit 1
fi
