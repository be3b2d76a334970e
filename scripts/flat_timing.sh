#!/usr/bin/env bash
# Flat timing of the tile with its partitions, both modes at SS and FF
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
out=
parasitics=spef
allow_port_mismatch=0
require_met=0
self_test=0
threads=4
session_timeout=1800

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh --out DIR [options]

  --tile-netlist FILE    --tile-spef FILE     default: the tile's 6_final.v and .spef
  --lane-netlist FILE    --lane-spef FILE     default: the lane's, read for u_lane0 to u_lane3
  --sweep-netlist FILE   --sweep-spef FILE    default: the sweep's
  --require-met          fail on any negative slack
  --self-test            run the negative cases on these inputs, which must fail

Development only:
  --no-spef              time without parasitics; the result is never a pass
  --allow-port-mismatch  accept partition ports whose width differs between netlists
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
    --require-met) require_met=1 ;;
    --self-test) self_test=1 ;;
    --no-spef) parasitics=none ;;
    --allow-port-mismatch) allow_port_mismatch=1 ;;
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

if [ $require_met = 1 ] && [ $parasitics = none ]; then
  fail "--require-met needs parasitics, so it cannot go with --no-spef"
fi

# tools
for tool in sta make timeout awk; do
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
check_file "lane netlist" "$lane_netlist"
check_file "sweep netlist" "$sweep_netlist"
if [ $parasitics = spef ]; then
  check_file "tile SPEF" "$tile_spef"
  check_file "lane SPEF" "$lane_spef"
  check_file "sweep SPEF" "$sweep_spef"
fi
sram_lib=$platform/lib/NLDM/fakeram_256x128.lib
check_file "SRAM Liberty" "$sram_lib"
for sdc in func.sdc scan_off.sdc shift.sdc; do
  check_file SDC "$root/flow/tile/$sdc"
done
check_file "platform configuration" "$platform/config.mk"

# The cell Liberty of a corner is the flow's own list, resolved by make from
# the platform's configuration with the tile's Vt set.
liberty() {
  make -s -f - print <<EOF
PLATFORM_DIR = $platform
ASAP7_USE_VT = LVT RVT SLVT
include \$(PLATFORM_DIR)/config.mk
print: ; @echo \$($1_NLDM_LIB_FILES)
EOF
}
declare -A liberty_files
for corner in SS FF; do
  case $corner in
    SS) liberty_files[$corner]=$(liberty WC) ;;
    FF) liberty_files[$corner]=$(liberty BC) ;;
  esac
  count=0
  for lib in ${liberty_files[$corner]}; do
    check_file "$corner Liberty" "$lib"
    case $lib in
      *_${corner}_nldm_*) ;;
      *) echo "FAIL $corner Liberty $lib is of another corner"; problems=$((problems + 1)) ;;
    esac
    count=$((count + 1))
  done
  if [ $count -ne 15 ]; then
    echo "FAIL $corner Liberty: $count files, not five for each of LVT, RVT and SLVT"
    problems=$((problems + 1))
  fi
done
[ $problems = 0 ] || fail "missing or wrong inputs: $problems"

sdc_files() {
  case $1 in
    func) echo "$root/flow/tile/func.sdc $root/flow/tile/scan_off.sdc" ;;
    shift) echo "$root/flow/tile/shift.sdc" ;;
  esac
}

# session: MODE CORNER DIRECTORY SDC...
run_session() {
  local mode=$1 corner=$2 dir=$3
  shift 3
  mkdir -p "$dir"
  rm -f "$dir/complete"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_PARASITICS=$parasitics \
  FLAT_ALLOW_PORT_MISMATCH=$allow_port_mismatch \
  FLAT_LIBERTY="${liberty_files[$corner]}" FLAT_SRAM_LIB=$sram_lib \
  FLAT_TILE_NETLIST=$tile_netlist FLAT_LANE_NETLIST=$lane_netlist FLAT_SWEEP_NETLIST=$sweep_netlist \
  FLAT_TILE_SPEF=$tile_spef FLAT_LANE_SPEF=$lane_spef FLAT_SWEEP_SPEF=$sweep_spef \
  FLAT_SDC="$*" \
    timeout $session_timeout sta -no_splash -threads $threads -exit "$root/scripts/flat_timing.tcl" \
    > "$dir/session.log" 2>&1
}

