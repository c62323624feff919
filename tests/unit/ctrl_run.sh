#!/bin/sh
# Top-level control unit tests
set -e
cd "$(dirname "$0")/../.."

out=${UNIT_BUILD:-build/topctrl}/unit
mkdir -p $out
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"

# Build one test
build() {
  name=$1
  shift
  echo "ctrl_run: building $name"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --Mdir $out/$name --top-module $name -o $name \
    "$@" > $out/$name.build.log 2>&1 || { tail -20 $out/$name.build.log; exit 1; }
}

# Run one test and demand PASS on its last line
run() {
  name=$1
  log=$2
  shift 2
  echo "ctrl_run: running $name $*"
  $out/$name/$name "$@" | tee $out/$log.log
  grep -v '^- ' $out/$log.log | tail -1 | grep -q "$name: PASS"
}

build ctrl_resets_tb rtl/fpe_sync.sv rtl/fpe_rst_sync.sv rtl/fpe_rst_clocked.sv rtl/fpe_resets.sv tests/unit/ctrl_resets_tb.sv
run ctrl_resets_tb resets

build ctrl_tap_tb rtl/fpe_sync.sv rtl/fpe_tap.sv tests/unit/ctrl_tap_tb.sv
run ctrl_tap_tb tap

build ctrl_regs_tb rtl/fpe_pkg.sv rtl/fpe_sync.sv rtl/fpe_rst_sync.sv rtl/fpe_rst_clocked.sv rtl/fpe_resets.sv \
  rtl/fpe_clkgate.sv rtl/fpe_regs.sv tests/unit/ctrl_regs_tb.sv $cells
for phase in 0 1; do
  run ctrl_regs_tb regs_phase$phase +phase=$phase +verilator+rand+reset+2 +verilator+seed+$((phase + 5))
done

build ctrl_mbist_tb +define+FUNCTIONAL \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  rtl/fpe_clkgate.sv rtl/fpe_sram_256x64.sv rtl/fpe_sram_256x48.sv rtl/fpe_sync.sv rtl/fpe_tap.sv rtl/fpe_mbist.sv \
  tests/unit/ctrl_mbist_tb.sv $cells
run ctrl_mbist_tb mbist +verilator+rand+reset+2

echo "ctrl_run: all control tests passed"
