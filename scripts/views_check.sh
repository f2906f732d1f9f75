#!/usr/bin/env bash
# ============================================================================
# views_check.sh
# Readback of the hand-off views against layout and flat timing
# ============================================================================

set -u

BUILD_DIR=${BUILD_DIR:-build/flow}
CORNERS=${VIEWS_CHECK_CORNERS:-ss ff tt}
PARASITICS=${VIEWS_PARASITICS:-}
SPEC=doc/interface.rst
WORK=$BUILD_DIR/views_check
REPORT=$BUILD_DIR/reports/views_check.txt
OPENROAD="openroad -no_init -exit -threads 1"
STA="sta -no_init -exit"
export BUILD_DIR

rm -rf "$WORK"
mkdir -p "$WORK" "$(dirname "$REPORT")"
: > "$REPORT"
misses=0

note() {
  echo "$*" | tee -a "$REPORT"
}

miss() {
  note "MISS: $*"
  misses=$((misses + 1))
}

# expect NAME pass|fail PATTERN COMMAND...: run a check and judge its exit code
expect() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  local log=$WORK/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    miss "$name failed ($log): $(grep -m3 -e FAIL -e Error "$log" | tr '\n' ' ')"
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    miss "$name passed on a spoiled input ($log)"
  elif [ "$outcome" = fail ] && ! grep -q -- "$pattern" "$log"; then
    miss "$name failed without '$pattern' ($log)"
  elif [ "$outcome" = fail ]; then
    note "ok: $name fails as it must: $(grep -m1 -- "$pattern" "$log")"
  else
    note "ok: $name"
  fi
}

for view in cuitzeo_mnc.lef 6_final.def; do
  [ -s "$BUILD_DIR/$view" ] || miss "$BUILD_DIR/$view is missing"
done

# ----------------------------------------------------------------------------
# Abstract against the final DEF
# ----------------------------------------------------------------------------

note "== Abstract"
LEF_CHECK="python3 scripts/check_lef.py --lef $BUILD_DIR/cuitzeo_mnc.lef --def $BUILD_DIR/6_final.def --spec $SPEC"
expect lef pass "" $LEF_CHECK
grep -e "^outline" -e "^pins" -e "^obstructions" -e "^  M" "$WORK/lef.log" >> "$REPORT"
expect lef_moved_pin fail "is 144 DBU from DEF shape" $LEF_CHECK --spoil move-pin
expect lef_removed_pin fail "missing from the LEF" $LEF_CHECK --spoil remove-pin
expect lef_dropped_obstruction fail "has no LEF obstruction" $LEF_CHECK --spoil drop-obstruction

# ----------------------------------------------------------------------------
# Timing models against flat timing
# ----------------------------------------------------------------------------

# One corner per session on both sides. The flat sessions read the layout
# and take most of the time, so those of the corners run side by side, one
# thread each.
note "== Timing models"
flat_session() {
  local corner=$1 spef=$2
  env VIEWS_SIDE=flat VIEWS_CORNER=$corner VIEWS_SPEF=$spef VIEWS_OUTPUT=$WORK/flat_$corner.tsv \
    $OPENROAD -log $WORK/flat_${corner}_openroad.log scripts/views_timing.tcl > "$WORK/flat_$corner.log" 2>&1
  echo $? > "$WORK/flat_$corner.status"
}

checked=()
for corner in $CORNERS; do
  library=$BUILD_DIR/cuitzeo_mnc_$corner.lib
  if [ -n "$PARASITICS" ]; then
    spef=$PARASITICS/${corner^^}.spef
  else
    spef=$BUILD_DIR/6_final.spef
  fi
  if [ ! -s "$library" ] || [ ! -s "$spef" ]; then
    miss "$corner: $library or $spef is missing"
    continue
  fi
  note "parasitics $corner: $spef"
  checked+=("$corner")
  flat_session "$corner" "$spef" &
done
wait

