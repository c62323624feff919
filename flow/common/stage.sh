#!/bin/sh
# Stage runner keyed on input content
set -eu

# split OUTPUT INPUT... -- COMMAND...
output=$1
shift
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

# hash the command line and every input file
for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage: missing input $input" >&2
    exit 1
  fi
done
hash=$( { echo "$*"; sha256sum $inputs; } | sha256sum | cut -d' ' -f1)
stamp="$output.inputs"

# skip the stage while the stored hash matches
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage: $output is up to date"
  exit 0
fi

# run the stage and record its inputs only on success
echo "stage: making $output"
rm -f "$stamp"
mkdir -p "$(dirname "$output")"
"$@"
if [ ! -f "$output" ]; then
  echo "stage: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
