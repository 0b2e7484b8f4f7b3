#!/usr/bin/env bash
set -euo pipefail

stamp=$1
inputs=$2
outputs=$3
shift 3

# The command runs unless the stamp holds the hash of the inputs' content and
# of the command itself, and every output exists. A missing input fails.

hash=$(
  {
    printf '%s\n' "$*"
    for file in $(printf '%s\n' $inputs | sort -u); do
      printf '%s ' "$file"
      sha256sum < "$file"
    done
  } | sha256sum | cut -d ' ' -f 1
)

fresh=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || fresh=0
for file in $outputs; do
  [ -e "$file" ] || fresh=0
done
if [ "$fresh" = 1 ]; then
  echo "$(basename "$(dirname "$stamp")"): inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
echo "$(basename "$(dirname "$stamp")"): running $*"
"$@"
for file in $outputs; do
  [ -e "$file" ] || { echo "$file was not made" >&2; exit 1; }
done
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
