#!/bin/bash
# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real folder with its inputs one level below.
set -euo pipefail
here=$(realpath "$1")
entries=$2
threads=$3
shift 3
libs=("$@")
mkdir -p "$here/in"
cd "$here"

"${GATESYN:-gatesyn}" ref --top ftc -G ENTRIES="$entries" --remove-port scan_out \
    $(printf -- '--lib %s ' "${libs[@]}") \
    -o in/ref.v --findings in/ref.findings $(python3 -c "import json; print(' '.join('$OLDPWD/'+f for f in json.load(open('$OLDPWD/design.json'))['files']))")

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: ftc"
    echo "verilog_design2_top: ftc"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [cclk, fclk, rclk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 3000"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

"${EQCHECK:-eqcheck}" --config job.yaml
