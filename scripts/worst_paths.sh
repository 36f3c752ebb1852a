#!/bin/sh
# Worst path of each mode and corner
# Usage: scripts/worst_paths.sh SIGNOFF_DIR TITLE > FILE
# Prints, from sign-off's timing/MODE/CORNER/setup.rpt and hold.rpt, the path with the smallest slack.
set -eu
dir=$1
echo "$2"
echo "Excerpted by scripts/worst_paths.sh from sign-off's timing/MODE/CORNER/setup.rpt and hold.rpt"
for mode in func shift; do
  for corner in SS TT FF; do
    for check in setup hold; do
      report=$dir/timing/$mode/$corner/$check.rpt
      test -f "$report" || { echo "worst_paths: $report is missing" >&2; exit 1; }
      echo
      echo "==== $mode $corner $check"
      awk '
        /^Startpoint:/ { if (path != "") keep(); path = "" }
        { path = path $0 "\n" }
        /slack \(/ { slack = $1 + 0; have = 1 }
        function keep() { if (have && (best == "" || slack < bestslack)) { best = path; bestslack = slack } have = 0 }
        END { if (path != "") keep(); if (best == "") exit 1; printf "%s", best }
      ' "$report" || { echo "worst_paths: no path in $report" >&2; exit 1; }
    done
  done
done
