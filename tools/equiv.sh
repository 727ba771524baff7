#!/bin/sh
# Usage: tools/equiv.sh NETLIST WORK_DIR
# Environment: TOP, RTL_FILES, EQUIV_LIBS, SYNTH_STAGES, THREADS, SYNTH, EQUIV.
set -eu
netlist=$(realpath "$1")
work=$2

mkdir -p "$work"
cd "$(realpath "$work")"
rm -rf in job.yaml report.json equiv.log
mkdir in

# REFERENCE
# The RTL ties scan_out low and scan insertion rewires it, so both sides
# leave it out and scan_en is held low.
libs=""
for lib in $EQUIV_LIBS; do libs="$libs --lib $lib"; done
( cd "$OLDPWD" && $SYNTH ref --top "$TOP" $libs --remove-port scan_out \
    --findings "$(realpath "$work")/in/ref.findings" -o "$(realpath "$work")/in/ref.v" $RTL_FILES )

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "$netlist" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+\[15:0\]\s+scan_out;", "wire [15:0] scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
cp -r "$SYNTH_STAGES" in/st

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  printf "liberty_files: ["
  sep=""
  for lib in $EQUIV_LIBS; do printf "%s'%s'" "$sep" "$lib"; sep=", "; done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk, tck]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/st']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > job.yaml

$EQUIV --config job.yaml
