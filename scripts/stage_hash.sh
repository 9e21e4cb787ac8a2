#!/bin/sh
# Stage input hash

# Rewrite the hash file only when the inputs' content or settings change, so that make
# reruns a stage for a real change and never for a new date alone.
out=$1
settings=$2
shift 2
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stage_hash: missing input $input" >&2
        exit 1
    fi
done
manifest=$( { printf '%s\n' "$settings"; sha256sum "$@"; } )
new=$(printf '%s\n' "$manifest" | sha256sum | cut -d' ' -f1)
if [ -f "$out" ] && [ "$(cat "$out")" = "$new" ]; then
    exit 0
fi
mkdir -p "$(dirname "$out")"
if [ -f "$out.inputs" ]; then
    changed=$(printf '%s\n' "$manifest" | diff - "$out.inputs" | grep '^>' | awk '{print $3}' | tr '\n' ' ')
fi
echo "$new" > "$out"
printf '%s\n' "$manifest" > "$out.inputs"
echo "inputs changed: $out ${changed:-}"
