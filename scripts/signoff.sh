#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the two partitions' runs go side by side at SIGNOFF_JOBS threads each, and so do the two tops' runs
# with SIGNOFF_TOPS=side; a top's run alone has reached 12 GB, so the tops go one after the other by default
jobs="${SIGNOFF_JOBS:-7}"
tops="${SIGNOFF_TOPS:-series}"
logs=build/signoff-steps
mkdir -p "$logs"
verdicts="PASS"
source scripts/steps.sh

# both revisions of every level to gds, eco stages included, with every corner of the partitions' timing views
step layout make gds-bank abstract-bank gds-top gds-rev2 abstract-bank-rev2

# the sign-off command, partitions first, since each top's level check reads its partition's run
signoff_bank() { signoff_step wib_bank signoff/wib_bank.toml; }
signoff_bank_rev2() { signoff_step wib_bank_rev2 signoff/wib_bank_rev2.toml; }
signoff_top() { signoff_step wib_top signoff/wib_top.toml; }
signoff_top_rev2() { signoff_step wib_top_rev2 signoff/wib_top_rev2.toml; }
side_by_side signoff-bank signoff_bank signoff-bank-rev2 signoff_bank_rev2
if [ "$tops" = side ]; then
  side_by_side signoff-top signoff_top signoff-top-rev2 signoff_top_rev2
else
  step signoff-top signoff_top
  step signoff-top-rev2 signoff_top_rev2
fi

# the project's own scripts on the sign-off outputs, first revision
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

# the same on the second revision's builds and runs
rev2=(CHECKS_BUILD=build/checks_rev2 CHECK_BANK_BUILD=build/wib_bank_rev2 CHECK_TOP_BUILD=build/wib_top_rev2
  FLAT_TOP_NETLIST=build/signoff/wib_top_rev2/layout/final.v
  FLAT_BANK_NETLIST=build/signoff/wib_bank_rev2/layout/final.v
  FLAT_TOP_SPEF=build/signoff/wib_top_rev2/parasitics/CORNER.spef
  FLAT_BANK_SPEF=build/signoff/wib_bank_rev2/parasitics/CORNER.spef)
step flat-rev2 make check-flat "${rev2[@]}"
step scan-bank-rev2 make check-scan-bank "${rev2[@]}"
step scan-top-rev2 make check-scan-top "${rev2[@]}"
step slvt-bank-rev2 make check-slvt-bank "${rev2[@]}"
step slvt-top-rev2 make check-slvt-top "${rev2[@]}"
step clock-bank-rev2 make check-clock-bank "${rev2[@]}"
step clock-top-rev2 make check-clock-top "${rev2[@]}"
step floorplan-bank-rev2 make check-floorplan-bank-rev2
step floorplan-top-rev2 make check-floorplan-top-rev2
step pin-compare make pin-compare

finish
