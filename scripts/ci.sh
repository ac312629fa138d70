#!/usr/bin/env bash
# CONTINUOUS INTEGRATION
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
jobs=8

# LOCK, DESIGN RULES, TESTBENCH, COVERAGE AND MUTANTS
signoff run signoff/mansard_ahci.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j "$jobs"

# FLOW THROUGH PLACEMENT
make synth
make place
make check-floorplan

# EQUIVALENCE OF THE PLACED NETLIST
make eq

# EARLY SIGN-OFF ON THE PLACED DESIGN
make early
