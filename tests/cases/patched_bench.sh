# Sourced by the testbench bad cases, which set root to the checkout.

# PATCHED BENCH
# Copies rtl/ and tb/ into WORK/src, applies the patches in order and builds
# the bench as the sign-off runs it, as WORK/obj/bench.
# $1: case name, $2: work folder, $3: patches, $4: macro model
build_patched_bench() {
  local name=$1
  local work=$2
  local patches=$3
  local model=$4
  local copy=$work/src
  rm -rf "$copy" && mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tb" "$copy/"
  for patch in $patches; do
    if ! patch -d "$copy" -p1 --quiet --no-backup-if-mismatch < "$root/$patch"; then
      echo "$name: $patch does not apply"
      return 1
    fi
  done

  local files
  files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$root/design.json")
  local sources=""
  for file in $files; do
    sources="$sources $copy/$file"
  done
  if ! verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      --top-module ftc_tb --Mdir "$work/obj" -o bench --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "$root/tests/cases/grade_cells.sv" "$root/models/$model.sv" $sources > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "$name: the bench did not build"
    return 1
  fi
}
