#!/bin/sh
# Top data path unit test
set -e
cd "$(dirname "$0")/../.."

out=${UNIT_BUILD:-build/topdata}/unit
mkdir -p $out
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

echo "top_run: building top_datapath_tb"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 \
  --Mdir $out/obj --top-module top_datapath_tb -o top_datapath_tb \
  +define+FUNCTIONAL \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
  "$@" -y rtl rtl/fpe_pkg.sv rtl/fpe_top.sv tests/unit/top_datapath_tb.sv > $out/build.log 2>&1 \
  || { tail -30 $out/build.log; exit 1; }

for seed in 1 2; do
  echo "top_run: seed $seed"
  $out/obj/top_datapath_tb +verilator+seed+$seed | tee $out/seed$seed.log
  grep -v "^- " $out/seed$seed.log | tail -1 | grep -q "top_datapath_tb: PASS"
done
echo "top_run: all seeds passed"
