#!/bin/sh
# Hand-off view read-back
set -u

# readback.sh LEVEL FOLDER [KIND...]
level=$1
views=$2
shift 2
kinds=${*:-layout liberty spef sdc}
part_views=${VIEWS_PART_DIR:-$(dirname "$views")/fpe_part}
kit=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
srams="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"
logs=$views/readback
mkdir -p "$logs"
status=0

# Level settings
# The constant ports carry no timing arc: the mode holds scan_mode low, and
# the top ties bit 0 of both AXI4-Lite response codes low.
case $level in
  fpe_part)
    modes="func shift"
    view_sdc=constraints/fpe_part_func.sdc
    constant="scan_mode"
    macro_lefs=""
    ;;
  fpe_top)
    modes="func shift bist"
    view_sdc=flow/views/fpe_top_view.sdc
    constant="scan_mode s_axil_bresp[0] s_axil_rresp[0]"
    macro_lefs="$sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $part_views/fpe_part.lef"
    ;;
  *)
    echo "readback: unknown level $level"
    exit 1
    ;;
esac

# Run one read-back and keep its log
run() {
  name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    grep "^readback: PASS" "$logs/$name.log"
  else
    grep "^readback:" "$logs/$name.log" | tail -3
    echo "readback: $level $name failed (log $logs/$name.log)"
    status=1
  fi
}

# Libraries of one corner: the kit's cells, and at the top the SRAMs and the
# partition
libraries() {
  corner=$1
  long=$2
  echo "$kit/lib/sg13g2_stdcell_$long.lib"
  if [ $level = fpe_top ]; then
    sram_corner=$long
    [ $corner = fast ] && sram_corner=fast_1p32V_m55C
    for name in $srams; do
      echo "$sram/lib/${name}_$sram_corner.lib"
    done
    echo "$part_views/fpe_part_$corner.lib"
  fi
}

for kind in $kinds; do
  case $kind in

    # Abstract with each netlist
    layout)
      for netlist in $level.v $level.pg.v; do
        echo "readback: $level abstract with $netlist"
        run layout_$netlist env TECH_LEF=$kit/lef/sg13g2_tech.lef SC_LEF=$kit/lef/sg13g2_stdcell.lef \
          VIEWS_DESIGN=$level VIEWS_MACRO_LEFS="$macro_lefs" VIEWS_LEF=$views/$level.lef \
          VIEWS_NETLIST=$views/$netlist openroad -no_init -no_splash -threads 2 -exit flow/views/readback_layout.tcl
      done
      ;;

    # Timing views around a wrapper
    liberty)
      python3 flow/views/wrapper.py $views/$level.v $level $logs/${level}_wrapper.v || status=1
      for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do
        echo "readback: $level timing view ${corner%%:*}"
        run liberty_${corner%%:*} env VIEWS_DESIGN=$level VIEWS_CONSTANT="$constant" \
          VIEWS_CELL_LIB=$kit/lib/sg13g2_stdcell_${corner##*:}.lib VIEWS_LIB=$views/${level}_${corner%%:*}.lib \
          VIEWS_WRAPPER=$logs/${level}_wrapper.v VIEWS_SDC=$view_sdc sta -no_splash -exit flow/views/readback_liberty.tcl
      done
      ;;

    # Parasitics on the final netlist
    spef)
      for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do
        echo "readback: $level parasitics ${corner%%:*}"
        run spef_${corner%%:*} env VIEWS_DESIGN=$level VIEWS_LIBS="$(libraries ${corner%%:*} ${corner##*:})" \
          VIEWS_NETLIST=$views/$level.v VIEWS_SPEF=$views/${level}_${corner%%:*}.spef \
          sta -no_splash -exit flow/views/readback_spef.tcl
      done
      ;;

    # Constraints of every mode and corner on the final netlist
    sdc)
      for mode in $modes; do
        for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do
          echo "readback: $level constraints $mode ${corner%%:*}"
          run sdc_${mode}_${corner%%:*} env VIEWS_DESIGN=$level VIEWS_LIBS="$(libraries ${corner%%:*} ${corner##*:})" \
            VIEWS_NETLIST=$views/$level.v VIEWS_SDC=$views/${level}_${mode}_${corner%%:*}.sdc \
            sta -no_splash -exit flow/views/readback_sdc.tcl
        done
      done
      ;;

    *)
      echo "readback: unknown kind $kind"
      status=1
      ;;
  esac
done

if [ $status = 0 ]; then
  echo "readback: $level PASS ($kinds)"
else
  echo "readback: $level FAIL"
fi
exit $status
