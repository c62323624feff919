#!/bin/sh
# Project checks on good and bad inputs
set -u
cd "$(dirname "$0")/.."

out=${CHECK_BUILD:-build/selftest}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
status=0
mkdir -p $out

# Run one case and compare its exit status with the expected one
expect() {
  wanted=$1
  name=$2
  shift 2
  echo "check_selftest: $name (expect $wanted)"
  if "$@" > $out/$name.log 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" != "$wanted" ]; then
    echo "check_selftest: $name gave $got, expected $wanted (log $out/$name.log)"
    status=1
  fi
}

# scan shift
for case in good broken unclocked gated misgated clockgate clockshut; do
  want=fail
  case $case in good|gated|clockgate) want=pass ;; esac
  expect $want scan_$case python3 scripts/scan_shift.py tests/cases/scan_shift/chain_$case.v chain \
    --liberty $lib --build $out/scan_$case --clock clk --hold rst_n=1
done

expect pass scan_hierarchy python3 scripts/scan_shift.py tests/cases/scan_shift/top_good.v top \
  --block tests/cases/scan_shift/chain_good.v --liberty $lib --build $out/scan_hierarchy --clock clk --hold rst_n=1

# clock trunk: width and current density
for case in good:trunk narrow:trunk good:heavy; do
  def=${case%%:*}
  spef=${case##*:}
  want=fail
  [ $case = good:trunk ] && want=pass
  expect $want trunk_${def}_$spef env TRUNK_ODB=tests/cases/trunk/$def.def TRUNK_SPEF=tests/cases/trunk/$spef.spef \
    TRUNK_LIBS=$lib TECH_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    CELL_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef MIN_NETS=1 \
    openroad -no_splash -exit scripts/check_trunk.tcl
done

# supply EM and IR: a grid database from the case's DEF, with currents in
# and over the limit
for case in good hot; do
  folder=$out/power_$case
  mkdir -p $folder/layout $folder/ir
  cp tests/cases/power/VDD.voltage.csv tests/cases/power/VSS.voltage.csv $folder/ir/
  cp tests/cases/power/$case.VDD.current.csv $folder/ir/VDD.current.csv
  cp tests/cases/power/$case.VSS.current.csv $folder/ir/VSS.current.csv
  printf 'read_lef %s\nread_def %s\nwrite_db %s\n' "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" \
    tests/cases/power/grid.def $folder/layout/final.odb > $folder/make_db.tcl
  openroad -no_splash -exit $folder/make_db.tcl > $folder/make_db.log 2>&1
  want=fail
  [ $case = good ] && want=pass
  expect $want power_$case openroad -python -no_splash scripts/check_power.py $folder $folder
done

# merged grid: two partitions under a top, good, over the EM limit, with
# the partition's Metal4 straps at 0.1 um, one partition without joints, a
# cell without power and a tap short
for case in good hot narrow island unpowered untapped; do
  folder=$out/mergedgrid_$case
  want=fail
  [ $case = good ] && want=pass
  expect pass mergedgrid_case_$case openroad -python -no_splash tests/cases/mergedgrid/make_case.py $folder $case
  expect $want mergedgrid_$case openroad -python -no_splash scripts/check_merged_grid.py $folder/part $folder/top \
    --sources=$folder/sources.toml
done

# four-state reset
for case in good unreset gated gate_unknown; do
  want=fail
  case $case in good|gated) want=pass ;; esac
  expect $want xprop_$case python3 scripts/xprop_sim.py control --netlist tests/cases/xprop/control_$case.v \
    --model $models/sg13g2_stdcell.v --model $models/sg13g2_udp.v --build $out/xprop_$case \
    --clock clk=10 --reset rst_n=4 --hold in_valid=0 --control out_valid --cycles 10
done

# reset domains: the design with the reset distribution whose raw resets
# clear the synchronizers at once, then a small pair
expect fail rdc_async make -s --no-print-directory check-rdc RDC_BUILD=$out/rdc_async \
  RDC_FLAGS=--swap=rtl/fpe_resets.sv=tests/cases/rdc/fpe_resets_async.sv
for fault in 'FAULT (s_axil_awready|u_regs\.bvalid_q|u_regs\.eps2_q) .*by rst_n:' \
  'FAULT (u_axis_in\.eps2_hold|s_axis_tready) .*by axil_aresetn:' \
  'FAULT u_regs\.(groups_q|terms_q|error_count_q) .*by axil_aresetn:' \
  'FAULT u_regs\.u_(groups|terms|errors)_gate\.u_cell GATE by axil_aresetn:'; do
  if ! grep -Eq "$fault" $out/rdc_async.log; then
    echo "check_selftest: rdc_async does not list '$fault' (log $out/rdc_async.log)"
    status=1
  fi
done

for case in good bad; do
  want=fail
  [ $case = good ] && want=pass
  expect $want rdc_$case python3 scripts/check_rdc.py rdc_case tests/cases/rdc/rdc_$case.sv --build $out/rdc_$case
done

# memory test through the TAP on the case's TAP, controller and SRAMs:
# clean, one cell of list bank B word 1 stuck at 0 (FAIL bit 5), the same
# fault read against bank B word 0's bit, the cell unknown, and no SRAM
# core model
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bist_case="--top bist_case --netlist tests/cases/bist/bist_case.sv --netlist rtl/fpe_sync.sv
  --netlist rtl/fpe_tap.sv --netlist rtl/fpe_mbist.sv"
bist_srams="--model $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v --model $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
bist_core="--model $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
stuck=u_list_buf.u_bank_b_word1.u_sram:77:17:0
expect pass bist_clean python3 scripts/bist_sim.py $bist_case $bist_srams $bist_core --build $out/bist_clean
expect pass bist_stuck python3 scripts/bist_sim.py $bist_case $bist_srams $bist_core --build $out/bist_stuck \
  --stuck $stuck --expect-fail 020