# negative cases
if [ $self_test = 1 ]; then
  cases=$out/self-test
  rm -rf "$cases"
  mkdir -p "$cases"
  passed=0

  bash "${BASH_SOURCE[0]}" --out "$cases/missing-spef" --tile-netlist "$tile_netlist" --lane-netlist "$lane_netlist" \
    --sweep-netlist "$sweep_netlist" --tile-spef "$tile_spef" --lane-spef "$cases/absent.spef" \
    --sweep-spef "$sweep_spef" > "$cases/missing-spef.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL lane SPEF $cases/absent.spef is missing" "$cases/missing-spef.log"; then
    echo "PASS self-test: a missing lane SPEF fails (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL self-test: a missing lane SPEF gave exit $status, see $cases/missing-spef.log"
  fi
  grep "^FAIL" "$cases/missing-spef.log" | sed 's/^/  | /'

  # A false path through lane 2's read data leaves station 7 of lane 2 with
  # no path to report, which the session must refuse.
  echo "set_false_path -through [get_pins {u_lane2/rs_valid u_lane2/rs_data[*]}]" > "$cases/cut.sdc"
  run_session func SS "$cases/no-path" $(sdc_files func) "$cases/cut.sdc"
  status=$?
  if [ $status -ne 0 ] && [ ! -f "$cases/no-path/complete" ] \
      && grep -q "^FAIL station query 7/lane2 .* finds no path" "$cases/no-path/session.log"; then
    echo "PASS self-test: a station with no path fails (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL self-test: a station with no path gave exit $status, see $cases/no-path/session.log"
  fi
  grep "^FAIL" "$cases/no-path/session.log" | sed 's/^/  | /'

  [ $passed = 2 ] || fail "self-test: $passed of 2 negative cases failed as they must"
  echo "PASS self-test: 2 of 2 negative cases failed as they must" | tee "$out/verdict.txt"
  exit 0
fi

# sessions
problems=0
for mode in func shift; do
  for corner in SS FF; do
    dir=$out/${mode}_$corner
    echo "flat timing: $mode at $corner"
    run_session $mode $corner "$dir" $(sdc_files $mode)
    status=$?
    grep "^FAIL\|^NO-SPEF\|^WARN" "$dir/session.log" | sed 's/^/  | /'
    if [ $status = 124 ]; then
      echo "FAIL $mode $corner: the session timed out after $session_timeout s"
      problems=$((problems + 1))
    elif [ $status != 0 ] || [ ! -f "$dir/complete" ]; then
      echo "FAIL $mode $corner: the session ended with exit $status and is incomplete, see $dir/session.log"
      problems=$((problems + 1))
    fi
  done
done

# whole-tile slack, one line for each check of each session
summary=$out/summary.txt
{
  if [ $parasitics = spef ]; then
    echo "Flat timing of lomami_tile with extracted parasitics"
  else
    echo "Flat timing of lomami_tile WITHOUT PARASITICS (development only)"
  fi
  echo
  printf "%-6s %-6s %-6s %10s %12s %10s\n" mode corner check "WNS (ps)" "TNS (ps)" violations
} > "$summary"
for mode in func shift; do
  for corner in SS FF; do
    file=$out/${mode}_$corner/summary.tsv
    for check in setup hold; do
      line=$(awk -F'\t' -v m=$mode -v c=$corner -v k=$check \
        '$1 == m && $2 == c && $3 == k && $4 ~ /^-?[0-9]+\.[0-9]$/ && $5 ~ /^-?[0-9]+\.[0-9]$/ && $6 ~ /^[0-9]+$/' \
        "$file" 2> /dev/null)
      if [ -z "$line" ]; then
        echo "FAIL $mode $corner: no $check slack in $file"
        problems=$((problems + 1))
        continue
      fi
      echo "$line" | awk -F'\t' '{ printf "%-6s %-6s %-6s %10s %12s %10s\n", $1, $2, $3, $4, $5, $6 }' >> "$summary"
    done
  done
done

