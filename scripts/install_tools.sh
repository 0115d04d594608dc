#!/usr/bin/env bash
# ==============================================================================
# install_tools.sh: install or confirm the tools the project runs
# ==============================================================================
set -euo pipefail

# Debian packages
packages=()
command -v make     >/dev/null || packages+=(make)
command -v python3  >/dev/null || packages+=(python3)
command -v iverilog >/dev/null || packages+=(iverilog)
command -v verilator >/dev/null || packages+=(verilator)
command -v yosys    >/dev/null || packages+=(yosys)
command -v gzip     >/dev/null || packages+=(gzip)
if ((${#packages[@]})); then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${packages[@]}"
fi

# Machine tools without a package
missing=0
for tool in openroad sta signoff sby yosys-smtbmc yices-smt2; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool" >&2
        missing=1
    fi
done
for path in "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" /opt/signoff/sdc.tcl; do
    if [ ! -e "$path" ]; then
        echo "missing: $path" >&2
        missing=1
    fi
done
exit $missing
