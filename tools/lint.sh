#!/usr/bin/env bash
# RTL lint: gatesyn's rules for hand-written RTL, then Verilator's own warnings
# tools/lint.sh OUT_DIR TOP RTL_FILES...
set -euo pipefail

out=$1
top=$2
shift 2
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Kit cells that the wrappers place are declared with their pins alone, from the Liberty.
python3 - "$out/kit_cells.v" "$lib_dir" "$@" <<'EOF'
import glob, gzip, re, sys
target, lib_dir, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
used = set()
for source in sources:
    used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(source).read(), re.M))
declared = {}
for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*")):
    if "FAKE" in path:
        continue
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    for name in used - declared.keys():
        at = text.find(f"cell ({name})")
        if at < 0:
            continue
        end = text.find("\n  cell (", at + 1)
        body = text[at:end if end > 0 else len(text)]
        pins = re.findall(r"\n    pin \((\w+)\) \{.*?direction : (\w+);", body, re.S)
        declared[name] = [(direction, pin) for pin, direction in pins if direction in ("input", "output")]
missing = used - declared.keys()
if missing:
    sys.exit(f"no Liberty declares {sorted(missing)}")
with open(target, "w") as file:
    file.write("/* verilator lint_off UNDRIVEN */\n/* verilator lint_off UNUSEDSIGNAL */\n/* verilator lint_off DECLFILENAME */\n")
    for name, pins in sorted(declared.items()):
        ports = ", ".join(f"{direction} logic {pin}" for direction, pin in pins)
        file.write(f"module {name} ({ports});\nendmodule\n")
EOF

models=(rtl/models/*.sv)
ours=()
for model in "$out/kit_cells.v" "${models[@]}"; do ours+=(--ours "$model"); done

gatesyn lint --top "$top" --rules chip --portable --empty-blackboxes "${ours[@]}" "$@" \
  > "$out/rules.log" 2>&1 || { cat "$out/rules.log"; echo "lint: the rules refuse the RTL"; exit 1; }

verilator --lint-only --top-module "$top" \
  "$out/kit_cells.v" "${models[@]}" "$@" > "$out/verilator.log" 2>&1 \
  || { cat "$out/verilator.log"; echo "lint: Verilator warns"; exit 1; }
echo "lint: clean"