# stations, setup at SS and hold at FF, one row for each requester and bank
stations=$out/stations.tsv
awk -F'\t' -v OFS='\t' '
  FNR == 1 { next }
  NF != 9 || $6 !~ /^-?[0-9]+\.[0-9]$/ { print "FAIL unparsed line " FILENAME ": " $0 > "/dev/stderr"; bad++; next }
  {
    key = $2 "\t" $3 "\t" $4 "\t" $1
    if ($5 == "setup" && FILENAME ~ /func_SS/) { setup[key] = $6; setup_path[key] = $8 " -> " $9 }
    else if ($5 == "hold" && FILENAME ~ /func_FF/) { hold[key] = $6; hold_path[key] = $8 " -> " $9 }
    else { print "FAIL wrong check " FILENAME ": " $0 > "/dev/stderr"; bad++ }
  }
  END {
    print "requester", "number", "bank", "station", "setup_ss_ps", "hold_ff_ps", "setup_path", "hold_path"
    split("lane0 0 lane1 1 lane2 2 lane3 3 sweep 4 vector 4", order, " ")
    for (r = 1; r <= 12; r += 2) {
      for (bank = 0; bank < 4; bank++) {
        for (station = 1; station <= 7; station++) {
          key = order[r] "\t" order[r + 1] "\t" bank "\t" station
          if (!(key in setup)) { print "FAIL no setup figure for station " station ", " order[r] " and bank " bank > "/dev/stderr"; bad++; continue }
          if (!(key in hold)) { print "FAIL no hold figure for station " station ", " order[r] " and bank " bank > "/dev/stderr"; bad++; continue }
          print key, setup[key], hold[key], setup_path[key], hold_path[key]
        }
      }
    }
    exit bad > 0
  }' "$out/func_SS/stations.tsv" "$out/func_FF/stations.tsv" > "$stations" 2> "$out/stations.err"
status=$?
cat "$out/stations.err"
if [ $status != 0 ] || [ -s "$out/stations.err" ]; then
  problems=$((problems + $(grep -c . "$out/stations.err") + 1))
  echo "FAIL the station table is incomplete"
fi

table=$out/stations.txt
awk -F'\t' -v parasitics=$parasitics '
  NR == 1 { next }
  {
    row = sprintf("%-8s %-2s %-4s", $1, $2, $3)
    if (!(row in seen)) { seen[row] = 1; rows[++count] = row }
    cell[row, $4] = sprintf("%+.0f/%+.0f", $5, $6)
  }
  END {
    if (parasitics == "spef") print "Crossbar read stations: worst setup slack at SS / worst hold slack at FF (ps), func mode"
    else print "Crossbar read stations WITHOUT PARASITICS: worst setup slack at SS / worst hold slack at FF (ps), func mode"
    print ""
    printf "%-8s %-2s %-4s", "request", "no", "bank"
    split("request arbitration grant sram_in sram_out return data", name, " ")
    for (s = 1; s <= 7; s++) printf " %13s", s " " name[s]
    printf "\n"
    for (i = 1; i <= count; i++) {
      printf "%s", rows[i]
      for (s = 1; s <= 7; s++) printf " %13s", cell[rows[i], s]
      printf "\n"
    }
  }' "$stations" > "$table"
cat "$summary"
echo
cat "$table"

# verdict
if [ $problems != 0 ]; then
  fail "flat timing: $problems problems, nothing above is a sign-off result"
fi
read -r negatives worst_setup worst_hold < <(
  awk -F'\t' '
    FNR == 1 { next }
    FILENAME ~ /summary/ { if ($4 < 0) n++; if ($3 == "setup" && (s == "" || $4 < s)) s = $4; if ($3 == "hold" && (h == "" || $4 < h)) h = $4; next }
    { if ($5 < 0) n++; if ($6 < 0) n++ }
    END { printf "%d %s %s\n", n, s, h }' \
    "$out"/func_SS/summary.tsv "$out"/func_FF/summary.tsv "$out"/shift_SS/summary.tsv "$out"/shift_FF/summary.tsv \
    "$stations")
figures="worst setup $worst_setup ps, worst hold $worst_hold ps, $negatives negative figures"
if [ $parasitics = none ]; then
  echo "NO-SPEF flat timing complete without parasitics, $figures; not a sign-off result" | tee "$out/verdict.txt"
elif [ "$negatives" != 0 ] && [ $require_met = 1 ]; then
  fail "flat timing: $figures"
elif [ "$negatives" != 0 ]; then
  echo "MISS flat timing complete, $figures" | tee "$out/verdict.txt"
else
  echo "PASS flat timing: 4 sessions and 168 station rows timed, $figures" | tee "$out/verdict.txt"
fi
