#!/usr/bin/env bash
# Tools that CI and make need. The EDA tools come with the machine image; Debian packages are installed when absent.
set -euo pipefail

apt_packages=(make git rsync gzip)
missing=()
for package in "${apt_packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

# Machine tools: a missing one fails here rather than as a silent skip later
status=0
for tool in signoff verilator iverilog vvp yosys openroad klayout python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "FLOW_HOME does not hold the ASAP7 platform"; status=1; }
exit $status
