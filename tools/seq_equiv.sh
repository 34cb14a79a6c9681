#!/bin/bash
# Sequential equivalence of one module with eqcheck: the earlier release's RTL against the later
# release's module, from reset, registers free (not paired), in function mode (scan_en held low).
#
# Usage: tools/seq_equiv.sh OUT TOP CLOCKS RESETS EARLIER_RTL_DIR LATER_RTL_DIR
#   CLOCKS, RESETS: comma-separated input names (the resets are held low for the first tick).
#
# eqcheck takes a netlist as its candidate, so the later release's module is synthesized with gatesyn
# (registers kept, clock gates kept as the kit cell sg13g2_slgcp_1) and that netlist is proved twice:
#   1. against the earlier release's RTL (gatesyn ref), mode reset: both from the reset, registers
#      free, the clock gate cells read from the Liberty as cells (clock_gates: as_cells, the default);
#   2. against the later release's own RTL (gatesyn ref), mode replace, as the flow's check does.
# The earlier module gets the later one's ports through a wrapper (release 1.4 added scan_en).
# race: hold in job 1: a clock edge does not count as the reset ends; the resets reach these modules
# through reset synchronizers and are timed by recovery and removal checks.
# Prints one line 'SEQ EQUIV TOP: VERDICT (job 1 ..., job 2 ...)' and exits 0 when both jobs pass,
# 1 when job 1 or 2 finds a difference, 2 on anything else (no answer, refused, a tool failed).
set -u
out=$1; top=$2; clocks=$3; resets=$4; earlier=$5; later=$6
K=$PDK_ROOT/ihp-sg13g2/libs.ref
LIBS="$K/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$K/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
$K/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
libargs=$(for l in $LIBS; do printf -- '--lib %s ' "$l"; done)
liblist=$(for l in $LIBS; do printf "'%s', " "$l"; done | sed 's/, $//')
clocklist=$(echo "$clocks" | sed "s/\([^,]*\)/'\1'/g; s/,/, /g")
resetmap=$(echo "$resets" | sed "s/\([^,]*\)/\1: 0/g; s/,/, /g")
sources() { echo "$1/evaporite_pkg.sv" $(ls "$1"/*.sv | grep -v '/evaporite_pkg.sv$\|/evaporite.sv$'); }

rm -rf "$out" && mkdir -p "$out/in" && out=$(realpath "$out") && cd "$out" || exit 2
fail() { echo "SEQ EQUIV $top: ERROR ($1)"; exit 2; }
start=$(date +%s)

gatesyn ref --top "$top" $libargs --all-boxes -o in/later_ref.v $(sources "$later") > later_ref.log 2>&1 \
  || fail "gatesyn ref of the later release, later_ref.log"
# wrapper of the earlier module with the later one's ports
python3 - "$top" <<'PY' || fail "wrapper"
import re, sys
top = sys.argv[1]
text = open("in/later_ref.v").read()
ports = [p.strip() for p in re.search(r"module " + re.escape(top) + r"\((.*?)\);", text, re.S).group(1).split(",")]
decl = {n: (d, w or "") for d, w, n in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\S+);", text, re.M)}
lines = [f"// {top} of the earlier release with the later release's ports; written by tools/seq_equiv.sh",
         f"module {top}_earlier({', '.join(ports)});"]
lines += [f"  {decl[p][0]} {decl[p][1]} {p};" for p in ports]
lines.append(f"  {top} u_dut ({', '.join(f'.{p}({p})' for p in ports if p != 'scan_en')}@SCAN@);")
lines.append("endmodule")
open("wrapper.sv", "w").write("\n".join(lines) + "\n")
PY
if grep -q "input.*\bscan_en\b" "$earlier/$top.sv"; then scan=", .scan_en(scan_en)"; else scan=""; fi
sed -i "s/@SCAN@/$scan/" wrapper.sv
gatesyn ref --top "${top}_earlier" $libargs --all-boxes -o in/earlier_ref.v $(sources "$earlier") wrapper.sv \
  > earlier_ref.log 2>&1 || fail "gatesyn ref of the earlier release, earlier_ref.log"
gatesyn --top "$top" $libargs --threads 4 --same-polarity --stages in/stages -o in/later_net.v \
  $(sources "$later") > later_synth.log 2>&1 || fail "gatesyn of the later release, later_synth.log"

cat > seq.yaml <<EOF
input_paths:
  - ['in/earlier_ref.v', 'in/earlier_ref.v.boxes']
  - ['in/later_net.v', 'in/earlier_ref.v.boxes']
verilog_design1_top: '${top}_earlier'
verilog_design2_top: '$top'
liberty_files: [$liblist]
mode: reset
reset: {$resetmap}
reset_cycles: 1
coarse_cells: true
clock: [$clocklist]
control_rule: off
race: hold
constants: {scan_en: 0}
threads: 4
budget_wall_s: 900
report_json: 'seq.json'
log_file: 'seq.log'
trace_vcd: 'seq.vcd'
EOF
cat > net.yaml <<EOF
input_paths:
  - ['in/later_ref.v', 'in/later_ref.v.boxes']
  - ['in/later_net.v', 'in/later_ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liblist]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocklist]
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'net.json'
log_file: 'net.log'
EOF
eqcheck --config seq.yaml > seq.out 2>&1; seq=$?
eqcheck --config net.yaml > net.out 2>&1; net=$?
verdict() { grep -o "Verdict: [A-Z-]*" "$1" | tail -1 | sed 's/Verdict: //'; }
took=$(( $(date +%s) - start ))
line="job 1 (earlier RTL against later netlist, mode reset) $(verdict seq.out) exit $seq; job 2 (later RTL against its netlist) $(verdict net.out) exit $net; ${took} s"
if [ $seq -eq 0 ] && [ $net -eq 0 ]; then echo "SEQ EQUIV $top: EQUIVALENT ($line)"; exit 0; fi
if [ $seq -eq 1 ] || [ $net -eq 1 ]; then echo "SEQ EQUIV $top: NOT EQUIVALENT ($line)"; exit 1; fi
echo "SEQ EQUIV $top: NO ANSWER ($line)"; exit 2
