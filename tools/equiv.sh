#!/usr/bin/env bash
# eqcheck of a netlist against the RTL, in functional mode with scan held off
# tools/equiv.sh OUT_DIR TOP NETLIST(.v or laypnr .odb) RTL_FILES...
set -euo pipefail

out=$1
top=$2
netlist=$3
shift 3
root=$PWD
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
scan_outputs=scan_out

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"

libs=()
for vt in L SL R; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeregfile_128x64.lib")

# netlist: a layout database is written out first, without its physical-only cells
case $netlist in
  *.odb)
    cat > "$out/write_netlist.tcl" <<EOF
read_db $(realpath "$netlist")
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/placed.v
EOF
    "${LAYPNR:-laypnr}" -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
    source_netlist=$out/placed.v
    ;;
  *) source_netlist=$(realpath "$netlist") ;;
esac

# The scan outputs exist only once the chains are stitched, so both sides lose them.
python3 - "$source_netlist" "$out/in/net.v" "$scan_outputs" <<'EOF'
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*" + port + r"\b", "", head)
head = re.sub(r"\b" + port + r"\s*,\s*", "", head)
body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", body, count=1)
open(target, "w").write(head + ";" + body)
EOF

# reference
sources=()
for file in "$@"; do sources+=("$root/$file"); done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port "$scan_outputs" \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1

# Synthesis stages guide the search when the netlist descends from that run.
hints=""
if [ -n "${EQUIV_HINTS:-}" ] && [ -d "$EQUIV_HINTS" ]; then
  cp -r "$EQUIV_HINTS" "$out/in/stages"
  hints="hints: ['in/stages']"
fi

# An x that the RTL leaves (a read past the end of an array, say) may be any value in the
# netlist, so those findings make the reference's x a don't-care. They are printed to be read.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open, so they are compared as don't-cares:"
  grep -E '^(x|undriven|full_case|parallel_case) |can pass the end' "$out/in/findings.txt" | sed 's/^/  /'
fi

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'ring_clk', 'scan_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  [ -z "$hints" ] || echo "$hints"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1200}"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: the netlist differs from the RTL"; exit 1 ;;
  *) echo "equivalence: no answer (exit $status)"; exit 1 ;;
esac
