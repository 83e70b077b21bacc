#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

build=${BUILD_DIR:-build}
threads=${NUM_THREADS:-4}
top=fps
odb=$build/detail_place/$top.odb
edit=""
given=""
folder=equivalence
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    --netlist) given=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    --folder) folder=$2; shift 2 ;;
    *) echo "equivalence: unknown option $1" >&2; exit 5 ;;
  esac
done
if [ -z "${SOURCES:-}" ] || [ -z "${PLATFORM_DIR:-}" ]; then
  echo "equivalence: SOURCES and PLATFORM_DIR must be set" >&2
  exit 5
fi

# Check the inputs of the flow
stages=$build/synth/stages
for path in "${given:-$odb}" "$stages/ladder.txt"; do
  if [ ! -f "$path" ]; then
    echo "equivalence: $path is missing, run synthesis and placement first" >&2
    exit 5
  fi
done

# Work in the real folder, with every input one folder below it
# The checker refuses paths through a symbolic link, and build/ is one.
work=$(readlink -f "$build")/$folder
inputs=$work/inputs
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"
echo error > "$work/result"
echo "equivalence: working in $work"

# List the libraries of synthesis, the SRAM last
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in AO OA SIMPLE; do
    libraries+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeregfile_32x46.lib")

# Write the reference without the scan outputs
echo "equivalence: writing the reference"
gatesyn ref --top $top $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
  --threads "$threads" --findings "$inputs/findings.txt" -o "$inputs/${top}_ref.v" $SOURCES \
  > "$work/reference.log" 2>&1 || { cat "$work/reference.log" >&2; exit 4; }

# Write the placed netlist without well taps and fill, unless a netlist is given
if [ -n "$given" ]; then
  echo "equivalence: taking the netlist $given"
  cp "$given" "$work/${top}_placed.v"
else
echo "equivalence: writing the placed netlist from $odb"
cat > "$work/write_netlist.tcl" <<EOF
read_db $odb
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  if {[\$master isFiller] || [string match CORE_WELLTAP* [\$master getType]] || [string match ENDCAP* [\$master getType]]} {
    lappend physical [\$master getName]
  }
}
write_verilog -remove_cells [lsort -unique \$physical] $work/${top}_placed.v
EOF
laypnr -exit -no_init -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { cat "$work/write_netlist.log" >&2; exit 5; }
fi

# Apply the edit of a test case
netlist=$work/${top}_placed.v
if [ -n "$edit" ]; then
  echo "equivalence: editing the netlist with $edit"
  "$edit" < "$netlist" > "$work/${top}_edited.v"
  netlist=$work/${top}_edited.v
fi

# Turn the scan outputs into wires in a copy of the netlist
python3 - "$netlist" "$inputs/$top.v" scan_out <<'EOF'
import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
names = re.findall(r"[\w$\\\[\]]+", header[header.index("(") + 1:])
if port not in names:
    sys.exit(f"equivalence: port {port} is not in the netlist header")
kept = [name for name in names if name != port]
opening = header[:header.index("(") + 1]
header = opening + ",\n    ".join(kept)
body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};",
                      rf"\1wire\2 {port};", text[header_end:], count=1, flags=re.M)
if count != 1:
    sys.exit(f"equivalence: no output declaration of {port}")
open(target, "w").write(header + body)
EOF

# Link the stages of synthesis as hints
cp -rl "$(readlink -f "$stages")" "$inputs/stages"

# Write the job
# With scan flops and two clocks the checker holds scan_en low and needs control_rule off.
budget=${EQUIVALENCE_BUDGET:-1800}
{
  echo "input_paths:"
  echo "  - ['inputs/${top}_ref.v', 'inputs/${top}_ref.v.boxes']"
  echo "  - ['inputs/$top.v', 'inputs/${top}_ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'reg_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['inputs/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run the check, with a hard stop a little past the budget
echo "equivalence: checking with a budget of $budget s"
start=$SECONDS
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$work/check.log" 2>&1 || status=$?
grep -E "Verdict|difference" "$work/check.log" || true
case $status in
  0) result=equivalent ;;
  1) result=different ;;
  2) result=no_answer ;;
  124) result=timeout ;;
  *) result=error ;;
esac
echo "$result" > "$work/result"
echo "equivalence: $result after $((SECONDS - start)) s (status $status)"
exit "$status"
