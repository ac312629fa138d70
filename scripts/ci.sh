#!/usr/bin/env bash
# CONTINUOUS INTEGRATION
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
jobs=8

# LOCK, DESIGN RULES, TESTBENCH, COVERAGE AND MUTANTS
signoff run signoff/mansard_ahci.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j "$jobs"

# UNIT TESTBENCHES
make unit

# TAG SWITCH AFTER A SHORT DATA FIS
make tag-switch-sweep

# CONFIGURATION OF THE COMPACT DERIVATIVE, READ WITHOUT A RUN
signoff validate signoff/mansard_ahci_compact.toml

# CLOCK GATING AND CONSTANT REGISTERS, EACH WITH ITS PLANTED CASE
make synth
make gating-report
make gating-report-case
make constant-registers
make constant-registers-case

# FLOW THROUGH PLACEMENT
make place
make check-floorplan
make spares-case

# EQUIVALENCE OF THE PLACED NETLIST
make eq

# EARLY SIGN-OFF ON THE PLACED DESIGN
make early

# COMPACT DERIVATIVE THROUGH PLACEMENT, WITH ITS OUTLINE CASE
make OUTLINE=compact place
make OUTLINE=compact outline-case
make OUTLINE=compact check-floorplan
make OUTLINE=compact eq
make OUTLINE=compact early
