#!/usr/bin/env bash
# ============================================================================
# prove_rtl_changes.sh : RTL changes after freeze proven against the freeze
# ============================================================================
set -euo pipefail

frozen=${FROZEN:-645ca2e}
work=${1:-build/checks/rtl_changes}
cases=tests/cases/rtl_changes

# Files that may differ from the frozen commit. The first group is proven
# equal to its frozen self below. The second changes behaviour on purpose,
# so each must differ from the frozen file by exactly the lines recorded
# for it in the cases folder.
proven=(rtl/nc_rsp_arbiter.sv rtl/nc_port_in.sv rtl/nc_dispatch.sv)
recorded=(rtl/cache_bank.sv rtl/nc_config_sync.sv rtl/node_cache.sv rtl/ray_state.sv)
changed=("${proven[@]}" "${recorded[@]}")

command -v yosys > /dev/null || { echo "prove_rtl_changes: FAIL, yosys not found"; exit 1; }
git cat-file -e "$frozen^{commit}" 2> /dev/null \
    || { echo "prove_rtl_changes: FAIL, frozen commit $frozen not in this clone"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# Changed files
status=0
while read -r path; do
    case " ${changed[*]} " in
        *" $path "*) ;;
        *) echo "prove_rtl_changes: FAIL, $path differs from $frozen without a proof"; status=1 ;;
    esac
done < <(git diff --name-only "$frozen" -- rtl/)

# Recorded changes
# Only the changed lines are compared, so that line numbers may move.
changed_lines() {
    grep -E '^[-+]' | grep -vE '^(\+\+\+|---) '
}

for path in "${recorded[@]}"; do
    record="$cases/$(basename "$path" .sv).diff"
    if [ ! -f "$record" ]; then
        echo "prove_rtl_changes: FAIL, no recorded change $record for $path"
        status=1
    elif ! cmp -s <(git diff -U0 "$frozen" -- "$path" | changed_lines) <(changed_lines < "$record"); then
        echo "prove_rtl_changes: FAIL, $path differs from $frozen by other lines than $record"
        status=1
    else
        echo "prove_rtl_changes: $path differs from $frozen by the $(changed_lines < "$record" | wc -l) lines of $record"
    fi
done

# Frozen copies, renamed
for module in nc_rsp_arbiter nc_port_in nc_dispatch; do
    git show "$frozen:rtl/$module.sv" | sed "s/^module $module\b/module ${module}_frozen/" \
        > "$work/${module}_frozen.sv"
done

# $1 name, $2 frozen top, $3 frozen sources, $4 current top, $5 current sources
prove() {
    local name=$1
    cat > "$work/$name.ys" <<SCRIPT
read_slang $3 --top $2
proc; memory; flatten; opt_clean
design -stash frozen
read_slang $5 --top $4
proc; memory; flatten; opt_clean
design -copy-from frozen -as $2 $2
equiv_make $2 $4 equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
SCRIPT
    if TMPDIR=/tmp timeout 600 yosys -q -l "$work/$name.log" "$work/$name.ys" > /dev/null 2>&1 \
        && grep -q "Equivalence successfully proven" "$work/$name.log"; then
        echo "prove_rtl_changes: $name equal to $frozen ($(grep -o '[0-9]* are proven' "$work/$name.log"))"
    else
        echo "prove_rtl_changes: FAIL, $name not proven equal to $frozen (see $work/$name.log)"
        status=1
    fi
}

package=rtl/node_cache_pkg.sv

prove response_arbiter \
    nc_rsp_arbiter_frozen "$package $work/nc_rsp_arbiter_frozen.sv" \
    nc_rsp_arbiter        "$package rtl/nc_rsp_arbiter.sv"

prove front_end \
    front_end_frozen "-D FROZEN -D FRONT_END=front_end_frozen -D PORT_IN=nc_port_in_frozen -D DISPATCH=nc_dispatch_frozen $package $work/nc_port_in_frozen.sv $work/nc_dispatch_frozen.sv $cases/front_end.sv" \
    front_end        "-D FRONT_END=front_end -D PORT_IN=nc_port_in -D DISPATCH=nc_dispatch $package rtl/nc_port_in.sv rtl/nc_dispatch.sv $cases/front_end.sv"

if [ $status -eq 0 ]; then
    echo "prove_rtl_changes: PASS"
fi
exit $status
