#!/bin/sh
# ============================================================================
# equiv.sh : layout netlist proved equal to the RTL
# ============================================================================
# equiv.sh LEVEL NETLIST, with CELL_LIBS, MACRO_LIBS, RTL_FILES, BLACKBOXES,
# BUILD_DIR and SYNTH_DIR from make.
set -e
level=$1
netlist=$2

# The checker refuses paths through links and inputs in its own folder.
work=$(realpath "$BUILD_DIR")/$level/equiv
rm -rf "$work"
mkdir -p "$work/in"

boxes=""
for box in $BLACKBOXES; do
    boxes="$boxes --blackbox $box"
done
libs=""
for lib in $CELL_LIBS $MACRO_LIBS; do
    libs="$libs --lib $lib"
done

# ----------------------------------------------------------------------------
# Reference without the scan outputs, which the RTL ties low
# ----------------------------------------------------------------------------
gatesyn ref --top "$level" $libs $boxes --remove-port scan_out \
    -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist without the scan outputs
# ----------------------------------------------------------------------------
# The port becomes a plain wire, since buffers of the layout may drive it.
sed -e '/^ *scan_out,$/d' -e 's/^\( *\)output \(\[[0-9]*:0\] scan_out;\)$/\1wire \2/' \
    "$netlist" > "$work/in/net.v"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: ["
    sep=""
    for lib in $CELL_LIBS $MACRO_LIBS; do
        printf "%s'%s'" "$sep" "$lib"
        sep=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$CLOCKS]"
    echo "constants: {scan_en: 0}"
    if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
echo "threads: $THREADS" >> job.yaml
eqcheck --config job.yaml
