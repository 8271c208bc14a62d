#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 TOP OUT_DIR NETLIST STAGES_DIR RTL_FILE..." >&2
  exit 2
fi
top=$1
out=$2
netlist=$3
stages=$4
shift 4

budget=${EQUIV_BUDGET_S:-1800}
synth_script=$(dirname "$0")/synth.tcl
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
kernel_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
delay_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

fail() {
  echo "equiv: FAIL: $*" >&2
  exit 1
}

for file in "$netlist" "$synth_script" "$cell_lib" "$kernel_lib" "$delay_lib" "$@"; do
  [ -f "$file" ] || fail "missing input $file"
done
[ -f "$stages/ladder.txt" ] || fail "no synthesis stages in $stages"

# the checker refuses a path through a link and inputs in its own folder
mkdir -p "$out"
work=$(realpath -e "$out")
rm -rf "$work/in" "$work"/{*.yaml,*.log,*.out,*.json,*.vcd}
mkdir "$work/in"
cp -R "$stages" "$work/in/stages"

# scan_out as an internal net, in a copy of the netlist and of the word-level reference
take_off_scan_out() {
  python3 - "$1" "$2" "$top" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
top = sys.argv[3]
head = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);", text, re.S)
if not head or len(re.findall(r"\bscan_out\b", head.group(1))) != 1:
    sys.exit("equiv: FAIL: no single scan_out in the port list of " + top + " in " + sys.argv[1])
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;(\s*wire\s+\[15:0\]\s+scan_out\s*;)?",
                      "wire [15:0] scan_out;", text, count=1)
if count != 1:
    sys.exit("equiv: FAIL: no declaration of output [15:0] scan_out in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF
}
take_off_scan_out "$netlist" "$work/in/net.v"

# reference
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$kernel_lib" --lib "$delay_lib" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
  >"$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log" >&2; fail "no reference written"; }
[ -f "$work/in/ref.v.boxes" ] || fail "no box list beside the reference"
if grep -Eq '^(stop|z) ' "$work/in/ref.findings"; then
  grep -E '^(stop|z) ' "$work/in/ref.findings" >&2
  fail "the reference findings name a stop or a z"
fi

# word-level reference with the synthesis flip-flops, from the synthesis script as it stands
# plus -words, which leaves the netlist unchanged
mkdir "$work/in/synth"
cat >"$work/words.tcl" <<'EOF'
lassign $argv words script
set argv [lrange $argv 2 end]
rename synthesize synthesize_as_written
proc synthesize {args} { synthesize_as_written {*}$args -words $::words }
source $script
EOF
gatesyn "$work/words.tcl" "$work/in/synth/words.v" "$synth_script" \
  "$work/in/synth/$top.v" "$work/in/synth" "$@" >"$work/words.log" 2>&1 \
  || { tail -n 20 "$work/words.log" >&2; fail "no word-level reference written"; }
[ -s "$work/in/synth/words.v" ] || fail "no word-level reference written, see $work/words.log"
take_off_scan_out "$work/in/synth/words.v" "$work/in/words.v"

# jobs, one with the registers free and one with them paired
write_job() {
  cat >"$work/$1.yaml" <<EOF
input_paths:
$2
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: ['$cell_lib', '$kernel_lib', '$delay_lib']
$3
golden_x: free
coarse_cells: $4
clock: [clk_core, clk_cfg]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$5']
report_json: $1.json
log_file: $1.log
trace_vcd: $1.vcd
threads: 8
budget_wall_s: $budget
EOF
}
write_job ports "  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']" "mode: replace" true in/stages
write_job registers "  - ['in/words.v']
  - ['in/net.v']" "registers: paired" words in/synth/stages

# each job with a hard stop five minutes past the budget in case the checker hangs,
# and a pass must also leave every point compared and none open
prove() {
  local job=$1 strictness=$2 start status=0 seconds reason
  start=$(date +%s)
  (cd "$work" && timeout --kill-after=60 $((budget + 300)) \
    eqcheck --config "$job.yaml" >"$work/$job.out" 2>&1) || status=$?
  seconds=$(( $(date +%s) - start ))
  case $status in
    0) reason="" ;;
    1) reason="not equivalent" ;;
    2) reason="no answer, a point stayed undecided or the budget ran out" ;;
    3) reason="the netlist was refused" ;;
    4) reason="the job, a library or the reference was refused" ;;
    5) reason="the checker could not run" ;;
    124|137) reason="no result within ${budget} s and the grace time" ;;
    *) reason="exit $status" ;;
  esac
  if [ -n "$reason" ]; then
    grep -E 'diagnosis|Verdict' "$work/$job.out" >&2 || tail -n 20 "$work/$job.out" >&2
    echo "equiv: $job: FAIL: $reason after ${seconds} s (exit $status)" >&2
    return 1
  fi
  python3 - "$work/$job.json" "$job" "$strictness" <<'EOF' || { echo "equiv: $job: FAIL: the report of a pass does not hold" >&2; return 1; }
import json, sys
report = json.load(open(sys.argv[1]))
job, strictness = sys.argv[2], sys.argv[3]
comparison = report["comparison"]
open_points = sum(design["compare_points"][key] for design in report["designs"]
                  for key in ("open", "agreed_open", "broken"))
compared = comparison["compare_points_compared"]
comparable = comparison["compare_points_comparable"]
print("equiv: %s: %s, %d of %d points compared, %d open" %
      (job, report["verdict"], compared, comparable, open_points))
print("equiv: %s: claim: %s" % (job, report["claim"]))
if (report["verdict"] != "EQUIVALENT" or report["mode"]["strictness"] != strictness
        or open_points or compared != comparable or not compared):
    sys.exit(1)
EOF
  echo "equiv: $job: pass in ${seconds} s"
}

failed=""
prove ports replace || failed="$failed ports"
prove registers strict || failed="$failed registers"
[ -z "$failed" ] || fail "$netlist:$failed, see $work"
echo "equiv: PASS $netlist"
