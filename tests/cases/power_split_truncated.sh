#!/bin/bash
set -u

if [ $# -ne 2 ]; then
  echo "usage: power_split_truncated.sh SIGNOFF_FOLDER WORK_FOLDER"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$(cd "$1" && pwd) || exit 2
rm -rf "$2" && mkdir -p "$2"/power "$2"/activity "$2"/layout
work=$(cd "$2" && pwd)

# COPY WITH ONE LINE CUT SHORT
# The split reads the instance table, the netlist, the activity, the cycle
# counts and the macro's view. Line 1000 of the table loses its last field.
ln -s "$source_dir/layout/final.v" "$work/layout/final.v"
ln -s "$source_dir/activity/activity.tcl" "$work/activity/activity.tcl"
ln -s "$source_dir/activity/run.log" "$work/activity/run.log"
ln -s "$source_dir/power/macro0.lib" "$work/power/macro0.lib"
ln -s "$source_dir/report.json" "$work/report.json"
awk -F '\t' -v OFS='\t' 'NR == 1000 { NF = 5 } { print }' "$source_dir/power/instances.tsv" > "$work/power/instances.tsv"

python3 "$root/scripts/power_split.py" "$work" --label truncated > "$work.log" 2>&1
status=$?
cat "$work.log"
exit $status
