#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/mutants
work=${1:-$root/build/mutants_work/proofs}
rtl=$root/rtl
passed=0
failed=0

# JOB SELECTION
# Names after the work folder pick jobs, so that jobs can run side by side
# in separate work folders. A name that is no job stops the script.
shift $(($# > 0 ? 1 : 0))
selected=" $* "
known=" $(awk '/^\[tasks\]/ { listed = 1; next } /^\[/ { listed = 0 } listed && NF { print $1 }' "$cases/proofs.sby" | tr '\n' ' ') "
for job in "$@"; do
  if [[ "$known" != *" $job "* ]]; then
    echo "$job: no such job"
    exit 1
  fi
done

mkdir -p "$work"
cd "$work" || exit 1

# MUTANT COPIES
# Each copy gets its own module name and exactly one edit, so a change of
# the RTL text that moves an edit makes the script fail.
mutate() {
  local source=$1 target=$2 module=$3 expression=$4
  sed -e "s/^module $module (/module ${module}_mutant (/" -e "$expression" "$rtl/$source" > "$target"
  local changes
  changes=$(diff "$rtl/$source" "$target" | grep -c '^[<>]')
  if [ "$changes" -lt 3 ] || [ "$changes" -gt 4 ]; then
    echo "$target: the edit did not apply once"
    exit 1
  fi
}

mutate ftc_ingress.sv ingress_23.sv ftc_ingress \
  "/end else if (first_beat | reader_hold_sync) begin/{n;s/open <= 1'b0;/open <= 1'b0;\n      beat[0] <= 1'b1;/}"
mutate ftc_ingress.sv ingress_bad.sv ftc_ingress \
  "s/^      beat <= beat + 2'd1;/      beat <= beat + 2'd1;\n      beat[0] <= 1'b1;/"
mutate ftc_packer.sv packer_26.sv ftc_packer \
  "s/^        select_shift\[slot\] <= '0;/        select_shift[slot] <= '0;\n      select_low[0][0] <= 1'b1;/"
mutate ftc_packer.sv packer_91.sv ftc_packer \
  "s/^    assign source_cleared = shift\[CONTROL\] ?/    assign source_cleared = (shift[CONTROL] \&\& slot != 1) ?/"
mutate ftc_packer.sv packer_104.sv ftc_packer \
  "s/^        else if (write_low\[index \/ 16\] && !keep_byte\[index\])$/        else if ((write_low[index \/ 16] \&\& !keep_byte[index]) || (slot == 2 \&\& index == 57))/"
mutate ftc_packer.sv packer_bad.sv ftc_packer \
  "s/^    assign source_cleared = shift\[CONTROL\] ?/    assign source_cleared = (shift[CONTROL] \&\& slot != 0) ?/"
mutate ftc_egress.sv egress_bad.sv ftc_egress \
  "s/^        stored <= filled\[index + 1\] ? entry\[index + 1\] : {word_side, word_data};/        stored <= {word_side, word_data};/"

# a packer that never restarts the fill after a record, still named ftc_packer
sed -e "s/^        fill <= group_last ? 6'd0 : end_byte\[5:0\];/        fill <= end_byte[5:0];/" "$rtl/ftc_packer.sv" > facts_bad.sv
if cmp -s "$rtl/ftc_packer.sv" facts_bad.sv; then
  echo "facts_bad.sv: the edit did not apply"
  exit 1
fi

# PROOF JOBS
prove() {
  local task=$1 expected=$2 top=$3 defines=$4
  shift 4
  if [ "$selected" != "  " ] && [[ "$selected" != *" $task "* ]]; then
    return
  fi
  rm -rf "$task"
  mkdir -p "$task"

  # The reader cuts or pads a connection that is wider or narrower than its
  # port, by default without a warning. A harness left at an older release's
  # widths would then prove only a part of the design, so both are errors.
  if ! yosys -q -l "$task/read.log" -p "read_verilog -lib $cases/gate_cell.v; read_verilog -formal $cases/proof_check.v; read_slang --threads 1 --compat vcs --ignore-assertions -Werror=port-width-trunc -Werror=port-width-expand $defines -I$cases --top $top $rtl/ftc_clock_gate.sv $rtl/ftc_sync.sv $* ; hierarchy -top $top; proc; flatten; memory_map; opt_clean; write_json $task/gated.json" > /dev/null 2>&1; then
    if grep -q 'error: .*\[-Wport-width-' "$task/read.log"; then
      echo "FAIL $task: a port connection differs in width from its port"
      grep 'error: .*\[-Wport-width-' "$task/read.log" | sed 's/^/  /'
    else
      echo "FAIL $task: the design was not read; see $work/$task/read.log"
    fi
    failed=$((failed + 1))
    return
  fi
  python3 "$cases/gates_to_enables.py" "$task/gated.json" "$task/design.json" ||
    { echo "FAIL $task: the clock gates were not converted"; failed=$((failed + 1)); return; }
  cp "$cases/proofs.sby" "$task/proofs.sby"
  local start=$SECONDS
  (cd "$task" && timeout 3600 sby -f proofs.sby "$task" > sby.log 2>&1)
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$task/sby.log" | tail -n 1)
  if [ "$verdict" = "$expected" ]; then
    echo "pass $task: $verdict as expected, $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${verdict:-no verdict}, expected $expected; see $work/$task/sby.log"
    failed=$((failed + 1))
  fi
}

prove ingress PASS ingress_proof "" $rtl/ftc_ingress.sv ingress_23.sv $cases/ingress_proof.sv
prove ingress_bad FAIL ingress_proof "" $rtl/ftc_ingress.sv ingress_bad.sv $cases/ingress_proof.sv
prove facts PASS packer_facts_proof "" $rtl/ftc_packer.sv $cases/packer_facts_proof.sv
prove facts_bad FAIL packer_facts_proof "" facts_bad.sv $cases/packer_facts_proof.sv
prove egress PASS egress_proof "" $rtl/ftc_egress.sv $cases/egress_proof.sv
prove egress_bad FAIL egress_proof "-D EGRESS_MUTANT" $rtl/ftc_egress.sv egress_bad.sv $cases/egress_proof.sv
prove packer_bad FAIL packer_proof "" $rtl/ftc_packer.sv packer_bad.sv $cases/packer_proof.sv
prove packer_26 PASS packer_proof "-D SELECT_RESET_MUTANT" $rtl/ftc_packer.sv packer_26.sv $cases/packer_proof.sv
prove packer_91 PASS packer_proof "" $rtl/ftc_packer.sv packer_91.sv $cases/packer_proof.sv
prove packer_104 PASS packer_proof "" $rtl/ftc_packer.sv packer_104.sv $cases/packer_proof.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
