#!/bin/sh
# Four-state reset check in Icarus

set -eu

rtl=${1:-rtl}
out=build/bench/xcheck
mkdir -p "$out"

# compile the RTL with the cell model, leaving the assertions to the Verilator runs
command -v iverilog > /dev/null || { echo "xcheck: iverilog not found"; exit 1; }
sources="$rtl/tmu_pkg.sv $(ls "$rtl"/*.sv | grep -v '/tmu_pkg.sv$') $(ls "$rtl"/models/*.sv)"
echo "xcheck: compiling $rtl"
if ! iverilog -g2012 -gno-assertions -o "$out/sim" -s tmu_xcheck_tb $sources \
    tb/icg_model.sv tb/xcheck/tmu_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'constant selects in always' "$out/compile.log" | head -20
  echo "xcheck: compile failed"
  exit 1
fi

# simulate from an all-unknown start
echo "xcheck: simulating"
timeout 120 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
grep 'XCHECK' "$out/sim.log" | head -12
if [ "$(grep -c 'XCHECK PASS' "$out/sim.log")" -ne 1 ] || grep -q 'XCHECK FAIL' "$out/sim.log"; then
  echo "xcheck: failed, see $out/sim.log"
  exit 1
fi
echo "xcheck: passed"
