#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: $0 LEVEL [PARTITION...]}
shift
partitions=("$@")
name=scan_flush_$level
work=${SCAN_WORK:-build/checks/scan_flush/$level}
mkdir -p "$work"
started=$SECONDS

fail() {
  echo "$1"
  echo "CHECK $name FAIL $2"
  exit 1
}

# DATABASE
# The final database is the default. SCAN_ODB names another one, and
# SCAN_STAGES takes the newest of those stages of the base run instead, so
# that a stale later stage is not used after an earlier one has been run
# again.
database() {
  local level=$1
  local results=build/$level/results/asap7/$level/base
  local candidates=()
  if [ -z "${SCAN_STAGES:-}" ]; then
    echo "build/$level/final.odb"
    return
  fi
  for stage in $SCAN_STAGES; do
    [ -f "$results/$stage.odb" ] && candidates+=("$results/$stage.odb")
  done
  [ ${#candidates[@]} -eq 0 ] || ls -t "${candidates[@]}" | head -1
}

# NETLISTS
# A variable SCAN_NETLIST (for the level) or SCAN_NETLIST_<partition>
# replaces the netlist written from the database, so that a scratch copy
# with a fault in it can be run.
netlist_of() {
  local module=$1 odb=$2 override=$3
  netlist=$work/$module.v
  if [ -n "$override" ]; then
    [ -s "$override" ] || fail "cannot read $override" missing-netlist
    echo "$module netlist $override"
    netlist=$override
    return
  fi
  [ -n "$odb" ] || fail "no database for $module" missing-database
  [ -r "$odb" ] || fail "cannot read $odb" missing-database
  echo "$module database $odb, written $(date -r "$odb" '+%F %T')"
  rm -f "$netlist"
  CHECK_ODB=$odb CHECK_NAME=$name NETLIST=$netlist \
    openroad -exit -no_init -threads 1 checks/write_netlist.tcl > "$work/$module.netlist.log" 2>&1
  [ -s "$netlist" ] || fail "no netlist, see $work/$module.netlist.log" missing-netlist
}

netlist_of "$level" "${SCAN_ODB:-$(database "$level")}" "${SCAN_NETLIST:-}"
level_netlist=$netlist
partition_netlists=()
for partition in "${partitions[@]}"; do
  override=SCAN_NETLIST_$partition
  netlist_of "$partition" "$(database "$partition")" "${!override:-}"
  partition_netlists+=("$netlist")
done
netlist=$level_netlist

# CHAINS
# At the top every partition's chains are traced once in its own netlist,
# then each top chain through the partition pins it crosses.
rm -f "$work/chains.args"
/usr/bin/python3 checks/scan_chains.py "$netlist" "$work/chains.args" "${partition_netlists[@]}" \
  > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
lengths=$(sed -n 's/^lengths //p' "$work/chains.log")
[ -n "$lengths" ] || fail "a chain does not run from scan_in to scan_out" structure
chains=$(wc -l < "$work/chains.args")
[ $status -eq 0 ] || fail "chains differ from the stitch" "$chains $lengths"

# MODELS
# Flip-flop outputs get 50 ps so that no chain link races its clock edge.
kit_list=$(checks/cell_models.sh "$work/models" 0.05) || fail "no cell models" missing-models
mapfile -t kit_files <<< "$kit_list"

# COMPILE
defines=(-DDUT="$level")
grep -qE '^\s*input\s+axi_rst_n\s*;' "$netlist" && defines+=(-DAXI_RESET)
rm -f "$work/scan_flush.vvp"
if ! iverilog -g2012 "${defines[@]}" -Pacq_scan_flush_tb.CHAINS="$chains" -s acq_scan_flush_tb \
    -o "$work/scan_flush.vvp" tb/acq_scan_flush_tb.sv "$netlist" "${partition_netlists[@]}" \
    tb/models/*.sv "${kit_files[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -20
  fail "compile failed, log in $work/compile.log" compile
fi

# RUN
timeout 3600 vvp -n "$work/scan_flush.vvp" $(cat "$work/chains.args") > "$work/run.log" 2>&1
status=$?
grep -v '\$finish called' "$work/run.log"
echo "$((SECONDS - started)) s"
[ $status -eq 0 ] || fail "vvp exited with $status" "$chains $lengths"
grep -qx 'SCAN_FLUSH PASS' "$work/run.log" || fail "see $work/run.log" "$chains $lengths"
echo "CHECK $name PASS $chains $lengths"
