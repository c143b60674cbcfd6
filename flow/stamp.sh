#!/bin/sh
# Stage key from input contents

key=$1
shift

# refuse a missing input, so that a stage never runs on a partial key
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

# hash the settings and every input file, names and contents
new=$( {
  printf '%s\n' "$STAGE_SETTINGS"
  for file in "$@"; do
    printf '== %s\n' "$file"
    cat "$file"
  done
} | sha256sum | cut -d' ' -f1 )

# rewrite the key only when it changes, so make sees a new date only then
mkdir -p "$(dirname "$key")"
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$new" ]; then
  echo "$new" > "$key"
  echo "stamp: $(basename "$key" .key) inputs changed"
fi
