#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-8}"
logs=build/signoff-steps
mkdir -p "$logs"
verdicts="PASS"
source scripts/steps.sh

# every level to gds, eco stages included
step layout make gds-bank abstract-bank gds-top

# the sign-off command, partition first, since the top's level check reads its run
step signoff-bank signoff_step wib_bank signoff/wib_bank.toml
step signoff-top signoff_step wib_top signoff/wib_top.toml

# the project's own scripts on the sign-off outputs
step flat make check-flat
step scan-bank make check-scan-bank
step scan-top make check-scan-top
step xprop make check-xprop
step slvt-bank make check-slvt-bank
step slvt-top make check-slvt-top
step clock-bank make check-clock-bank
step clock-top make check-clock-top
step floorplan-bank make check-floorplan-bank
step floorplan-top make check-floorplan-top
step checks-bad make checks-bad

finish
