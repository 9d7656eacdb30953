#!/bin/sh
# Equivalence of a gate netlist with the RTL reference, by eqcheck.
# Usage: equiv.sh WORK_DIR TOP REFERENCE NETLIST STAGES LIB...
# Scan ports are taken off both sides and scan_en is held low, so a netlist with stitched
# chains is compared in functional operation.
set -eu
work=$1 top=$2 reference=$3 netlist=$4 stages=$5
shift 5

# eqcheck refuses links and inputs in its working folder: copy them one folder below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$reference" "$work/in/reference.v"
[ -f "$reference.boxes" ] && cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$stages" "$work/in/stages"
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index("module " + top)
end = text.index("endmodule", start)
body = text[start:end]
# Scan outputs become plain wires of the module.
body = re.sub(r"(module\s+\S+\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r"\s*,?\s*\bscan_out\b", "", m.group(2)).lstrip(", ") + ");", body, count=1)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body)
open(target, "w").write(text[:start] + body + text[end:])
PY

libs=""
for lib in "$@"; do
  case "$lib" in
    *.gz) name=$(basename "$lib" .gz); gunzip -c "$lib" > "$work/in/$name"; libs="$libs, 'in/$name'" ;;
    *) cp "$lib" "$work/in/"; libs="$libs, 'in/$(basename "$lib")'" ;;
  esac
done

boxes=""
[ -f "$work/in/reference.v.boxes" ] && boxes=", 'in/reference.v.boxes'"
# The reference holds x where the RTL reads past the end of a six-entry slot array with a
# three-bit index (a slot that is not valid), and synthesis may put any value there. Under
# golden_x: free such a register never pairs with its netlist twin, so an x of the reference
# is taken as a don't-care, as gatesyn's own reference notes ask where its findings name x.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v'$boxes]
  - ['in/netlist.v'$boxes]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs#, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
