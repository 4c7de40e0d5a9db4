#!/usr/bin/env bash
# Hand-off manifest
set -euo pipefail

folder=$1
shift
manifest="$folder/MANIFEST"
rm -f "$manifest"

# Take a run's hashes from its own folder, or from the base variant beside it
run_hash() {
    local results=$1 kind=$2
    if [ -f "$results/$kind.sha1" ]; then
        cut -d' ' -f1 "$results/$kind.sha1"
    elif [ -f "$results/../base/$kind.sha1" ]; then
        echo "$(cut -d' ' -f1 "$results/../base/$kind.sha1") (base)"
    else
        echo "none"
    fi
}

# List every view with its size and the run that made it
commit=$(git describe --always --dirty)
missing=0
rows=""
for argument in "$@"; do
    if [[ $argument == --run=* ]]; then
        results=$(cd "${argument#--run=}" && pwd)
        settings=$(run_hash "$results" settings)
        hooks=$(run_hash "$results" hooks)
        rows+="run $results settings $settings hooks $hooks"$'\n'
        continue
    fi
    if [ ! -s "$folder/$argument" ]; then
        echo "handoff: FAIL $argument is missing or empty"
        missing=$((missing + 1))
        continue
    fi
    size=$(stat -c %s "$folder/$argument")
    rows+=$(printf '  %-34s %12d' "$argument" "$size")$'\n'
    echo "handoff: $argument $size bytes"
done
if [ "$missing" -gt 0 ]; then
    echo "handoff: FAIL $missing views missing or empty, no manifest written"
    exit 1
fi

# Write the manifest
{
    echo "Exedra-LSH hand-off views"
    echo "commit $commit"
    echo "written $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    echo
    printf '%s' "$rows"
} > "$manifest"
echo "handoff: wrote $manifest"
