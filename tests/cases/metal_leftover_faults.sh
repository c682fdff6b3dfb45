#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: metal_leftover_faults.sh BUILD_FOLDER"
  exit 2
fi
mkdir -p "$1" && work=$(cd "$1" && pwd)

# PATCHED COPIES
# Release 3.2's RTL and testbench, with one fault of the ring node in each
# copy. Each fault acts only while a command is held behind a transfer left
# over from a ring reset that a cclk reset overlaps, so the cases of a ring
# reset alone pass and a leftover case must fail with the fault's own
# message. The node's assertions stay in, and none of them fires first.
patches="eco/rtl.patch eco/tb.patch grade_1200/rtl.patch grade_1200/tb.patch deep/rtl.patch deep/tb.patch eco/metal/rtl.patch eco/metal/tb.patch"
source "$root/tests/cases/patched_bench.sh"
status=0

# $1: fault, $2: message tag after "F4 leftover", $3: words of the message
run_fault() {
  local fault=$1
  local tag="F4 leftover $2"
  local words=$3
  local copy=$work/$fault
  local log=$copy/leftover.log
  mkdir -p "$copy"
  if ! build_patched_bench "metal_leftover_$fault" "$copy" "$patches tests/cases/metal_leftover_$fault.patch" fakeregfile_128x64; then
    status=1
    return
  fi

  # Run as the sign-off runs the bench, with +period_ns last. The bench
  # stops at its first failure, which must be the expected one.
  (cd "$root" && timeout 600 "$copy/obj/bench" +verilator+seed+1 +test=reset_rclk +case=leftover +period_ns=0.833) > "$log" 2>&1
  local first
  first=$(grep -m 1 -E '^BENCH (PASS|FAIL)|%Error' "$log")
  echo "$fault: ${first:-no verdict}"
  case "$first" in
    "BENCH FAIL [$tag]"*"$words"*)
      echo "metal_leftover_faults: the $fault fault fails the leftover cases with $tag, as it must"
      ;;
    "BENCH PASS"*)
      echo "metal_leftover_faults: the leftover cases pass with the $fault fault"
      status=1
      ;;
    "")
      echo "metal_leftover_faults: the run with the $fault fault ended without a verdict"
      status=1
      ;;
    *)
      echo "metal_leftover_faults: the $fault fault failed otherwise than with $tag ($words)"
      status=1
      ;;
  esac
}

# FAULTS
# busy_twice: busy leaves out a command held while the node is armed, so
# busy falls after the leftover and again after the held command.
# busy_stuck: the held command waits on the core reset flag of STATUS, which
# stays set, so it never starts.
# snapshot: the owed apply drops the held command, so its snapshot is lost.
# settings: a settings write is dropped while a command is held and the node
# is armed, so the core keeps the reset settings.
run_fault busy_twice busy "fell 2 times"
run_fault busy_stuck busy "still reads 1"
run_fault snapshot snapshot "was lost"
run_fault settings settings "cannot give"
exit $status
