#!/bin/bash
# tools of the project's checks; the EDA tools and signoff come with the machine image
set -euo pipefail

missing=()
for tool in signoff yosys openroad verilator iverilog klayout python3 make; do
    command -v "$tool" >/dev/null || missing+=("$tool")
done

if ((${#missing[@]})); then
    echo "missing tools: ${missing[*]}" >&2
    exit 1
fi

# patch applies the ECO revision's changes to a copy of the RTL and bench
if ! command -v patch >/dev/null; then
    apt-get update -qq && apt-get install -y -qq patch
fi
command -v patch >/dev/null

# A clean checkout builds into a folder of its own under /var/cache, named after the checkout's
# path, so that two checkouts run side by side without sharing one.
if [[ ! -e build ]]; then
    folder=/var/cache/erc/ci-$(pwd -P | sha256sum | cut -c1-12)
    rm -rf "$folder"
    mkdir -p "$folder"
    ln -s "$folder" build
fi
