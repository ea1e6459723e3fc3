#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
logs=build/ci
mkdir -p "$logs"
verdicts="PASS|OPEN|PARTIAL"
source scripts/steps.sh

# function at both levels
step function-top signoff_step ci_top_function signoff/wib_top.toml --only lock,design,bench,mutants,coverage
step function-bank signoff_step ci_bank_function signoff/wib_bank.toml --only lock,design,bench,mutants,coverage

# flow at full size, as far as it goes
step flow-bank make place-bank abstract-bank
step flow-top make place-top eco-top

# slack and router markers of the routed level
step flow-slack-bank make check-flow-bank
step flow-slack-top make check-flow-top
step flow-slack-bad make check-flow-bad

# constraints and taps on the placed layouts
step early-bank signoff_step ci_bank_early signoff/wib_bank.toml --early build/wib_bank/place.def
# a level that does not place yet is judged on its synthesized netlist
top_early=build/wib_top/place.def
[ -f "$top_early" ] || top_early=build/wib_top/synth.v
step early-top signoff_step ci_top_early signoff/wib_top.toml --early "$top_early"

# the last netlist of the flow against the RTL
step equiv-bank make equiv-bank
step equiv-top make equiv-top
step equiv-bad make equiv-bad

# floorplan and scan targets
step floorplan-bank make check-floorplan-bank
step floorplan-top make check-floorplan-top
step floorplan-bad make check-floorplan-bad check-floorplan-top-bad
step floorplan-rev2-bad make check-floorplan-bank-rev2-bad check-floorplan-top-rev2-bad
step pin-compare-bad make pin-compare-bad

# reset and scan checks of the project's own, each with its bad case
step xprop make check-xprop
step scan-bank make check-scan-bank
# the bad case of unexplained drivers in flat timing edits a sign-off extraction, which CI does not
# make, so it runs with make checks-bad under make signoff alone
step checks-bad make check-scan-bad check-xprop-bad check-slvt-bad check-clock-bad check-flat-missing

finish
