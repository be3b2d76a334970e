#!/bin/bash
# Clock tree report of one level's database at the slow and fast corners
set -uo pipefail

root=$(realpath "$(dirname "$0")/..")

usage() {
  cat >&2 <<'EOF'
usage: scripts/clock_report.sh LEVEL DATABASE [--spef FILE] [--views DIR]
           [--partition-reports DIR] [--corner CORNER]... [--out DIR]
       scripts/clock_report.sh --self-test LEVEL DATABASE [--views DIR] [--out DIR]
LEVEL is lane, sweep or tile. CORNER is slow, fast or typical (default slow
and fast). At the tile, --views names the folder of the partitions' Liberty
views (NAME_CORNER.lib), and --partition-reports the output folder of the
partitions' own clock reports, which is read where a view states no
insertion delay.
EOF
  exit 2
}

mode=report
if [ "${1:-}" = --self-test ]; then
  mode=self-test
  shift
fi
[ $# -ge 2 ] || usage
level=$1
database=$2
shift 2
spef=
views=
partition_reports=
corners=()
out=
while [ $# -gt 0 ]; do
  case $1 in
    --spef) spef=${2:?}; shift 2 ;;
    --views) views=${2:?}; shift 2 ;;
    --partition-reports) partition_reports=${2:?}; shift 2 ;;
    --corner) corners+=("${2:?}"); shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)
out=${out:-$root/build/clock/$level}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

if ! command -v openroad > /dev/null; then
  echo "FAIL openroad is not installed"
  exit 1
fi

absolute() {
  [ -z "$1" ] || realpath -m "$1"
}

# One corner in one session, which fails unless the report was written whole
run_corner() {
  local corner=$1
  local folder=$2
  local database=$3
  local spef=$4
  mkdir -p "$folder"
  local log=$folder/clock_${level}_$corner.log
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_ODB=$(absolute "$database") \
    CLOCK_SPEF=$(absolute "$spef") CLOCK_VIEWS=$(absolute "$views") \
    CLOCK_PARTITION_REPORTS=$(absolute "$partition_reports") CLOCK_OUT=$(absolute "$folder") \
    timeout 3600 openroad -no_splash -no_init -exit -threads 4 "$root/scripts/clock_report.tcl" > "$log" 2>&1
  local status=$?
  grep -E '^(FAIL|clock report of)' "$log"
  if [ $status -eq 124 ]; then
    echo "FAIL $level $corner: openroad ran past one hour"
    return 1
  fi
  if [ $status -ne 0 ]; then
    grep -q '^FAIL' "$log" || { tail -n 5 "$log"; echo "FAIL $level $corner: openroad stopped with status $status"; }
    return 1
  fi
  if grep -q '^FAIL' "$log" || ! grep -q '^end of report$' "$folder/clock_${level}_$corner.rpt" 2>/dev/null; then
    echo "FAIL $level $corner: the report in $folder is not complete"
    return 1
  fi
  return 0
}

if [ "$mode" = report ]; then
  failed=0
  for corner in "${corners[@]}"; do
    run_corner "$corner" "$out" "$database" "$spef" || failed=1
  done
  if [ $failed -ne 0 ]; then
    exit 1
  fi
  for corner in "${corners[@]}"; do
    awk -F '\t' '$4 ~ /^(mean_ps|maximum_ps|port_outside_30ps|port_outside_5pct|registers_on_no_clock_tree)$/ {print $1, $2, $3, $4, $5}' \
      "$out/summary_${level}_$corner.tsv"
  done
  echo "PASS clock report of $level in $out"
  exit 0
fi

# Negative cases, each of which must fail for the expected reason
cases=$out/self-test
rm -rf "$cases"
mkdir -p "$cases"
[ -f "$database" ] || { echo "FAIL self-test: $database is missing"; exit 1; }

expect_failure() {
  local name=$1
  local reason=$2
  shift 2
  local printed
  printed=$("$@")
  local status=$?
  echo "$printed" | sed "s/^/  $name: /"
  if [ $status -eq 0 ]; then
    echo "FAIL self-test: $name passed"
    return 1
  fi
  if ! echo "$printed" | grep -q "^FAIL .*$reason"; then
    echo "FAIL self-test: $name failed without a FAIL line that says '$reason'"
    return 1
  fi
  return 0
}

# A database whose clock tree is taken out: every sink of the tree is moved
# onto the port's own net, or onto its clock gate's output, and the buffers
# are left without loads.
cat > "$cases/untree.tcl" <<'EOF'
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
foreach port {core_clk mgmt_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  set pending [list [list [$bterm getNet] [$bterm getNet]]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net root
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $output ne "NULL"} {
        lappend pending [list $output $root]
        continue
      }
      if {$net ne $root} {
        $iterm disconnect
        $iterm connect $root
      }
      if {[string match ICG* $master] && $output ne "NULL"} {
        lappend pending [list $output $output]
      }
    }
  }
}
write_db $::env(CLOCK_OUT)/untreed.odb
EOF
if ! CLOCK_ODB=$(absolute "$database") CLOCK_OUT=$(absolute "$cases") \
    timeout 600 openroad -no_splash -no_init -exit -threads 4 "$cases/untree.tcl" > "$cases/untree.log" 2>&1 \
    || [ ! -f "$cases/untreed.odb" ]; then
  tail -n 5 "$cases/untree.log"
  echo "FAIL self-test: the database without a clock tree could not be written"
  exit 1
fi

failed=0
expect_failure "missing SPEF" "SPEF .* is missing" \
  run_corner slow "$cases/missing_spef" "$database" "$cases/no_such.spef" || failed=1
expect_failure "no clock tree" "no clock tree" \
  run_corner slow "$cases/untreed" "$cases/untreed.odb" "" || failed=1
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS self-test: both negative cases failed as expected"
