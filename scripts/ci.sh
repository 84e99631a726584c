#!/bin/bash
# The checks of every landing, in order; each step's log is kept under build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Tools the project needs on the machine
step tools make tools-check

# Reference model and its cases
step model make model-test
step cases make cases-check

# Bench, coverage and mutants on the RTL, through the sign-off command
step bench make bench
step proof make proof
step proof-faults make proof-bad

# SRAM accesses of the workload against the function's needs
step sram-access make sram-access
step sram-access-faults make sram-access-bad

# Every bench run in lockstep with release 1.2's RTL, both revisions, and the planted faults
step lockstep make lockstep
step lockstep-faults make lockstep-bad

# Revision B: its sources from the patches, its model and cases, bench, coverage and mutants
step doppler-model make doppler-model-test
step doppler-cases make doppler-cases-check
step doppler-bench make doppler-bench
step doppler-lockstep make doppler-lockstep

# Revision B1: its sources from revision B's and the patches of eco/doppler_b1, its model and
# cases, bench, coverage and mutants
step doppler-b1-model make doppler-b1-model-test
step doppler-b1-cases make doppler-b1-cases-check
step doppler-b1-bench make doppler-b1-bench

# Synthesis, and the layout through placement with its own checks
step synthesis make synth
step placement make place
step placed-checks make check-placed
step placed-faults make check-placed-bad
step floorplan make check-floorplan
step floorplan-faults make check-floorplan-bad

# Own checks of the placed netlist: scan shift through every chain, four-state reset, figures
step scan-shift make scan-sim
step scan-shift-faults make scan-sim-bad
step four-state make four-state-sim
step four-state-faults make four-state-sim-bad
step figures make block-figures
step figures-faults make block-figures-bad
step topmetal2-faults make check-topmetal2-bad

# Equivalence of the synthesized and placed netlists with the RTL
step equivalence-synthesis make equiv-synth
step equivalence make equiv
step equivalence-faults make equiv-bad

# Constraints and taps on the placed design, through the sign-off command
step early make early

# Revision B synthesized and placed on the base's floorplan, its placed design checked (utilization
# at most 56%), its netlists proved equal to its RTL, and its constraints and taps
step doppler-place make doppler-place
step doppler-equivalence-synthesis make doppler-equiv-synth
step doppler-equivalence make doppler-equiv
step doppler-equivalence-faults make doppler-equiv-bad
step doppler-early make doppler-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
