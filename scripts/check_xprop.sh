#!/usr/bin/env bash
# usage: scripts/check_xprop.sh LEVEL [NETLIST [PARTITION_NETLIST]]
set -u

level=${1:?usage: check_xprop.sh LEVEL [NETLIST [PARTITION_NETLIST]]}
netlist=${2:-}
partition_netlist=${3:-}
seconds=${XPROP_SECONDS:-240}

fail() {
  echo "XPROP FAIL $level: $*"
  exit 1
}

case $level in
  corr_tile|melaka_acq) ;;
  *) fail "no bench for this level" ;;
esac
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bench=tb/xprop/${level}_xprop_tb.v
for file in "$bench" designs/$level.json $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $netlist $partition_netlist; do
  [ -f "$file" ] || fail "missing $file"
done

if [ -n "$netlist" ]; then
  view=netlist
else
  view=rtl
fi
work=build/checks/xprop/$level-$view
rm -rf "$work"
mkdir -p "$work"

# cell models with a clock-to-output delay
# The kit's flops switch in zero time, so in Icarus a flop behind a clock
# buffer or gate takes its neighbour's new value. A 0.1 ns delay on Q and Q_N
# puts every capture ahead of every launch.
models=$work/sg13g2_stdcell_qdelay.v
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$models"
delayed=$(grep -c 'buf #(0.1) (Q' "$models")
[ "$delayed" -ge 20 ] || fail "only $delayed flop outputs were given a delay in the cell models"

# sources of one level, with the ADC model in place of its stub
design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json" |
    sed 's|^rtl/adc/fe_adc.v$|tb/models/fe_adc_model.v|'
}

if [ -n "$netlist" ]; then
  python3 "$(dirname "$0")/netlist_names.py" "$netlist" "$work/netlist.v" || fail "cannot read $netlist"
fi
if [ -n "$partition_netlist" ]; then
  python3 "$(dirname "$0")/netlist_names.py" "$partition_netlist" "$work/partition_netlist.v" || fail "cannot read $partition_netlist"
fi

sources=$work/sources.f
{
  echo "$bench"
  if [ -z "$netlist" ]; then
    design_files "$level"
  elif [ "$level" = melaka_acq ]; then
    echo "$work/netlist.v"
    echo tb/models/fe_adc_model.v
    if [ -n "$partition_netlist" ]; then
      echo "$work/partition_netlist.v"
    else
      # library wrappers that the top's netlist already defines are not read twice
      for file in $(design_files corr_tile); do
        module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$file" | head -n 1)
        grep -q "^module $module\b" "$netlist" || echo "$file"
      done
    fi
  else
    echo "$work/netlist.v"
  fi
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$models"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
} >"$sources"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done <"$sources"

start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -s ${level}_xprop_tb -o "$work/sim.vvp" -c "$sources" >"$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
  fail "compile error ($work/compile.log)"
fi
timeout "$seconds" vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -h 'XPROP' "$work/sim.log" | head -n 12
[ $status -eq 124 ] && fail "time-out after $seconds s"
[ $status -eq 0 ] || fail "simulator exit status $status ($work/sim.log)"
grep -q 'XPROP FAIL' "$work/sim.log" && fail "$view, $elapsed s"
grep -q "XPROP PASS $level" "$work/sim.log" || fail "no verdict from the bench ($work/sim.log)"
echo "XPROP PASS $level $view${netlist:+ $netlist}${partition_netlist:+ with $partition_netlist}, $elapsed s"
