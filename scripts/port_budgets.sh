#!/usr/bin/env bash
# Partition port budgets against the routed top, from flat timing at SS and FF
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
results=$root/build

tile_netlist=$results/tile/results/asap7/tile/base/6_final.v
tile_spef=$results/tile/results/asap7/tile/base/6_final.spef
lane_netlist=$results/lane/results/asap7/lane/base/6_final.v
lane_spef=$results/lane/results/asap7/lane/base/6_final.spef
sweep_netlist=$results/sweep/results/asap7/sweep/base/6_final.v
sweep_spef=$results/sweep/results/asap7/sweep/base/6_final.spef
groups=$root/scripts/port_budgets.groups
out=
self_test=0
reuse=0
threads=4
session_timeout=1800

usage() {
  cat <<EOF
usage: scripts/port_budgets.sh --out DIR [options]

  --tile-netlist FILE    --tile-spef FILE     default: the tile's 6_final.v and .spef
  --lane-netlist FILE    --lane-spef FILE     default: the lane's, read for u_lane0 to u_lane3
  --sweep-netlist FILE   --sweep-spef FILE    default: the sweep's
  --groups FILE          port groups, default scripts/port_budgets.groups
  --reuse-sessions       build the table from the sessions already in DIR
  --self-test            run the negative cases on these inputs, which must fail
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift ;;
    --tile-netlist) tile_netlist=$2; shift ;;
    --tile-spef) tile_spef=$2; shift ;;
    --lane-netlist) lane_netlist=$2; shift ;;
    --lane-spef) lane_spef=$2; shift ;;
    --sweep-netlist) sweep_netlist=$2; shift ;;
    --sweep-spef) sweep_spef=$2; shift ;;
    --groups) groups=$2; shift ;;
    --reuse-sessions) reuse=1 ;;
    --self-test) self_test=1 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; echo "FAIL unknown argument $1"; exit 1 ;;
  esac
  shift
done

if [ -z "$out" ]; then
  usage >&2
  echo "FAIL --out is required"
  exit 1
fi
mkdir -p "$out" || { echo "FAIL cannot create $out"; exit 1; }
out=$(cd "$out" && pwd)

fail() {
  echo "FAIL $*" | tee "$out/verdict.txt"
  exit 1
}

for tool in sta make timeout awk python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# inputs
problems=0
check_file() {
  if [ ! -f "$2" ] || [ ! -r "$2" ]; then
    echo "FAIL $1 $2 is missing"
    problems=$((problems + 1))
  fi
}
check_file "tile netlist" "$tile_netlist"
check_file "tile SPEF" "$tile_spef"
check_file "lane netlist" "$lane_netlist"
check_file "lane SPEF" "$lane_spef"
check_file "sweep netlist" "$sweep_netlist"
check_file "sweep SPEF" "$sweep_spef"
check_file "port groups" "$groups"
sram_lib=$platform/lib/NLDM/fakeram_256x128.lib
check_file "SRAM Liberty" "$sram_lib"
for part in lane sweep; do
  check_file RTL "$root/rtl/lomami_$part.sv"
  check_file "sign-off configuration" "$root/signoff/$part.toml"
done
[ $problems = 0 ] || fail "missing inputs: $problems"

# Liberty of a corner, as scripts/flat_timing.sh resolves it
liberty() {
  make -s -f - print <<EOF
PLATFORM_DIR = $platform
ASAP7_USE_VT = LVT RVT SLVT
include \$(PLATFORM_DIR)/config.mk
print: ; @echo \$($1_NLDM_LIB_FILES)
EOF
}
declare -A liberty_files
liberty_files[SS]=$(liberty WC)
liberty_files[FF]=$(liberty BC)
for corner in SS FF; do
  count=0
  for lib in ${liberty_files[$corner]}; do
    check_file "$corner Liberty" "$lib"
    count=$((count + 1))
  done
  [ $count = 15 ] || fail "$corner Liberty: $count files, not 15"
