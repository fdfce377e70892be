#!/usr/bin/env bash
# Tool check and installation
set -eu

# Install the Debian packages that the checks use
packages="make patch python3 python3-numpy time"
missing=""
for package in $packages; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    missing="$missing $package"
  fi
done
if [ -n "$missing" ]; then
  echo "installing:$missing"
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q $missing
fi

# Install numpy for the Python on PATH
if ! python3 -c "import numpy" 2>/dev/null; then
  echo "installing numpy from PyPI"
  python3 -m pip install -q numpy
fi

# Check the EDA tools that the machine provides
status=0
for tool in signoff yosys openroad verilator iverilog klayout; do
  if command -v "$tool" >/dev/null; then
    echo "found $tool: $(command -v "$tool")"
  else
    echo "missing $tool: the sign-off machine image provides it"
    status=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME" ]; then
  echo "missing FLOW_HOME (OpenROAD flow scripts)"
  status=1
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/sky130A" ]; then
  echo "missing PDK_ROOT with sky130A"
  status=1
fi
exit $status
