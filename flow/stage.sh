#!/usr/bin/env bash
set -euo pipefail
output=$1
log=$2
shift 2
inputs=()
while [[ $1 != -- ]]; do
  inputs+=("$1")
  shift
done
shift

stamp=$output.digest
digest=$({
  sha256sum "${inputs[@]}"
  printf '%s\n' "$@"
  for name in ${STAGE_VARIABLES:-}; do
    printf '%s=%s\n' "$name" "${!name:-}"
  done
} | sha256sum | cut -d' ' -f1)
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "$output: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$log")"
start=$SECONDS
if ! timeout "${STAGE_TIMEOUT:-7200}" "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$output: failed, see $log"
  exit 1
fi

# A constraint that matches nothing is only a warning in OpenSTA.
if grep -E '\[(WARNING|ERROR) STA-0(349|354|363|366|471)\]|^\[ERROR' "$log"; then
  echo "$output: constraint that matches nothing or tool error, see $log"
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "$output: not written"
  exit 1
fi
echo "$digest" > "$stamp"
echo "$output: done in $((SECONDS - start)) s"