done
[ $problems = 0 ] || fail "missing Liberty: $problems"

# The budgets are those of the SDC files that the partition's sign-off reads
# in its func mode.
signoff_sdc() {
  python3 - "$root/signoff/$1.toml" <<'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)
modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
if len(modes) != 1 or not modes[0].get("sdc"):
    sys.exit(f"{sys.argv[1]}: no func mode with SDC files")
print(" ".join(modes[0]["sdc"]))
EOF
}

# budgets of one partition: PARTITION DIRECTORY GROUPS
partition_budgets() {
  local part=$1 dir=$2 group_file=$3 sdc netlist
  mkdir -p "$dir"
  netlist=${part}_netlist
  sdc=$(signoff_sdc $part) || { echo "FAIL no func SDC in signoff/$part.toml"; return 1; }
  BUDGET_STEP=constraints BUDGET_PARTITION=$part BUDGET_MODULE=lomami_$part BUDGET_OUT=$dir \
  BUDGET_RTL=$root/rtl/lomami_$part.sv BUDGET_GROUPS=$group_file BUDGET_ROOT=$root BUDGET_SDC="$sdc" \
  BUDGET_LIBERTY="${liberty_files[SS]}" BUDGET_SRAM_LIB=$sram_lib \
  BUDGET_NETLIST=${!netlist} \
    timeout $session_timeout sta -no_splash -exit "$root/scripts/port_budgets.tcl" > "$dir/$part.log" 2>&1
}

# flat session of func mode: CORNER DIRECTORY BUDGETS [SDC...]
flat_session() {
  local corner=$1 dir=$2 budgets=$3
  shift 3
  mkdir -p "$dir"
  rm -f "$dir/complete"
  FLAT_MODE=func FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_PARASITICS=spef FLAT_ALLOW_PORT_MISMATCH=0 \
  FLAT_LIBERTY="${liberty_files[$corner]}" FLAT_SRAM_LIB=$sram_lib \
  FLAT_TILE_NETLIST=$tile_netlist FLAT_LANE_NETLIST=$lane_netlist FLAT_SWEEP_NETLIST=$sweep_netlist \
  FLAT_TILE_SPEF=$tile_spef FLAT_LANE_SPEF=$lane_spef FLAT_SWEEP_SPEF=$sweep_spef \
  FLAT_SDC="$root/flow/tile/func.sdc $root/flow/tile/scan_off.sdc $*" FLAT_PORT_BUDGETS=$budgets \
    timeout $session_timeout sta -no_splash -threads $threads -exit "$root/scripts/flat_timing.tcl" \
    > "$dir/session.log" 2>&1
}

