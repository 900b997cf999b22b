#!/bin/bash
# Listed misses outside CI
# Builds the bench through the sign-off command, then runs the parts that
# hold the listed misses with the built binary. Exits 1 if any part fails or cannot run.
set -u
out=${1:?usage: run.sh OUTPUT_FOLDER}
rm -rf "$out"
mkdir -p "$out"

# build the bench and run the gating runs
echo "misses: building the bench"
signoff run signoff/rse.toml --only design,bench --out "$out/bench" > "$out/bench.log" 2>&1
command_file="$out/bench/bench/run.test=errors.log.cmd"
if [ ! -f "$command_file" ]; then
  echo "misses: FAIL, no bench run command in $out/bench"
  exit 1
fi

# run each part with the same command and plusargs
status=0
for part in "errors +part=markers" "lane_reset_phases +part=skew"; do
  name=$(echo "$part" | tr ' =+' '___')
  command=$(sed "s/+test=errors/+test=$part/" "$command_file")
  echo "misses: running +test=$part"
  bash -c "$command" > "$out/$name.log" 2>&1
  last=$(grep '^BENCH ' "$out/$name.log" | tail -1)
  if grep -q "BENCH FAIL" "$out/$name.log" || [ "$last" != "BENCH PASS" ]; then
    echo "misses: FAIL +test=$part: $(grep -m1 'BENCH FAIL' "$out/$name.log")"
    status=1
  else
    echo "misses: PASS +test=$part"
  fi
done
exit $status
