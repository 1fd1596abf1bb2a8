#!/bin/bash
set -u
name=$1
patch_file=$(realpath "$2")
out=$3
shift 3
steps=("$@")
libs=$PLATFORM_DIR/lib/NLDM
wall=${SURVIVOR_WALL_S:-900}

# LEVEL
# The top's cases take the tiles as boxes. The tile has no macros, so its
# cases have no models step.
case ${SURVIVOR_LEVEL:-top} in
    top)
        top=mxu_top
        rtl_files="mxu_release_pkg mxu_clock_gate mxu_sync mxu_reset_sync mxu_sram_256x128 mxu_sram_256x32 mxu_fill
            mxu_revision_bit mxu_regs mxu_reg_bridge mxu_cmd mxu_load mxu_seq mxu_feed mxu_drain mxu_tile mxu_top"
        ref_options=(--blackbox mxu_tile --remove-port scan_out)
        clocks="'clk', 'reg_clk'"
        constants="scan_en: 0, test_mode: 0"
        resets="rst_n: 0, reg_rst_n: 0"
        ;;
    tile)
        top=mxu_tile
        rtl_files="mxu_clock_gate mxu_multiplier mxu_column mxu_tile_row mxu_tile"
        ref_options=()
        clocks="'clk'"
        constants="scan_en: 0"
        resets="rst_n: 0"
        ;;
    *)
        echo "$name: UNDECIDED, no level ${SURVIVOR_LEVEL}"; exit 1
        ;;
esac
define_args=()
for define in ${SURVIVOR_DEFINES:-}; do
    define_args+=(-D "$define")
done

# PATCHED COPY
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
log=$out/proof.log
cp -r rtl "$out/rtl"
patch -s -p1 -d "$out" < "$patch_file" > "$out/patch.log" 2>&1 || {
    echo "$name: UNDECIDED, the patch does not apply" | tee "$out/verdict"; exit 0; }
: > "$log"

# LIBRARIES
cell_libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        cell_libs+=($(ls $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz))
    done
    cell_libs+=($libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib)
done
macro_libs=($libs/fakeram_256x128.lib $libs/fakeram7_256x32.lib)
macro_models="tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv"

quote_list() {
    local item list=()
    for item in "$@"; do
        list+=("'$item'")
    done
    (IFS=,; echo "${list[*]}")
}

# $1 folder of the RTL, $2 reference to write, $3 models or boxes, $4 defines
# or none
write_reference() {
    local sources="" module lib_args=() lib defines=("${define_args[@]}")
    [ "${4:-}" = none ] && defines=()
    for module in $rtl_files; do
        sources="$sources $1/$module.sv"
    done
    for lib in "${cell_libs[@]}"; do
        lib_args+=(--lib "$lib")
    done
    if [ "$3" = models ]; then
        sources="$sources $macro_models"
    else
        for lib in "${macro_libs[@]}"; do
            lib_args+=(--lib "$lib")
        done
    fi
    gatesyn ref --top $top "${lib_args[@]}" "${defines[@]}" "${ref_options[@]}" \
        -o "$2" --findings "$2.findings" $sources > "$2.log" 2>&1
}

# The checker takes no word-level cells in the candidate, so the patched
# reference is cut into single-bit gates and its x constants are tied to 0.
# A second proof holds that copy to the patched reference.
# $1 reference, $2 gates to write, $3 models or boxes
write_gates() {
    local lib script=$2.ys
    {
        echo "read_verilog -lib $1.boxes"
        for lib in "${cell_libs[@]}"; do
            echo "read_liberty -lib $lib"
        done
        if [ "$3" = boxes ]; then
            for lib in "${macro_libs[@]}"; do
                echo "read_liberty -lib $lib"
            done
        fi
        echo "read_verilog -icells $1"
        echo "hierarchy -top $top"
        echo "techmap"
        echo "setundef -zero"
        echo "write_verilog -noattr -noexpr $2"
    } > "$script"
    yosys -q -l "$2.log" "$script" > /dev/null 2>&1
}