# Table of a run directory: one row for each group and direction, the worst
# copy at SS for setup and at FF for hold. Every group and direction of the
# budgets must have a row from every copy in both sessions.
assemble() {
  local dir=$1 status=0 sections=()
  for corner in SS FF; do
    if [ ! -f "$dir/func_$corner/complete" ]; then
      echo "FAIL the $corner session in $dir/func_$corner is incomplete"
      status=1
    fi
    if [ -f "$dir/func_$corner/port_budgets.tsv" ]; then
      sections+=("$dir/func_$corner/port_budgets.tsv")
    else
      echo "FAIL the $corner session in $dir/func_$corner wrote no port budgets"
      status=1
    fi
  done
  if ! ls "$dir"/constraints/*.ports.tsv > /dev/null 2>&1; then
    echo "FAIL no partition budgets in $dir/constraints"
    return 1
  fi
  awk -F'\t' -v OFS='\t' '
    FNR == 1 { next }
    FILENAME ~ /ports\.tsv$/ {
      key = $1 SUBSEP $3 SUBSEP $4
      if (!(key in ports)) order[++groups] = key
      ports[key]++
      next
    }
    NF != 14 || $10 !~ /^-?[0-9]+\.[0-9]$/ { print "FAIL unparsed line " FILENAME ": " $0 > "/dev/stderr"; bad++; next }
    {
      key = $1 SUBSEP $3 SUBSEP $4
      check = (FILENAME ~ /func_SS/) ? "setup" : "hold"
      if ($5 != check) { print "FAIL wrong check " FILENAME ": " $0 > "/dev/stderr"; bad++; next }
      seen[key, check, $2] = 1
      if (!((key, check) in margin) || $10 < margin[key, check]) {
        margin[key, check] = $10
        budget[key, check] = $8
        figure[key, check] = $9
        where[key, check] = $2 "/" $12
        timed[key, check] = $7
      }
    }
    END {
      copies["lomami_lane"] = "u_lane0 u_lane1 u_lane2 u_lane3"
      copies["lomami_sweep"] = "u_sweep"
      print "partition", "group", "direction", "ports", "timed", "budget_max_ps", "share_ss_ps", "setup_margin_ps", "setup_port", \
        "budget_min_ps", "hold_ff_ps", "hold_margin_ps", "hold_port"
      for (i = 1; i <= groups; i++) {
        key = order[i]
        split(key, part, SUBSEP)
        if (part[2] == "-") continue
        if (!(part[1] in copies)) { print "FAIL no copies known for " part[1] > "/dev/stderr"; bad++; continue }
        count = split(copies[part[1]], instance, " ")
        missing = 0
        for (c = 1; c <= count; c++) {
          split("setup hold", checks, " ")
          for (k = 1; k <= 2; k++) {
            if (!((key, checks[k], instance[c]) in seen)) {
              print "FAIL no " checks[k] " row for " part[1] " " part[2] " " part[3] " in " instance[c] > "/dev/stderr"
              bad++
              missing = 1
            }
          }
        }
        if (missing) continue
        least = (timed[key, "setup"] < timed[key, "hold"]) ? timed[key, "setup"] : timed[key, "hold"]
        print part[1], part[2], part[3], ports[key], least, budget[key, "setup"], figure[key, "setup"], margin[key, "setup"], \
          where[key, "setup"], budget[key, "hold"], figure[key, "hold"], margin[key, "hold"], where[key, "hold"]
      }
      exit bad > 0
    }' "$dir"/constraints/*.ports.tsv "${sections[@]}" \
    > "$dir/port_budgets.tsv" 2> "$dir/assemble.err"
  [ $? = 0 ] || status=1
  cat "$dir/assemble.err"
  [ -s "$dir/assemble.err" ] && status=1
  return $status
}

# negative cases
if [ $self_test = 1 ]; then
  cases=$out/self-test
  rm -rf "$cases"
  mkdir -p "$cases"
  passed=0

  # A pattern that matches no port of the lane
  { cat "$groups"; echo "lane status cfg_*"; } > "$cases/no-port.groups"
  partition_budgets lane "$cases/no-port" "$cases/no-port.groups"
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL port budgets: group status pattern cfg_\* matches no port of lomami_lane" \
      "$cases/no-port/lane.log"; then
    echo "PASS self-test: a group pattern that matches no port fails (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL self-test: a group pattern that matches no port gave exit $status, see $cases/no-port/lane.log"
  fi
  grep "^FAIL" "$cases/no-port/lane.log" | sed 's/^/  | /'

  # scan_en is held by case analysis in func mode, so a group of its own has
  # no path in any copy. The session must refuse it, and the table of that
  # run must miss its rows.
  awk '$1 == "lane" && $2 == "scan" { print "lane scan_enable scan_en"; print "lane scan scan_in scan_out"; next } { print }' \
    "$groups" > "$cases/no-path.groups"
  run=$cases/no-path
  partition_budgets lane "$run/constraints" "$cases/no-path.groups" \
    && partition_budgets sweep "$run/constraints" "$cases/no-path.groups" \
    || fail "self-test: the budgets of the no-path case did not build, see $run/constraints"
  flat_session SS "$run/func_SS" "$run/constraints"
  status=$?
  if [ $status -ne 0 ] && [ ! -f "$run/func_SS/complete" ] \
      && grep -q "^FAIL port budgets: u_lane0 has no setup path through its input ports of group scan_enable" \
        "$run/func_SS/session.log"; then
    echo "PASS self-test: a group with no path fails the session (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL self-test: a group with no path gave exit $status, see $run/func_SS/session.log"
  fi
  grep "^FAIL" "$run/func_SS/session.log" | sed 's/^/  | /'

  assemble "$run" > "$run/assemble.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL no setup row for lomami_lane scan_enable input in u_lane0" "$run/assemble.log" \
      && grep -q "^FAIL the FF session .* is incomplete" "$run/assemble.log"; then
    echo "PASS self-test: a table with missing sections fails (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL self-test: a table with missing sections gave exit $status, see $run/assemble.log"
  fi
  grep "^FAIL" "$run/assemble.log" | head -4 | sed 's/^/  | /'

  [ $passed = 3 ] || fail "self-test: $passed of 3 negative cases failed as they must"
  echo "PASS self-test: 3 of 3 negative cases failed as they must" | tee "$out/verdict.txt"
  exit 0
fi

# budgets and sessions
if [ $reuse = 0 ]; then
  rm -f "$out/verdict.txt" "$out/port_budgets.tsv" "$out/port_budgets.txt"
  for part in lane sweep; do
    echo "port budgets: constraints of lomami_$part"
    partition_budgets $part "$out/constraints" "$groups"
    status=$?
    grep "^FAIL" "$out/constraints/$part.log" | sed 's/^/  | /'
    [ $status = 0 ] || fail "the budgets of lomami_$part did not build, see $out/constraints/$part.log"
  done
  for corner in SS FF; do
    echo "port budgets: flat session at $corner"
    flat_session $corner "$out/func_$corner" "$out/constraints"
    status=$?
    grep "^FAIL\|^WARN" "$out/func_$corner/session.log" | sed 's/^/  | /'
    if [ $status = 124 ]; then
      fail "the $corner session timed out after $session_timeout s"
    elif [ $status != 0 ] || [ ! -f "$out/func_$corner/complete" ]; then
      fail "the $corner session ended with exit $status and is incomplete, see $out/func_$corner/session.log"
    fi
  done
fi

assemble "$out" || fail "the port budget table is incomplete"

# readable table in ns
table=$out/port_budgets.txt
awk -F'\t' '
  NR == 1 {
    print "Partition port budgets against the top (ns): setup at SS, hold at FF, worst copy"
    print ""
    printf "%-12s %-13s %-6s %5s %7s %7s %8s %7s %7s %8s  %s\n", "partition", "group", "dir", "ports", "budget", "share", "margin", \
      "min", "hold", "margin", "worst setup / hold"
    next
  }
  {
    printf "%-12s %-13s %-6s %5s %7.3f %7.3f %+8.3f %7.3f %7.3f %+8.3f  %s / %s\n", $1, $2, $3, $4, $6 / 1000, $7 / 1000, $8 / 1000, \
      $10 / 1000, $11 / 1000, $12 / 1000, $9, $13
  }' "$out/port_budgets.tsv" > "$table"
cat "$table"

read -r rows over_setup over_hold < <(awk -F'\t' 'NR > 1 { n++; if ($8 < 0) s++; if ($12 < 0) h++ } END { printf "%d %d %d\n", n, s, h }' \
  "$out/port_budgets.tsv")
figures="$rows rows, $over_setup over their setup budget at SS, $over_hold under their hold figure at FF"
if [ "$over_setup" != 0 ] || [ "$over_hold" != 0 ]; then
  echo "MISS port budgets: $figures" | tee "$out/verdict.txt"
  exit 1
else
  echo "PASS port budgets: $figures" | tee "$out/verdict.txt"
fi