for corner in "${checked[@]}"; do
  early_library=$BUILD_DIR/cuitzeo_mnc_${corner}_early.lib
  early=()
  if [ -s "$early_library" ]; then
    early=(VIEWS_EARLY_LIB=$early_library)
  else
    miss "$corner: $early_library is missing, so early clock to output comes from the late model"
  fi
  if [ "$(cat "$WORK/flat_$corner.status" 2>/dev/null)" = 0 ]; then
    note "ok: flat_$corner"
  else
    miss "flat_$corner failed ($WORK/flat_$corner.log): $(grep -m3 -e FAIL -e Error "$WORK/flat_$corner.log" | tr '\n' ' ')"
  fi
  expect model_$corner pass "" env VIEWS_SIDE=model VIEWS_CORNER=$corner VIEWS_LIB=$BUILD_DIR/cuitzeo_mnc_$corner.lib \
    "${early[@]}" VIEWS_OUTPUT=$WORK/model_$corner.tsv $STA scripts/views_timing.tcl
  if [ ! -s "$WORK/flat_$corner.tsv" ] || [ ! -s "$WORK/model_$corner.tsv" ]; then
    miss "$corner: a timing session wrote no figures"
    continue
  fi
  expect compare_$corner pass "" python3 scripts/views_compare.py --corner $corner \
    --flat $WORK/flat_$corner.tsv --model $WORK/model_$corner.tsv \
    --arcs $WORK/model_${corner}_arcs.tsv --spec $SPEC
  grep -e "^readback" -e "^corner" "$WORK/compare_$corner.log" >> "$REPORT"
  grep -P "\t(ok|FAIL)$" "$WORK/compare_$corner.log" | sed 's/^/table\t/' >> "$REPORT"
  grep "^FAIL" "$WORK/compare_$corner.log" >> "$REPORT"
done

# A spoiled model must fail the readback and the comparison: a port
# renamed, the setup of one port moved, the output delays of every load
# made those of the SDC load, and the constraints of every input transition
# made those of the first
if [ ${#checked[@]} -gt 0 ]; then
  corner=${checked[0]}
  for fault in rename-port shift-setup flatten-load flatten-transition; do
    spoiled=$WORK/spoiled_${fault}_$corner.lib
    python3 scripts/spoil_liberty.py $BUILD_DIR/cuitzeo_mnc_$corner.lib $spoiled --fault $fault > /dev/null \
      || miss "cannot spoil the $corner model with $fault"
    env VIEWS_SIDE=model VIEWS_CORNER=$corner VIEWS_LIB=$spoiled VIEWS_EARLY_LIB=$BUILD_DIR/cuitzeo_mnc_${corner}_early.lib \
      VIEWS_OUTPUT=$WORK/spoiled_${fault}.tsv $STA scripts/views_timing.tcl > $WORK/spoiled_${fault}_sta.log 2>&1
  done
  for check in "liberty_renamed_port rename-port port fec_stall is missing from the model" \
               "liberty_shifted_setup shift-setup fec_stall setup_required: model differs by" \
               "liberty_flat_load flatten-load clock_to_output_max@40fF: model differs by" \
               "liberty_flat_transition flatten-transition setup_required@60ps: model differs by"; do
    read -r name fault pattern <<< "$check"
    expect $name fail "$pattern" python3 scripts/views_compare.py --corner $corner \
      --flat $WORK/flat_$corner.tsv --model $WORK/spoiled_$fault.tsv \
      --arcs $WORK/spoiled_${fault}_arcs.tsv --spec $SPEC
  done
fi

# ----------------------------------------------------------------------------
# Extraction corners
# ----------------------------------------------------------------------------

# One SPEF is written for each extraction corner of the rules file
note "== Parasitics"
rules=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/rcx_patterns.rules
extraction_corners=$(grep -c "^DensityModel" "$rules" 2>/dev/null || echo 0)
spef_views=$(ls "$BUILD_DIR"/6_final*.spef 2>/dev/null | wc -l)
if [ "$extraction_corners" -lt 1 ]; then
  miss "cannot read the extraction corners of $rules"
elif [ "$extraction_corners" -ne "$spef_views" ]; then
  miss "$rules holds $extraction_corners extraction corners, $BUILD_DIR holds $spef_views SPEF views"
else
  note "ok: $extraction_corners extraction corner in the rules, $spef_views SPEF view"
fi

note "views-check: $([ $misses -eq 0 ] && echo PASS || echo "FAIL ($misses misses)")"
[ $misses -eq 0 ]
