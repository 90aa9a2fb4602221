#!/usr/bin/env bash
# The checker's verdict in an equivalence folder, in the project's words:
# "equivalent", "different OUTPUT..." (the outputs where it found a difference), "undecided"
# (a verdict of neither kind) or "no verdict".
folder=$1
log=$folder/eqcheck.log
test -f "$log" || { echo "no verdict (no log in $folder)"; exit 0; }
verdict=$(grep -o 'Verdict: [A-Z-]*' "$log" | tail -1)
case "$verdict" in
  "Verdict: EQUIVALENT") echo "equivalent" ;;
  "Verdict: NOT-EQUIVALENT")
    outputs=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' "$log" | sort -u | paste -sd ' ')
    echo "different ${outputs:-(no output named)}" ;;
  "") echo "no verdict" ;;
  *) echo "undecided (${verdict#Verdict: })" ;;
esac
