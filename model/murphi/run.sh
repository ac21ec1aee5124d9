#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : generate, compile and run the Murphi models
# ----------------------------------------------------------------------------
set -e

cd "$(dirname "$0")/../.."
out=build/model
threads=4
limit=300

# ----------------------------------------------------------------------------
# Named runs: model and constant overrides
# ----------------------------------------------------------------------------
runs=(
  "staging_e2    staging    ENTRIES=2 UPDATE_MAX=2 COUNT_MAX=3"
  "staging_e3    staging    ENTRIES=3 UPDATE_MAX=1 COUNT_MAX=2"
  "bank_pipe_w2  bank_pipe  WORDS=2 INC_MAX=2 COUNT_MAX=3"
  "bank_pipe_w3  bank_pipe  WORDS=3 INC_MAX=1 COUNT_MAX=2"
)

# Each broken variant sets one switch in one named run. --long adds two
# larger runs, which are kept out of make for their run time.
bad=""
case "$1" in
  "")                  ;;
  --long)
    runs+=("staging_e3i2   staging    ENTRIES=3 UPDATE_MAX=2 COUNT_MAX=3")
    runs+=("bank_pipe_w3i2 bank_pipe  WORDS=3 INC_MAX=2 COUNT_MAX=3")
    limit=900
    ;;
  --bad-age1)          bad="bank_pipe_w2 BAD_AGE1" ;;
  --bad-age2)          bad="bank_pipe_w2 BAD_AGE2" ;;
  --bad-forwarding)    bad="bank_pipe_w2 BAD_FORWARDING" ;;
  --bad-priority)      bad="bank_pipe_w2 BAD_PRIORITY" ;;
  --bad-clear-forward) bad="bank_pipe_w2 BAD_CLEAR_FORWARD" ;;
  --bad-send-match)    bad="staging_e2 BAD_SEND_MATCH" ;;
  --bad-sweep-sat)     bad="staging_e2 BAD_SWEEP_SAT" ;;
  --bad-hole-skip)     bad="staging_e2 BAD_HOLE_SKIP" ;;
  *)
    echo "run.sh: unknown option $1" >&2
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
if ! command -v rumur > /dev/null; then
  if [ "$(id -u)" = 0 ]; then
    apt-get update -qq
    apt-get install -y -qq rumur > /dev/null
  else
    echo "run.sh: rumur is not installed (Debian package rumur)" >&2
    exit 1
  fi
fi
mkdir -p "$out"
echo "$(rumur --version), $(cc --version | head -n 1)"

# ----------------------------------------------------------------------------
# Generate, compile, run
# ----------------------------------------------------------------------------
failed=0
printf '%-32s %-8s %10s %8s\n' "run" "result" "states" "seconds"

for entry in "${runs[@]}"; do
  read -r name model overrides <<< "$entry"
  switch=""
  if [ -n "$bad" ]; then
    [ "${bad%% *}" = "$name" ] || continue
    switch="${bad#* }"
    name="${name}_${switch,,}"
  fi

  source_file="$out/$name.m"
  cp "model/murphi/$model.m" "$source_file"
  for setting in $overrides ${switch:+$switch=true}; do
    key="${setting%%=*}"
    value="${setting#*=}"
    sed -i -E "s/^(  $key +: )[a-z0-9]+;/\1$value;/" "$source_file"
    if ! grep -Eq "^  $key +: $value;" "$source_file"; then
      echo "run.sh: $model.m has no constant $key" >&2
      exit 1
    fi
  done

  # A broken variant runs on one thread, so the trace is a shortest one.
  run_threads=$threads
  [ -z "$switch" ] || run_threads=1

  rumur --quiet --colour off --threads "$run_threads" \
    --output "$out/$name.c" "$source_file"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  if [ "$status" = 124 ]; then
    result="TIMEOUT"
  elif [ "$status" = 0 ] && grep -q "No error found" "$out/$name.log"; then
    result="PASS"
  else
    result="FAIL"
  fi
  printf '%-32s %-8s %10s %8s\n' "$name" "$result" "${states:--}" "$seconds"

  if [ "$result" != PASS ]; then
    failed=1
    sed -n '/error trace for the error/,/End of the error trace/p' "$out/$name.log"
  fi
done

if [ "$failed" != 0 ]; then
  echo "model check FAILED"
  exit 1
fi
echo "model check passed"