# $1 folder, $2 golden, $3 candidate, $4 step; prints the exit status
run_checker() {
    local folder=$1 libraries
    if [ "$4" = models ]; then
        libraries=$(quote_list "${cell_libs[@]}")
    else
        libraries=$(quote_list "${cell_libs[@]}" "${macro_libs[@]}")
    fi
    cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/$2', 'in/$2.boxes']
  - ['in/$3', 'in/$2.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
coarse_cells: true
fine_cells: both
golden_x: free
clock: [$clocks]
control_rule: off
constants: {$constants}
threads: $THREADS
budget_wall_s: $wall
report_json: 'report.json'
trace_vcd: 'difference.vcd'
JOB
    case $4 in
        matched)
            echo "registers: paired" >> "$folder/job.yaml"
            ;;
        reset|models)
            cat >> "$folder/job.yaml" <<JOB
mode: reset
reset: {$resets}
reset_cycles: 32
JOB
            ;;
    esac
    (cd "$folder" && timeout $((wall + 300)) eqcheck --config job.yaml > eqcheck.log 2>&1)
    echo $?
}

# DEFINES
# A define that the reference writer drops would leave the other grade's
# design under proof, so the unpatched design must change with the defines.
if [ ${#define_args[@]} -gt 0 ]; then
    mkdir -p "$out/defines"
    write_reference rtl "$out/defines/with.v" boxes
    write_reference rtl "$out/defines/without.v" boxes none
    if cmp -s <(grep -v generated-by "$out/defines/with.v") <(grep -v generated-by "$out/defines/without.v"); then
        echo "$name: UNDECIDED, the defines ${SURVIVOR_DEFINES} change nothing" | tee "$out/verdict"; exit 0
    fi
    for side in with without; do
        grep -o '\.Q([^)]*)' "$out/defines/$side.v" | sort -u > "$out/defines/$side.registers"
    done
    {
        echo "defines ${SURVIVOR_DEFINES}: $(wc -l < "$out/defines/with.registers") register words with them," \
            "$(wc -l < "$out/defines/without.registers") without"
        comm -23 "$out/defines/with.registers" "$out/defines/without.registers" | head -4 | sed 's/^/only with them: /'
    } >> "$log"
fi

# STEPS
# matched: registers paired by name, macros and tiles as boxes
# reset: registers free after the resets held for 32 cycles, same boxes
# models: as reset, with the SRAM macros as the bench's models
verdict=""
for step in "${steps[@]}"; do
    folder=$out/$step
    check=$folder/lowering
    flavour=boxes
    [ "$step" = models ] && flavour=models
    mkdir -p "$folder/in" "$check/in"
    start=$(date +%s)
    if ! write_reference rtl "$folder/in/golden.v" $flavour \
        || ! write_reference "$out/rtl" "$folder/in/mutant.v" $flavour \
        || ! write_gates "$folder/in/mutant.v" "$folder/in/gates.v" $flavour; then
        echo "$step: the references or gates could not be written, see $folder/in" >> "$log"
        verdict="UNDECIDED, $step references not written"
        continue
    fi
    cp "$folder/in/mutant.v" "$folder/in/mutant.v.boxes" "$folder/in/gates.v" "$check/in/"

    # A paired proof of the gates holds in every mode. Under the models the
    # macros' x outputs sit on registers, which only a run after the reset
    # can leave open.
    status=$(run_checker "$folder" golden.v gates.v $step)
    lowering=skipped
    if [ "$status" = 0 ] || [ "$status" = 1 ]; then
        if [ "$step" = models ]; then
            lowering=$(run_checker "$check" mutant.v gates.v models)
        else
            lowering=$(run_checker "$check" mutant.v gates.v matched)
        fi
    fi
    seconds=$(( $(date +%s) - start ))
    {
        echo "== $step: exit $status against the unpatched design, gates against the patched design: $lowering, $seconds s"
        grep -h 'Verdict:' "$folder/eqcheck.log" | cut -c 1-600
        [ "$lowering" = skipped ] || grep -h 'Verdict:' "$check/eqcheck.log" | sed 's/^/gates: /' | cut -c 1-600
    } >> "$log"

    if [ "$status" = 124 ]; then
        verdict="UNDECIDED, $step run timed out"
    elif [ "$lowering" != skipped ] && [ "$lowering" != 0 ]; then
        verdict="UNDECIDED, $step gates not proved against the patched design (exit $lowering)"
    elif [ "$status" = 0 ]; then
        verdict="PROVEN, $step run"
        break
    elif [ "$status" = 1 ]; then
        verdict="NOT PROVEN (differs), $step run"
    else
        verdict="UNDECIDED, $step run exit $status"
    fi
done

echo "$name: $verdict" | tee "$out/verdict"
