#!/usr/bin/env bash
# usage: tests/verdict/run.sh, from the project root
# Runs flow/checks/verdict.sh on results files written here, against the committed pending list, and checks the
# exit status and the verdict line of each case.
set -u

cases=tests/cases/verdict
out=build/verdict
rm -rf $out
mkdir -p $out
failed=0

# expect NAME STATUS PATTERN, with the results on standard input
expect() {
  local name=$1 want=$2 pattern=$3 line status
  cat > $out/$name.results
  line=$(VERDICT_DIR=$out flow/checks/verdict.sh "$name" $out/$name.results 2> $out/$name.stderr)
  status=$?
  if [ -s $out/$name.stderr ]; then
    echo "FAIL $name: verdict wrote to standard error: $(head -n 3 $out/$name.stderr)"
    failed=$((failed + 1))
  elif [ $status -ne "$want" ] || ! grep -Eq "$pattern" <<< "$line"; then
    echo "FAIL $name: exit $status, want $want; line: $line"
    failed=$((failed + 1))
  else
    echo "PASS $name: exit $status; $line"
  fi
}

expect pending_skew 0 'failed and pending: clock-tree \(SS/clk-skew-with-SRAMs\); signed off by the sign-off command' <<EOF
signoff SIGNOFF PASS
drop pass
clock-tree fail SS=$cases/skew_SS.rpt FF=$cases/pass_FF.rpt
EOF

expect axi_insertion 1 'failed and not pending: clock-tree \(SS/axi_clk-insertion\); NOT signed off' <<EOF
signoff SIGNOFF PASS
clock-tree fail SS=$cases/axi_insertion_SS.rpt FF=$cases/pass_FF.rpt
EOF

expect demap_at_FF 1 'failed and not pending: clock-tree \(FF/demap_-output-registers\); NOT signed off' <<EOF
signoff SIGNOFF PASS
clock-tree fail SS=$cases/skew_SS.rpt FF=$cases/demap_FF.rpt
EOF

expect skew_at_FF 1 'not pending: clock-tree \(FF/clk-skew\); NOT signed off' <<EOF
signoff SIGNOFF PASS
clock-tree fail SS=$cases/skew_SS.rpt FF=$cases/skew_FF.rpt
EOF

expect missing_report 1 'not pending: clock-tree \(unread .*/no_FF.rpt\); NOT signed off' <<EOF
signoff SIGNOFF PASS
clock-tree fail SS=$cases/skew_SS.rpt FF=$cases/no_FF.rpt
EOF

expect truncated_report 1 'not pending: clock-tree \(unread .*/truncated_SS.rpt\); NOT signed off' <<EOF
signoff SIGNOFF PASS
clock-tree fail SS=$cases/truncated_SS.rpt FF=$cases/pass_FF.rpt
EOF

expect miscounted_report 1 'not pending: clock-tree \(unread .*/miscounted_SS.rpt\); NOT signed off' <<EOF
signoff SIGNOFF PASS
clock-tree fail SS=$cases/miscounted_SS.rpt FF=$cases/pass_FF.rpt
EOF

expect no_report 1 'failed and not pending: clock-tree; NOT signed off' <<EOF
signoff SIGNOFF PASS
clock-tree fail
EOF

# a row named after the whole check excuses nothing
VERDICT_PENDING=$cases/pending_whole_check expect whole_check_row 1 'not pending: clock-tree \(SS/clk-skew-with-SRAMs\); NOT signed off' <<EOF
signoff SIGNOFF PASS
clock-tree fail SS=$cases/skew_SS.rpt FF=$cases/pass_FF.rpt
EOF

expect command_fail 1 'sign-off command SIGNOFF FAIL; project checks 2 passed; NOT signed off' <<EOF
signoff SIGNOFF FAIL
drop pass
clock-tree pass SS=$cases/pass_FF.rpt
EOF

expect all_pass 0 'project checks 2 passed; signed off by the sign-off command$' <<EOF
signoff SIGNOFF PASS
drop pass
targets pass
EOF

expect no_results 1 'no check results' < /dev/null

if [ $failed -eq 0 ]; then
  echo "VERDICT TEST PASS"
else
  echo "VERDICT TEST FAIL ($failed cases)"
  exit 1
fi
