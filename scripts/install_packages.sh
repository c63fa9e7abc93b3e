#!/usr/bin/env bash
# ============================================================================
# install_packages.sh     packages that the build and checks need
# ============================================================================
set -euo pipefail

# Debian packages, by the command that each provides
declare -A packages=(
  [make]=make
  [python3]=python3
  [tclsh]=tcl
  [sha256sum]=coreutils
  [git]=git
  [patch]=patch
  [z3]=z3
)

missing=()
for command in "${!packages[@]}"; do
  if ! command -v "$command" > /dev/null 2>&1; then
    missing+=("${packages[$command]}")
  fi
done

if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${missing[@]}"
fi

# Tools of the machine image, which no package registry serves
status=0
for command in signoff openroad klayout verilator yosys; do
  if ! command -v "$command" > /dev/null 2>&1; then
    echo "install_packages: $command is not installed on this machine" >&2
    status=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "install_packages: the ASAP7 platform (\$FLOW_HOME/platforms/asap7) is missing" >&2
  status=1
fi
exit "$status"
