#!/usr/bin/env bash
# usage: flow/checks/verdict.sh NAME RESULTS, from the project root
# RESULTS holds one line per check of make signoff: its name, pass or fail, and for a check whose misses may be
# pending, its reports as LABEL=PATH. The sign-off command's line is "signoff VERDICT".
#
# A failed check counts as pending only item by item. Each FAIL line of its reports becomes the key
# CHECK/LABEL/ITEM (the item's words joined by hyphens, "clock-tree/SS/clk-skew"), and every such key must be
# a row of the pending list. A check with no report, a report that is missing or whose closing count
# ("N passed, M failed") disagrees with its FAIL lines, or a failure with no FAIL line is never pending.
set -u
name=$1
results=$2
pending=${VERDICT_PENDING:-signoff/pending}
out=${VERDICT_DIR:-build/signoff}/$name.verdict
mkdir -p "$(dirname "$out")"

if [ ! -s "$results" ]; then
  echo "$name: no check results in $results" | tee "$out"
  exit 1
fi

is_pending() {
  awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending" 2>/dev/null
}

# prints one key per FAIL line, or "unread REPORT" when the report cannot be trusted
failed_items() {
  local check=$1 label report
  shift
  for field in "$@"; do
    label=${field%%=*}
    report=${field#*=}
    if [ ! -s "$report" ]; then
      echo "unread $report"
      continue
    fi
    awk -v prefix="$check/$label/" -v report="$report" '
      /^ *FAIL / {
        item = $0
        sub(/^ *FAIL /, "", item)
        sub(/: .*/, "", item)
        gsub(/ +/, "-", item)
        keys[++count] = prefix item
      }
      { last = $0 }
      END {
        if (match(last, /[0-9]+ passed, [0-9]+ failed$/)) {
          split(substr(last, RSTART), words, " ")
          if (words[3] + 0 != count) { print "unread " report; exit }
        } else { print "unread " report; exit }
        for (i = 1; i <= count; i++) print keys[i]
      }' "$report"
  done
}

verdict=$(awk '$1 == "signoff" { $1 = ""; sub(/^ /, ""); print }' "$results")
[ -n "$verdict" ] || verdict="no verdict"
passed=0
known=()
new=()
while read -r check status reports; do
  [ -z "$check" ] && continue
  [ "$check" = signoff ] && continue
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
    continue
  fi
  listed=()
  unlisted=()
  # shellcheck disable=SC2086
  while read -r key; do
    [ -z "$key" ] && continue
    if [[ $key != unread\ * ]] && is_pending "$key"; then
      listed+=("${key#"$check"/}")
    else
      unlisted+=("${key#"$check"/}")
    fi
  done < <(failed_items "$check" $reports)
  if [ ${#listed[@]} -gt 0 ] && [ ${#unlisted[@]} -eq 0 ]; then
    known+=("$check (${listed[*]})")
  elif [ ${#unlisted[@]} -gt 0 ]; then
    new+=("$check (${unlisted[*]})")
  else
    new+=("$check")
  fi
done < "$results"

line="$name: sign-off command $verdict; project checks $passed passed"
[ ${#known[@]} -gt 0 ] && line+=", failed and pending: ${known[*]}"
[ ${#new[@]} -gt 0 ] && line+=", failed and not pending: ${new[*]}"
status=0
if [ "$verdict" = "SIGNOFF PASS" ] && [ ${#new[@]} -eq 0 ]; then
  line+="; signed off by the sign-off command"
  [ ${#known[@]} -gt 0 ] && line+=", with its pending project checks listed"
else
  line+="; NOT signed off"
  status=1
fi
echo "$line" | tee "$out"
exit $status
