#!/usr/bin/env bash
# ============================================================================
# repeat_stage.sh
# One flow stage run several times from one database
# ============================================================================

set -uo pipefail

stage=${REPEAT_STAGE:?REPEAT_STAGE names the stage, such as 4_2_repair_cts}
script=${REPEAT_SCRIPT:?REPEAT_SCRIPT names the stage script}
input=${REPEAT_INPUT:?REPEAT_INPUT names the input stage database}
runs=${REPEAT_RUNS:-3}
work=${REPEAT_DIR:?REPEAT_DIR names the work folder}
openroad_command=${REPEAT_OPENROAD:?REPEAT_OPENROAD gives the openroad command of the flow}

if [ ! -f "$input" ]; then
  echo "CHECK repeat: FAIL $input is missing"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
input_name=$(basename "$input")
status=0
for run in $(seq 1 "$runs"); do
  folder=$work/run$run
  mkdir -p "$folder"
  cp "$input" "$folder/$input_name"
  start=$(date +%s)
  if ! BUILD_DIR=$folder $openroad_command -log "$folder/$stage.log" "$script" > "$folder/stdout.txt" 2>&1; then
    echo "CHECK repeat: FAIL run $run of $stage stopped, see $folder/$stage.log"
    exit 1
  fi
  seconds=$(( $(date +%s) - start ))

  # The DEF's date line is the only one that differs by itself
  echo "read_db $folder/$stage.odb; write_def $folder/$stage.def" > "$folder/def.tcl"
  openroad -no_init -exit -threads 1 "$folder/def.tcl" > /dev/null 2>&1
  if [ ! -s "$folder/$stage.def" ]; then
    echo "CHECK repeat: FAIL no DEF written for run $run"
    exit 1
  fi
  hash=$(grep -v '^DATE' "$folder/$stage.def" | sha256sum | cut -c1-16)
  instances=$(grep -m1 '^COMPONENTS' "$folder/$stage.def" | awk '{print $2}')
  echo "REPEAT run $run: $seconds s, $instances instances, DEF $hash"
  echo "$hash" >> "$work/hashes.txt"
done

distinct=$(sort -u "$work/hashes.txt" | wc -l)
if [ "$distinct" -eq 1 ]; then
  echo "CHECK repeat: PASS $runs runs of $stage gave one database"
else
  echo "CHECK repeat: FAIL $runs runs of $stage gave $distinct databases"
  status=1
fi
exit $status
