#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -eu

# Take the work folder, the netlist, the synthesis stages and the RTL files
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
clocks=$(python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $macros; do
    libraries="$libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# The checker refuses inputs in its own folder and paths through a link, so it runs in the real folder
# with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/inputs"

echo "equivalence: writing the reference of $top from the RTL, without the scan outputs"
gatesyn ref --top "$top" $(for library in $libraries; do printf -- '--lib %s ' "$library"; done) \
    --remove-port scan_out --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" "$@"

echo "equivalence: copying $netlist without the scan outputs"
python3 scripts/remove_ports.py "$netlist" "$work/inputs/netlist.v" scan_out
cp -r "$stages" "$work/inputs/stages"

# Hold scan off, list both clocks and leave the glitch rule off, which two clocks need
# The reference turns out-of-range reads into x, so an x may take any value.
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$(echo $libraries | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "hints: ['inputs/stages']"
    echo "budget_wall_s: 1800"
    echo "threads: 4"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

echo "equivalence: running the checker in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -eq 0 ]; then
    echo "equivalence: PASS, the netlist equals the RTL"
else
    echo "equivalence: FAIL, the checker ended with $status (only 0 is a pass)"
fi
exit "$status"
