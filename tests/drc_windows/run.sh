#!/usr/bin/env bash
# Test of the DRC window count

set -uo pipefail
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-python3}
cases=build/tests/drc_windows
failures=0

# Run the script and check its exit status and one line of its output
expect() {
  local name=$1 outcome=$2 line=$3
  shift 3
  local output status
  output=$($python scripts/drc_windows.py "$@" 2>&1)
  status=$?
  if [ $outcome = pass ] && [ $status -ne 0 ]; then
    echo "FAIL $name: exit status $status"
    echo "$output" | tail -3
    failures=$((failures + 1))
  elif [ $outcome = fail ] && [ $status -eq 0 ]; then
    echo "FAIL $name: exit status 0"
    failures=$((failures + 1))
  elif ! grep -qxF -- "$line" <<< "$output"; then
    echo "FAIL $name: no line '$line'"
    echo "$output" | tail -3
    failures=$((failures + 1))
  else
    echo "PASS $name: $line"
  fi
}

# Write the cases
$python -c "import klayout.db" 2> /dev/null || { echo "DRC WINDOWS FAIL: $python has no klayout.db"; exit 1; }
rm -rf $cases
$python tests/cases/drc_windows/make_cases.py $cases || { echo "DRC WINDOWS FAIL: cases not written"; exit 1; }
die="--die 28.9 19.3"

# Two good draws, with the die given three ways
echo "== good draws"
good="$cases/good/seed1 $cases/good/seed2"
expect "grid" pass "die 28.9 x 19.3 um from --die: 3 x 2 = 6 windows of 9.633 x 9.650 um" $die $good
expect "drc status" pass "  drc check: pass" $die $good
expect "first draw" pass "  3 windows: (0,0) (1,0) (2,1)" $die $good
expect "second draw" pass "  2 windows: (0,1) (1,0)" $die $good
expect "union" pass "union of 2 draws: 4 of 6 windows" $die $good
expect "unread box" pass "  unread (2,0) x 19.267..28.900 y 0.000..9.650 um" $die $good
expect "unread count" pass "unread windows: 2" $die $good
expect "die from GDS" pass "union of 2 draws: 4 of 6 windows" --gds $cases/die.gds $good
expect "die from DEF" pass "union of 2 draws: 4 of 6 windows" --def $cases/die.def $good
expect "table written" pass "wrote $cases/windows.csv" $die --csv $cases/windows.csv $good
if [ "$(cat $cases/windows.csv)" = "$(printf 'draw,column,row\r\n%s,0,0\r\n%s,1,0\r\n%s,2,1\r\n%s,0,1\r\n%s,1,0\r' \
  $cases/good/seed{1,1,1,2,2})" ]; then
  echo "PASS table rows"
else
  echo "FAIL table rows"
  failures=$((failures + 1))
fi

# Bad draws and settings, each of which must fail
echo "== bad inputs"
expect "all windows required" fail "error: 2 windows unread" $die --require-all $good
expect "die of another block" fail \
  "error: $cases/good/seed1: the note gives the die 6 windows, the grid 29 x 6 has 174" --die 288.9 57.78 $good
expect "file maps to no window" fail "error: $cases/no_window: window1.gds maps to no window" $die $cases/no_window
expect "file maps to two windows" fail \
  "error: $cases/ambiguous: window0.gds maps to 2 windows: (0,0) (1,0)" $die $cases/ambiguous
expect "window read twice" fail "error: $cases/same_window: window1.gds and window0.gds both map to (1,1)" \
  $die $cases/same_window
expect "note count disagrees" fail \
  "error: $cases/note_count: the note gives 3 windows, drc/ holds 2 window files" $die $cases/note_count
expect "drc check failed" fail "error: $cases/drc_failed: drc check status is fail, not pass" $die $cases/drc_failed
expect "folder without drc/" fail "error: $cases/no_drc: no drc/ folder" $die $cases/no_drc
expect "report without drc check" fail "error: $cases/no_drc_check: report.json has no drc check" $die $cases/no_drc_check
expect "folder without report" fail "error: $cases/no_report: no report.json" $die $cases/no_report
expect "draw without window files" fail "error: $cases/no_window_files: drc/ holds no window*.gds" \
  $die $cases/no_window_files
expect "window file not GDS" fail \
  "error: $cases/unreadable: cannot read window0.gds: Stream has unknown format: $cases/unreadable/drc/window0.gds in Layout.read" \
  $die $cases/unreadable
expect "bad draw among good ones" fail "error: $cases/no_window: window1.gds maps to no window" \
  $die $good $cases/no_window

if [ $failures -ne 0 ]; then
  echo "DRC WINDOWS FAIL: $failures checks failed"
  exit 1
fi
echo "DRC WINDOWS PASS"
