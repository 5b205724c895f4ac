#!/bin/sh
# -----------------------------------------------------------------------------
# stamp.sh: renew a stage stamp when its inputs' content changes
# -----------------------------------------------------------------------------

# The stamp keeps its date while the hash is unchanged, so make reruns a stage
# only when the content of an input has changed, whatever the inputs' dates.
set -e
stamp=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

hash=$(for file in "$@"; do
    printf '%s ' "$file"
    sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
fi
