#!/bin/bash
# tools/eqcheck_job.sh NETLIST WORK_DIR SDC RTL_FILES..
set -euo pipefail

netlist=$(realpath "$1")
work_dir=$2
sdc=$(realpath "$3")
shift 3
rtl_files=("$@")
top=celle_ec
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-3600}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link, and inputs in its own folder
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
input=$work/in
rm -rf "$input"
mkdir -p "$input"

# the flow's synthesis script once more, keeping its stages as hints for the proof
"$gatesyn" -e "
    rename synthesize flow_synthesize
    proc synthesize {args} { flow_synthesize -stages $input/stages {*}\$args }
    set argv [list $input/synth.v $threads $sdc ${rtl_files[*]}]
    source tools/synth.tcl
" > "$work/stages.log" 2>&1 || { echo "eqcheck: FAIL, synthesis for the stages failed, see $work/stages.log"; exit 5; }

# synthesis gives the same netlist for the same sources, so a difference means the layout is older than
# the RTL and the proof would run to its budget for nothing
synth_netlist=$(dirname "$netlist")/1_synth.v
if [ -f "$synth_netlist" ] && ! cmp -s "$input/synth.v" "$synth_netlist" && [ -z "${EQCHECK_STALE:-}" ]; then
    echo "eqcheck: FAIL, $synth_netlist does not come from these sources; rebuild the layout," \
         "or set EQCHECK_STALE=1 to run the proof anyway"
    exit 6
fi

# reference without the scan outputs, which the text ties to 0
ref_libs=()
for vt in L R; do
    for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                 OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
        ref_libs+=(--lib "$lib_dir/asap7sc7p5t_$group")
    done
done
ref_libs+=(--lib "$lib_dir/fakeram_256x128.lib" --lib "$lib_dir/fakeram7_2048x39.lib")
"$gatesyn" ref --top $top "${ref_libs[@]}" --remove-port scan_out \
    --findings "$input/ref.findings" -o "$input/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
    || { echo "eqcheck: FAIL, the reference was not written, see $work/ref.log"; exit 5; }

# the routed netlist without scan outputs and without the cells that have no pins; a spare register that
# an ECO put to use takes the name of the register that it stands for, so that the search can pair them
python3 - "$netlist" "$input/net.v" "${EQCHECK_RENAME:-}" <<'EOF'
import re, sys
source, target, renames = sys.argv[1:]
physical = re.compile(r'^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$')
names = {}
if renames:
    for row in open(renames):
        if row.strip() and not row.startswith('#'):
            spare, register = row.split()
            names[spare] = register
dropped = 0
renamed = 0
with open(source) as netlist, open(target, 'w') as out:
    in_header = True
    for line in netlist:
        if in_header:
            if line.strip() == 'scan_out,':
                continue
            if line.strip() == 'scan_out);':
                raise SystemExit('scan_out is the last port, the header cannot be cut')
            if re.match(r'^\s*output\s+\[15:0\]\s+scan_out\s*;', line):
                line = ' wire [15:0] scan_out;\n'
                in_header = False
        elif physical.match(line):
            dropped += 1
            continue
        else:
            cell = re.match(r'^(\s*\S+\s+)(\\\S+ |\w+)(\s*\(.*)$', line, re.S)
            if cell and cell.group(2).strip().lstrip('\\') in names:
                line = cell.group(1) + '\\' + names[cell.group(2).strip().lstrip('\\')] + ' ' + cell.group(3)
                renamed += 1
        out.write(line)
if in_header:
    raise SystemExit('no scan_out output in ' + source)
if renamed != len(names):
    raise SystemExit(f'{len(names)} spare registers to rename, {renamed} found')
print(f'{dropped} physical cells dropped, {renamed} spare registers renamed', file=sys.stderr)
EOF

# reads past the end of an array are x in the text, and any value is allowed there
golden_x=free
if grep -q '^x ' "$input/ref.findings"; then
    golden_x=dont_care
fi

net_libs=()
for vt in L R SL; do
    for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                 OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
        net_libs+=("$lib_dir/asap7sc7p5t_$group")
    done
done
net_libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_2048x39.lib")

# two clocks, so the pulse rule is off and crossings stay unchecked
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files:
$(printf "  - '%s'\n" "${net_libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, smp_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: [in/stages]
threads: $threads
budget_wall_s: $budget
report_json: eqcheck.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
"$eqcheck" --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log || tail -n 5 run.log
if [ $status -ne 0 ]; then
    python3 - eqcheck.json <<'EOF' || true
import json, sys
report = json.load(open(sys.argv[1]))
print('eqcheck:', report.get('verdict'), '-', report.get('why'))
for difference in report.get('comparison', {}).get('differences', []):
    print(f"  {difference['golden']} against {difference['candidate']}, frame {difference.get('frames')}")
EOF
fi
case $status in
    0) echo "eqcheck: PASS, $netlist equals the RTL" ;;
    1) echo "eqcheck: FAIL, not equivalent (exit 1), see $work/eqcheck.json" ;;
    2) echo "eqcheck: FAIL, no answer within the budget (exit 2)" ;;
    *) echo "eqcheck: FAIL, exit $status, see $work/run.log" ;;
esac
exit $status
