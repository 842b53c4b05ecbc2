#!/bin/sh
# Usage: tests/formal/run.sh OUT_DIR [LIST [PROOF...]]
# Runs the proofs of LIST (default tests/formal/proofs.txt), each with the
# mutation in mutants/NAME.patch beside the list and the assertions in
# invariants/NAME.sv if there are any, and fails unless every one ends PASS.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
out=${1:?output folder}
list=${2:-$here/proofs.txt}
shift
[ $# -gt 0 ] && shift
mkdir -p "$out"
out=$(cd "$out" && pwd)
[ -f "$list" ] || { echo "FORMAL FAIL: no list $list"; exit 1; }
list=$(cd "$(dirname "$list")" && pwd)/$(basename "$list")
patches=$(dirname "$list")/mutants
invariants=$(dirname "$list")/invariants

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))" | sed 's#rtl/orontes_tm.sv##')

# One copy of the unit: macros cut out at their port cells, the listed
# modules cut out whole, every register exposed as an output. The SRAM
# wrappers' word line check is assertions at a port clock's falling edge on
# flops of their own, so we delete those assertions and let opt_clean take
# the flops, and stop on any other assertion or on any flop of
# tm_sram_clocks left over (the delayed port enables go too, since the macro
# models ignore their clocks). Flops behind clock gates take the gate's
# enable (clock_gate.v), once the latch's undefined arm for its closed phase
# is dropped so that the enable does not depend on clk. No flop may be left
# on another clock, and no latch may remain.
build_copy() {
  copy=$1
  source_root=$2
  unit=$3
  boxes=""
  cut_cells=""
  for module in $(echo "$4" | tr ',' ' '); do
    boxes="$boxes --blackboxed-module $module"
    cut_cells="$cut_cells t:$module"
  done
  files=""
  for f in $rtl_files; do
    files="$files $source_root/$f"
  done
  cat > "$work/$copy.ys" <<EOF
read_slang $here/macros.v $here/clock_gate.v $files $here/units.sv --top $unit$boxes
hierarchy -top $unit
proc
delete t:\$check a:src=*/tm_sram_clocks.sv:* %i
select -assert-none t:\$check t:\$assert t:\$assume t:\$cover t:\$live t:\$fair
memory
flatten
opt_clean
select -assert-none t:\$*dff* a:src=*/tm_sram_clocks.sv:* %i
opt_expr -mux_undef t:\$dlatch %ci2:+[D,Y]
formalff -declockgate
opt_clean
select -assert-none t:\$*dff* %x:+[CLK] t:\$*dff* %d w:clk %d
select -assert-none t:\$dlatch
techmap t:\$shiftx
setundef -zero
expose -evert t:formal_port_512 t:formal_port_256$cut_cells
sim -clock clk -zinit -n 0 -w
expose -dff w:*
async2sync
rename $unit $copy
hierarchy -top $copy
write_rtlil $work/$copy.il
EOF
  yosys -q -l "$work/$copy.log" -s "$work/$copy.ys" > /dev/null
}

run_proof() {
  name=$1
  unit=$2
  depth=$3
  skipped=$4
  cut=$5
  engine="smtbmc yices"
  [ "$depth" = "pdr" ] && engine="abc scorr; pdr" && depth=20
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/mutant"

  # Mutated copy of the RTL
  cp -r "$root/rtl" "$work/mutant/rtl"
  if ! (cd "$work/mutant" && patch -s -p1 < "$patches/$name.patch"); then
    echo "$name: mutation does not apply"
    return 1
  fi

  build_copy original "$root" "$unit" "$cut" || { echo "$name: original does not build"; return 1; }
  build_copy mutant "$work/mutant" "$unit" "$cut" || { echo "$name: mutant does not build"; return 1; }

  # Both copies start from zeros and see the same inputs
  extra=""
  [ -f "$invariants/$name.sv" ] && extra=$invariants/$name.sv
  python3 "$here/miter.py" "$work/original.il" "$skipped" $extra > "$work/proof.sv" \
    || { echo "$name: no proof top"; return 1; }

  cat > "$work/$name.sby" <<EOF
[options]
mode prove
depth $depth

[engines]
$engine

[script]
read_rtlil original.il
read_rtlil mutant.il
read_verilog -sv -formal proof.sv
prep -top proof

[files]
$work/original.il
$work/mutant.il
$work/proof.sv
EOF
  (cd "$work" && timeout 900 sby -f "$name.sby" > sby.log 2>&1)
  if [ $? -eq 124 ]; then
    status="TIMEOUT after 900 s"
  else
    status=$(tail -1 "$work/$name/status" 2>/dev/null || echo ERROR)
  fi
  echo "$name: $status"
  case "$status" in
    PASS*) return 0 ;;
  esac
  return 1
}

selected="$*"
rm -f "$out/failed" "$out/passed"
grep -v '^#' "$list" | while read -r name unit depth skipped cut; do
  [ -n "$name" ] || continue
  if [ -n "$selected" ] && ! echo " $selected " | grep -q " $name "; then
    continue
  fi
  if run_proof "$name" "$unit" "$depth" "$skipped" "$cut"; then
    echo "$name" >> "$out/passed"
  else
    echo "$name" >> "$out/failed"
  fi
done

if [ ! -s "$out/passed" ] && [ ! -s "$out/failed" ]; then
  echo "FORMAL FAIL: no proof ran"
  exit 1
fi

if [ -s "$out/failed" ]; then
  echo "FORMAL FAIL: $(tr '\n' ' ' < "$out/failed")"
  rm -f "$out/failed"
  exit 1
fi
echo "FORMAL PASS"
