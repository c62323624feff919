#!/bin/sh
# Force partition control unit tests
set -e
cd "$(dirname "$0")/../.."

out=${UNIT_BUILD:-build/partctrl}/unit
mkdir -p $out
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

echo "part_run: building part_tb"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --Mdir $out/obj --top-module part_tb -o part_tb \
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
  "$@" -y rtl rtl/fpe_pkg.sv tests/unit/part_tb.sv > $out/build.log

for seed in 1 2 3; do
  echo "part_run: seed $seed"
  $out/obj/part_tb +seed=$seed | tee $out/seed$seed.log
  grep -q "part_tb: PASS" $out/seed$seed.log
done
echo "part_run: all seeds passed"
