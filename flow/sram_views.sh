#!/bin/sh
# Run-time copies of the SRAM views that the flow reads (never committed):
# - Liberty without the 0.04 ns pin transition limit, one copy per corner
# - LEF with an antenna gate area on every input pin
set -e
out=$1
mkdir -p "$out"
views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  source_lib=$views/lib/${macro}_TT_1p8V_25C.lib

  # The kit limits addr and wmask to 0.04 ns, which no driver meets and which
  # stops repair_design (RSZ-0090). The SDC sets its own limit instead. The
  # typical view serves both corners, and each copy gets its own library name
  # so that one OpenROAD run can load both.
  for corner in slow fast; do
    target=$out/${macro}_${corner}.lib
    sed -e '/max_transition *: *0\.04 *;/d' \
      -e "s/^library *(\(.*\)) *{/library (\1_$corner) {/" "$source_lib" > "$target.tmp"
    if grep -q 'max_transition *: *0\.04' "$target.tmp" || ! grep -q "^library (.*_$corner)" "$target.tmp"; then
      echo "sram_views: $target was not made as intended" >&2
      exit 1
    fi
    mv "$target.tmp" "$target"
  done

  # The kit's LEF gives no antenna values, so the router's antenna check
  # passes nets into the macros that the layout's rule deck fails. Each input
  # pin gets a gate area of 0.06 um2 (a small cell input), and the antenna
  # repair then protects those nets too.
  source_lef=$views/lef/$macro.lef
  target=$out/$macro.lef
  sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' -e '/^NAMESCASESENSITIVE/d' \
    -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' "$source_lef" > "$target.tmp"
  inputs=$(grep -c 'DIRECTION INPUT ;' "$target.tmp")
  gates=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$target.tmp")
  if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$gates" ]; then
    echo "sram_views: $target has $gates antenna gate areas for $inputs inputs" >&2
    exit 1
  fi
  mv "$target.tmp" "$target"
done
