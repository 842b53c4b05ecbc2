#!/bin/sh
# Run-time copies of the SRAM Liberty without the 0.04 ns pin transition limit
set -e
out=$1
mkdir -p "$out"
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  source_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib

  # The kit limits addr and wmask to 0.04 ns, which no driver meets and which
  # stops repair_design (RSZ-0090). The SDC sets its own limit instead. The
  # typical view serves both corners, and each copy gets its own library name
  # so that one OpenROAD run can load both.
  for corner in slow fast; do
    target=$out/${macro}_${corner}.lib
    sed -e '/max_transition *: *0\.04 *;/d' \
      -e "s/^library *(\(.*\)) *{/library (\1_$corner) {/" "$source_lib" > "$target.tmp"
    if grep -q 'max_transition *: *0\.04' "$target.tmp" || ! grep -q "^library (.*_$corner)" "$target.tmp"; then
      echo "sram_lib: $target was not made as intended" >&2
      exit 1
    fi
    mv "$target.tmp" "$target"
  done
done
