#!/bin/bash
set -euo pipefail

threads=${EQUIVALENCE_THREADS:-4}
for name in TXPM_TOP TXPM_FILES TXPM_MACROS TXPM_ODB TXPM_STAGES TXPM_WORK PLATFORM_DIR; do
    if [ -z "${!name:-}" ]; then
        echo "equivalence: $name is not set"
        exit 5
    fi
done
if [ ! -f "$TXPM_STAGES/hints.lec" ]; then
    echo "equivalence: no synthesis stages in $TXPM_STAGES"
    exit 5
fi

# eqcheck refuses paths through symbolic links, and build/ is one, so every
# path it reads is resolved first
mkdir -p "$TXPM_WORK"
work=$(readlink -f "$TXPM_WORK")
platform=$(readlink -f "$PLATFORM_DIR")
rm -rf "$work/in" "$work"/*.log "$work"/report.json
mkdir -p "$work/in"

# libraries as in synthesis
libraries=()
for vt in LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
    done
done
libraries+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")
for macro in $TXPM_MACROS; do
    libraries+=("$platform/lib/NLDM/$macro.lib")
done
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# netlist without scan outputs
TXPM_NETLIST=$work/in/netlist.v "${PNR:-laypnr}" -threads "$threads" -exit tools/equivalence_netlist.tcl \
    > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 5; }

# reference
"${SYNTH:-gatesyn}" ref --top "$TXPM_TOP" "${library_options[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" --threads "$threads" -o "$work/in/ref.v" $TXPM_FILES \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 5; }

# hints
# the stages must lie below the working folder, so they are copied
cp -r "$TXPM_STAGES" "$work/in/stages"

# job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$TXPM_TOP'
verilog_design2_top: '$TXPM_TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQUIVALENCE_WALL:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# check
cd "$work"
start=$SECONDS
status=0
"${EQUIVALENCE:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
verdict=$(sed -n 's/.*Verdict: //p' run.log | tail -1)
echo "equivalence: ${verdict:-no verdict, see $work/run.log} ($((SECONDS - start)) s)"
exit $status
