#!/bin/bash
# Hand-off views of the final database into one folder: GDS, LEF abstract,
# Liberty for the slow and fast corners (one OpenROAD run each), netlist,
# SPEF and the SDC of both modes. Fails when any input or output is missing.
set -euo pipefail
out=${1:?usage: views.sh OUTPUT_FOLDER}
work=build/flow
results=$work/results/sky130hd/orontes_tm/base
for file in $results/6_final.odb $results/6_final.gds $results/6_final.v $results/6_final.spef; do
  [ -s "$file" ] || { echo "views: FAIL: $file is missing" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/logs"

# The views' SDC leaves out the ports' driving cells: write_timing_model
# would count them into every arc, and the top applies its own drivers.
grep -v '^ *set_driving_cell' constraints/func.sdc > "$out/logs/views.sdc"
if grep -q set_driving_cell "$out/logs/views.sdc" || ! grep -q create_clock "$out/logs/views.sdc"; then
  echo "views: FAIL: the views' SDC was not made as intended" >&2
  exit 1
fi

corner=slow
for corner in slow fast; do
  lef=0
  [ $corner = slow ] && lef=1
  VIEWS_ODB=$results/6_final.odb VIEWS_SPEF=$results/6_final.spef VIEWS_SDC=$out/logs/views.sdc \
  VIEWS_CORNER=$corner VIEWS_LIB_DIR=$work/lib VIEWS_OUT=$out VIEWS_LEF=$lef \
    openroad -no_init -no_splash -exit -threads 4 scripts/views.tcl > "$out/logs/views_$corner.log" 2>&1 \
    || { tail -20 "$out/logs/views_$corner.log"; echo "views: FAIL: the $corner run failed" >&2; exit 1; }
done

cp $results/6_final.gds "$out/orontes_tm.gds"
cp $results/6_final.v "$out/orontes_tm.v"
cp $results/6_final.spef "$out/orontes_tm.spef"
cp constraints/func.sdc "$out/orontes_tm_func.sdc"
cp constraints/shift.sdc "$out/orontes_tm_shift.sdc"
for file in orontes_tm.gds orontes_tm.lef orontes_tm_ss_100C_1v60.lib orontes_tm_ff_n40C_1v95.lib \
  orontes_tm.v orontes_tm.spef orontes_tm_func.sdc orontes_tm_shift.sdc; do
  [ -s "$out/$file" ] || { echo "views: FAIL: $out/$file was not written" >&2; exit 1; }
done
ls -l "$out"
echo "views: PASS"
