#!/usr/bin/env bash
# Repair rounds on the routed database
set -euo pipefail

cd "$PROJECT_DIR"
openroad_cmd=(openroad -no_init -threads "$THREADS" -exit)
logs=$BUILD_DIR/logs
reports=$BUILD_DIR/reports
mkdir -p "$logs" "$reports"
summary=$reports/5_3_eco_rounds.txt
: > "$summary"

# Give the slow clock gates of the core tree a driver first (flow/clock_trim.tcl), on the
# parasitics extracted after detailed routing, and extract its result for the first round.
# Like a round, it is tried again when the router stops on a pin without an access point.
# The pins found so far are carried into every later round from its first try: in route-18
# the round after the clock gate drivers stopped on the same pin as their first try.
no_access=""
for attempt in 1 2 3 4 5 6; do
  echo "eco_rounds: clock gate drivers on 5_2_route${no_access:+, taking up the nets of$no_access}"
  status=0
  TRIM_INPUT=5_2_route TRIM_OUTPUT=5_2_trim ECO_NO_ACCESS_PINS="$no_access" \
    "${openroad_cmd[@]}" flow/clock_trim.tcl 2>&1 | tee "$logs/5_2_trim.log" || status=$?
  [ "$status" -eq 0 ] && break
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$logs/5_2_trim.log")
  if [ -z "$pins" ] || [ "$attempt" -eq 6 ]; then
    echo "eco_rounds: clock gate drivers failed (exit $status)"
    exit 1
  fi
  cp "$logs/5_2_trim.log" "$logs/5_2_trim_try$attempt.log"
  no_access="$no_access $pins"
done
carried="$no_access"
tail -n 1 "$reports/5_2_trim.txt" | tee -a "$summary"
for corner in slow fast; do
  echo "eco_rounds: extracting 5_2_trim at the $corner corner"
  EXTRACT_STAGE=5_2_trim RC_CORNER=$corner "${openroad_cmd[@]}" flow/extract.tcl > "$logs/extract_5_2_trim_$corner.log" 2>&1
done

# Repair, route again and extract again, until a round finds nothing or stops gaining.
# The first round reads the parasitics extracted after the clock gate drivers.
input=5_2_trim
previous=""
rounds=3
for round in $(seq 1 $rounds); do
  output=5_3_eco_$round
  if [ "$round" -gt 1 ]; then
    for corner in slow fast; do
      echo "eco_rounds: extracting $input at the $corner corner"
      EXTRACT_STAGE=$input RC_CORNER=$corner "${openroad_cmd[@]}" flow/extract.tcl > "$logs/extract_${input}_$corner.log" 2>&1
    done
  fi

  # Try the round again from its input when the router stops on a pin without an access point
  # (DRT-1231), with that pin's net taken up as well, at most six times; the pins of earlier
  # stops are taken up from the first try
  no_access="$carried"
  for attempt in 1 2 3 4 5 6; do
    echo "eco_rounds: round $round on $input${no_access:+, taking up the nets of$no_access}"
    status=0
    ECO_INPUT=$input ECO_OUTPUT=$output ECO_PREVIOUS="$previous" ECO_NO_ACCESS_PINS="$no_access" \
      "${openroad_cmd[@]}" flow/eco.tcl 2>&1 | tee "$logs/$output.log" || status=$?
    [ "$status" -eq 0 ] && break
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$logs/$output.log")
    if [ -z "$pins" ] || [ "$attempt" -eq 6 ]; then
      echo "eco_rounds: round $round failed (exit $status)"
      exit 1
    fi
    cp "$logs/$output.log" "$logs/${output}_try$attempt.log"
    no_access="$no_access $pins"
  done
  carried="$no_access"
  read -r verdict _ violations _ setup _ hold < "$reports/$output.status"
  echo "round $round on $input: $verdict, $violations slew and capacitance violations, setup $setup ns, hold $hold ns" | tee -a "$summary"

  input=$output
  if [ "$verdict" != repaired ]; then
    break
  fi
  if [ "$round" -eq "$rounds" ]; then
    echo "round $round: repaired, no round left to measure it; its figures come from the final reports" | tee -a "$summary"
  fi
  previous="$violations $setup $hold"
done

# Keep the last round's database as the stage's result
cp "$BUILD_DIR/$input.odb" "$BUILD_DIR/5_3_eco.odb.tmp"
mv "$BUILD_DIR/5_3_eco.odb.tmp" "$BUILD_DIR/5_3_eco.odb"
echo "eco_rounds: 5_3_eco.odb is $input"