expect fail bist_misplaced python3 scripts/bist_sim.py $bist_case $bist_srams $bist_core --build $out/bist_misplaced \
  --stuck $stuck --expect-fail 010
expect fail bist_unknown python3 scripts/bist_sim.py $bist_case $bist_srams $bist_core --build $out/bist_unknown \
  --stuck ${stuck%:*}:x --expect-fail 020
expect fail bist_coreless python3 scripts/bist_sim.py $bist_case $bist_srams --build $out/bist_coreless

# TopMetal2 wide-line spacing
for gap in 3 6; do
  want=fail
  [ $gap = 6 ] && want=pass
  expect pass tm2_case_$gap openroad -python -no_splash tests/cases/tm2/make_case.py $out/tm2_$gap.odb $gap
  expect $want tm2_gap_$gap openroad -python -no_splash scripts/check_tm2_spacing.py $out/tm2_$gap.odb
done

# hand-off view read-back: the case's good views, then one broken view for
# each read-back
views=tests/cases/views
kit=$FLOW_HOME/platforms/ihp-sg13g2
slow=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
expect pass views_model env VIEWS_CELL_LIB=$slow VIEWS_LIB=$out/views_slow.lib \
  sta -no_splash -exit $views/make_model.tcl
python3 flow/views/wrapper.py $views/block.v view_block $out/views_wrapper.v > $out/views_wrapper.log 2>&1

# Break one view of each kind
awk '/^  PIN d\[1\]/ {skip = 1} !skip {print} /^  END d\[1\]/ {skip = 0}' $views/block.lef > $out/views_pinless.lef
sed 's/sg13g2_buf_1 u_out1/sg13g2_spare_1 u_out1/' $views/block.v > $out/views_unknown.v
awk '/^    pin\("d\[1\]"\)/ {inside = 1; print; next} inside && /^    }/ {inside = 0}
  inside && !/^      (direction|capacitance)/ {next} {print}' $out/views_slow.lib > $out/views_arcless.lib
awk '/^\*D_NET d1_buf/ {skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' $views/block.spef > $out/views_netless.spef
{ cat $views/block.sdc; echo 'set_false_path -to [get_pins u_spare/D]'; } > $out/views_stale.sdc

for case in good:$views/block.lef:$views/block.v pinless:$out/views_pinless.lef:$views/block.v \
  unknown:$views/block.lef:$out/views_unknown.v; do
  name=${case%%:*}
  files=${case#*:}
  want=fail
  [ $name = good ] && want=pass
  expect $want views_layout_$name env TECH_LEF=$kit/lef/sg13g2_tech.lef SC_LEF=$kit/lef/sg13g2_stdcell.lef \
    VIEWS_DESIGN=view_block VIEWS_MACRO_LEFS= VIEWS_LEF=${files%%:*} VIEWS_NETLIST=${files##*:} \
    openroad -no_init -no_splash -exit flow/views/readback_layout.tcl
done

for case in good:$out/views_slow.lib arcless:$out/views_arcless.lib; do
  want=fail
  [ ${case%%:*} = good ] && want=pass
  expect $want views_liberty_${case%%:*} env VIEWS_DESIGN=view_block VIEWS_CONSTANT= VIEWS_CELL_LIB=$slow \
    VIEWS_LIB=${case##*:} VIEWS_WRAPPER=$out/views_wrapper.v VIEWS_SDC=$views/block.sdc \
    sta -no_splash -exit flow/views/readback_liberty.tcl
done

for case in good:$views/block.spef netless:$out/views_netless.spef; do
  want=fail
  [ ${case%%:*} = good ] && want=pass
  expect $want views_spef_${case%%:*} env VIEWS_DESIGN=view_block VIEWS_LIBS=$slow VIEWS_NETLIST=$views/block.v \
    VIEWS_SPEF=${case##*:} sta -no_splash -exit flow/views/readback_spef.tcl
done

for case in good:$views/block.sdc stale:$out/views_stale.sdc; do
  want=fail
  [ ${case%%:*} = good ] && want=pass
  expect $want views_sdc_${case%%:*} env VIEWS_DESIGN=view_block VIEWS_LIBS=$slow VIEWS_NETLIST=$views/block.v \
    VIEWS_SDC=${case##*:} sta -no_splash -exit flow/views/readback_sdc.tcl
done

# the top's pass-through buffer order: two orders give one netlist, and a
# netlist of another shape is refused
expect pass order_insbuf_a python3 flow/top/order_insbuf.py tests/cases/order_insbuf/order_a.v $out/order_a.v
expect pass order_insbuf_b python3 flow/top/order_insbuf.py tests/cases/order_insbuf/order_b.v $out/order_b.v
expect pass order_insbuf_same cmp $out/order_a.v $out/order_b.v
expect fail order_insbuf_bad python3 flow/top/order_insbuf.py tests/cases/order_insbuf/order_bad.v $out/order_bad.v

# antenna ratios with the macros' wires: a gate on a long wire with no
# diode, with one on the wire's own metal, and with one joined only above it
for case in bare guarded late; do
  want=fail
  [ $case = guarded ] && want=pass
  expect pass antenna_case_$case python3 tests/cases/antenna/make_case.py $case $out/antenna_$case.gds
  expect $want antenna_$case env ANTENNA_THREADS=2 sh scripts/check_antenna.sh $out/antenna_$case.gds antenna_case $out/antenna_$case
done

if [ $status = 0 ]; then
  echo "check_selftest: PASS"
else
  echo "check_selftest: FAIL"
fi
exit $status
