#!/bin/bash
set -u

cases=$(cd "$(dirname "$0")" && pwd)
if [ $# -ne 2 ]; then
  echo "usage: ingress_width_mismatch.sh RELEASE_3_0_SOURCE WORK_DIR"
  exit 2
fi
release=$(cd "$1" && pwd) || exit 2
work=$2

# RELEASE AND HARNESS
if ! grep -q 'input  logic \[5:0\]   rd_gray' "$release/rtl/ftc_ingress.sv"; then
  echo "$release/rtl/ftc_ingress.sv: no 6-bit rd_gray, not release 3.0"
  exit 1
fi
if ! grep -q 'input logic \[4:0\]   rd_gray' "$cases/ingress_proof.sv"; then
  echo "$cases/ingress_proof.sv: no 5-bit rd_gray, run this from the unpatched harness"
  exit 1
fi

# 1.0 HARNESS ON THE WIDER RTL
rm -rf "$work"
mkdir -p "$work/tree/tests/cases"
cp -r "$release/rtl" "$work/tree/"
cp -r "$cases" "$work/tree/tests/cases/mutants"
"$work/tree/tests/cases/mutants/run.sh" "$work/proofs" ingress > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"

# The job must stop at the read step on the widths, not prove anything.
if [ "$status" -ne 0 ] && grep -q '^FAIL ingress: a port connection differs in width from its port' "$work/run.log"; then
  echo "width mismatch caught"
  exit 0
fi
echo "width mismatch not caught"
exit 1
