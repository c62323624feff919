#!/bin/sh
# Datapath unit tests against the bit-exact model
set -e
cd "$(dirname "$0")/../.."

out=${UNIT_BUILD:-build/datapath}/unit
vectors=${UNIT_BUILD:-build/datapath}/vectors
mkdir -p $out

echo "dp_run: writing vectors"
python3 tests/unit/dp_vectors.py $vectors --seed "${SEED:-1}" --count "${COUNT:-20000}"

rtl="rtl/fpe_lzc.sv rtl/fpe_prefix_add.sv rtl/fpe_sfpack.sv rtl/fpe_sfmul.sv rtl/fpe_sfsq.sv rtl/fpe_sfconv.sv
  rtl/fpe_posdiff.sv rtl/fpe_r2.sv rtl/fpe_rsqrt_table.sv rtl/fpe_rsqrt.sv rtl/fpe_quad.sv
  rtl/fpe_force.sv rtl/fpe_pipe.sv rtl/fpe_accum.sv rtl/fpe_fp32.sv rtl/fpe_clkgate.sv"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Check that the committed seed table matches its generator
python3 model/rsqrt_table.py $out/fpe_rsqrt_table.sv > /dev/null
cmp -s $out/fpe_rsqrt_table.sv rtl/fpe_rsqrt_table.sv || { echo "dp_run: rtl/fpe_rsqrt_table.sv is stale"; exit 1; }

for unit in sfunits posdiff r2 rsqrt quad force pipe accum fp32; do
  echo "dp_run: building dp_${unit}_tb"
  verilator --binary --assert -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --Mdir $out/obj_$unit --top-module dp_${unit}_tb -o dp_${unit}_tb \
    --timescale 1ns/1ps -Wno-SPECIFYIGN $rtl tests/unit/dp_${unit}_tb.sv -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v > $out/build_$unit.log
  echo "dp_run: running dp_${unit}_tb"
  $out/obj_$unit/dp_${unit}_tb +vectors=$vectors | tee $out/$unit.log | grep -v "^- "
  grep -q "^PASS dp_${unit}_tb" $out/$unit.log
done
echo "dp_run: all datapath units passed"
