#!/usr/bin/env bash
# ============================================================================
# install_tools.sh: check and install the tools the build uses
# ============================================================================
set -euo pipefail

# Debian packages
packages=()
command -v make     >/dev/null || packages+=(make)
command -v python3  >/dev/null || packages+=(python3)
command -v rsync    >/dev/null || packages+=(rsync)
if [ ${#packages[@]} -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

# Tools of the machine image
missing=0
for tool in signoff verilator iverilog yosys openroad sta klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "install_tools: $tool is not on PATH" >&2
        missing=1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    echo "install_tools: FLOW_HOME does not hold the asap7 platform" >&2
    missing=1
fi
exit $missing
