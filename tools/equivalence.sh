#!/bin/bash
set -eu
top=$1
rtl=$2
netlist=$3
synthesis=$4
out=$5
libs=$PLATFORM_DIR/lib/NLDM

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
mkdir -p "$out/in"
out=$(realpath "$out")
rm -rf "$out/in/stages"
cp -r "$synthesis/stages" "$out/in/stages"

lib_args=()
lib_list=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        lib=$(ls $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
        lib_args+=(--lib "$lib")
        lib_list+=("'$lib'")
    done
    lib=$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lib_args+=(--lib "$lib")
    lib_list+=("'$lib'")
done

# The reference and the netlist both lose the scan outputs, which carry the
# chains in the netlist and constants in the RTL.
define_args=()
for name in ${RTL_DEFINES:-}; do
    define_args+=(-D "$name")
done

gatesyn ref --top "$top" "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out \
    -o "$out/in/ref.v" --findings "$out/in/ref.findings" $rtl > "$out/ref.log" 2>&1
perl -0pe 's/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m;
           s/(module\s+\w+\s*\([^;]*?),\s*scan_out(\s*\);)/$1$2/s' \
    "$netlist" > "$out/in/net.v"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
JOB

# Only exit 0 is a proof
cd "$out"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status
