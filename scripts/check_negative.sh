#!/usr/bin/env bash
# ============================================================================
# check_negative.sh
# Self-test: each check must fail on a spoiled input
# ============================================================================

set -u

BUILD_DIR=${BUILD_DIR:-build/flow}
WORK=$BUILD_DIR/negative
OPENROAD="openroad -no_init -exit -threads ${NUM_CORES:-8}"
mkdir -p "$WORK"
export BUILD_DIR
misses=0

# expect_failure NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$WORK/$name.log
  if "$@" > "$log" 2>&1; then
    echo "MISS: $name passed on a spoiled input ($log)"
    misses=$((misses + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    echo "MISS: $name failed without '$pattern' ($log)"
    misses=$((misses + 1))
  else
    echo "ok: $name fails: $(grep -m1 -- "$pattern" "$log")"
  fi
}

spoil() {
  FAULT=$1 SPOILED_DB=$WORK/$1.odb $OPENROAD -log "$WORK/spoil_$1.log" scripts/spoil_placed.tcl > /dev/null 2>&1 \
    || { echo "MISS: cannot build the $1 database ($WORK/spoil_$1.log)"; misses=$((misses + 1)); }
}

# ----------------------------------------------------------------------------
# Spoiled databases
# ----------------------------------------------------------------------------

for fault in macro_r90 supply_open plain_flop pin_side; do
  spoil $fault
done

expect_failure placed_macro_r90 "rotated" \
  env CHECK_DB=$WORK/macro_r90.odb $OPENROAD scripts/check_placed.tcl
expect_failure targets_macro_r90 "rotated by 90 degrees" \
  env CHECK_DB=$WORK/macro_r90.odb $OPENROAD scripts/check_targets.tcl
expect_failure placed_supply_open "is not on a POWER net" \
  env CHECK_DB=$WORK/supply_open.odb $OPENROAD scripts/check_placed.tcl
expect_failure targets_plain_flop "are not scan flops" \
  env CHECK_DB=$WORK/plain_flop.odb $OPENROAD scripts/check_targets.tcl
expect_failure targets_pin_side "is not on the west edge" \
  env CHECK_DB=$WORK/pin_side.odb $OPENROAD scripts/check_targets.tcl
expect_failure spares_missing "holds no spare group" \
  env CHECK_DB=$BUILD_DIR/3_1_global_place.odb $OPENROAD scripts/check_spares.tcl

# ----------------------------------------------------------------------------
# Spoiled constraints
# ----------------------------------------------------------------------------

cat > "$WORK/nothing.sdc" <<'SDC'
source constraints/func.sdc
set_load 10 [get_ports fec_sotf*]
SDC
expect_failure placed_sdc_nothing "matches nothing" \
  env CHECK_SDC=$WORK/nothing.sdc $OPENROAD scripts/check_placed.tcl

cat > "$WORK/no_ports.sdc" <<'SDC'
set ::clk_period      846
set ::ring_clk_period 10000
source constraints/clocks.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
SDC
expect_failure placed_sdc_unconstrained "unconstrained" \
  env CHECK_SDC=$WORK/no_ports.sdc $OPENROAD scripts/check_placed.tcl

if [ $misses -ne 0 ]; then
  echo "check_negative: FAIL ($misses)"
  exit 1
fi
echo "check_negative: PASS"
