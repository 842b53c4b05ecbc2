#!/bin/sh
# Usage: tests/formal/run.sh OUT_DIR [LIST [PROOF...]]
# Runs the proofs of LIST (default tests/formal/proofs.txt), each with the
# mutation in mutants/NAME.patch beside the list, and fails unless every one
# ends PASS.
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

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))" | sed 's#rtl/orontes_tm.sv##')

# One copy of the unit: macros cut out at their port cells, registers
# other than the left-out ones exposed as outputs
build_copy() {
  copy=$1
  source_root=$2
  unit=$3
  leave_out=$(echo "$4" | sed 's/,/ %d w:/g; s/^/w:/; s/$/ %d/')
  files=""
  for f in $rtl_files; do
    files="$files $source_root/$f"
  done
  cat > "$work/$copy.ys" <<EOF
read_slang $here/macros.v $files $here/units.sv --top $unit
hierarchy -top $unit
proc
memory
flatten
opt_clean
techmap t:\$shiftx
setundef -zero
expose -evert t:formal_port_512 t:formal_port_256
sim -clock clk -zinit -n 0 -w
expose -dff w:* $leave_out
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

  build_copy original "$root" "$unit" "$skipped" || { echo "$name: original does not build"; return 1; }
  build_copy mutant "$work/mutant" "$unit" "$skipped" || { echo "$name: mutant does not build"; return 1; }

  # Both copies start from zeros and see the same inputs and read data
  yosys -q -l "$work/miter.log" -p "read_rtlil $work/original.il; read_rtlil $work/mutant.il; \
    miter -equiv -flatten -make_assert original mutant miter; hierarchy -top miter; setundef -zero; \
    write_rtlil $work/miter.il" > /dev/null || { echo "$name: no miter"; return 1; }

  cat > "$work/$name.sby" <<EOF
[options]
mode prove
depth $depth

[engines]
$engine

[script]
read_rtlil miter.il
prep -top miter

[files]
$work/miter.il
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
grep -v '^#' "$list" | while read -r name unit depth skipped; do
  [ -n "$name" ] || continue
  if [ -n "$selected" ] && ! echo " $selected " | grep -q " $name "; then
    continue
  fi
  if run_proof "$name" "$unit" "$depth" "$skipped"; then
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
