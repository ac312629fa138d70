#!/usr/bin/env bash
# CONTINUOUS INTEGRATION
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
jobs=8

# LOCK, DESIGN RULES, TESTBENCH, COVERAGE AND MUTANTS
signoff run signoff/mansard_ahci.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j "$jobs"

# RELEASE 1.1: LOCK, DESIGN RULES AND TESTBENCH ON THE PATCHED SOURCES
# The overflow run must also fail on the release 1.0 RTL.
make build/ofs/design.json
signoff run signoff/mansard_ahci_ofs.toml --only lock,design,bench --out build/signoff/ci_ofs -j "$jobs"
make bench-ofs-release

# RELEASE 1.2: LOCK, DESIGN RULES AND TESTBENCH ON THE PATCHED SOURCES
# The SCLO run must fail at its CAP read on the release 1.1 RTL.
make build/sclo/design.json
signoff run signoff/mansard_ahci_sclo.toml --only lock,design,bench --out build/signoff/ci_sclo -j "$jobs"
make bench-sclo-release

# FLOW THROUGH PLACEMENT
make synth
make place
make check-floorplan

# EQUIVALENCE OF THE PLACED NETLIST
make eq

# EARLY SIGN-OFF ON THE PLACED DESIGN
make early
