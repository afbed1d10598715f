#!/usr/bin/env bash
# ============================================================================
# stamp.sh : a stage's input hashes, rewritten only on change
# ============================================================================
# A stage depends on its stamp, and the stamp is rewritten (and so dated
# now) only when the hash of a setting or of an input file changes. A stage
# thus reruns on a change of content, never on a date alone.
set -euo pipefail

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
hashes=$(
    printf 'settings %s\n' "$(printf '%s' "$settings" | sha256sum | cut -d' ' -f1)"
    for input in "$@"; do
        [ -f "$input" ] || { echo "stamp: $input is missing" >&2; exit 1; }
        printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
    done
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hashes" ]; then
    exit 0
fi

# STAMP_ADOPT takes the outputs that a build folder already holds as made
# from the present inputs, by dating a new stamp before them.
if [ ! -f "$stamp" ] && [ -n "${STAMP_ADOPT:-}" ]; then
    printf '%s\n' "$hashes" > "$stamp"
    touch -d @0 "$stamp"
    exit 0
fi

printf '%s\n' "$hashes" > "$stamp"
