#!/bin/bash
# ECO rounds on the routed database: each extracts its input, and repairs and routes it again unless it needs no
# repair or the last round gained nothing (flow/eco.tcl decides). The last round's output is extracted and measured
# too, and eco.odb is the measured database with the best setup slack among those that meet hold, have no antenna
# violation and keep both clocks' spread within the clock tree check's 0.6 ns (in that order of weight, where no
# database meets all three), the later one on a tie. A round can still come out worse than its input, since its new
# nets are timed on estimates until the next extraction.
set -euo pipefail
openroad_run() {
  flock "$FLOW_DIR/openroad.lock" openroad -no_init -no_splash -exit -threads "$FLOW_THREADS" "$@"
}

rounds=${ECO_ROUNDS:-5}
buffering=${ECO_BUFFERING:-1}
input=route
rm -f "$FLOW_DIR/reports/eco_rounds.txt" "$FLOW_DIR"/eco_[0-9]*.odb
for round in $(seq 1 $((rounds + 1))); do
  ECO_INPUT=$input openroad_run flow/eco_extract.tcl
  measure_only=0
  if [ "$round" -gt "$rounds" ]; then
    measure_only=1
  fi
  ECO_INPUT=$input ECO_OUTPUT=eco_$round ECO_ROUND=$round ECO_BUFFERING=$buffering ECO_MEASURE_ONLY=$measure_only \
    openroad_run flow/eco.tcl
  if [ ! -f "$FLOW_DIR/eco_$round.odb" ]; then
    break
  fi
  input=eco_$round
done

# The best measured database
best=$(awk '$1 == "round" {
    for (i = 1; i < NF; i += 2) value[$i] = $(i + 1)
    held = (value["hold_wns"] >= 0 ? 4 : 0) + (value["antennas"] == 0 ? 2 : 0) + \
      (value["core_spread"] <= 0.6 && value["card_spread"] <= 0.6 ? 1 : 0)
    if (best == "" || held > best_held || (held == best_held && value["setup_wns"] >= best_wns)) {
      best = value["input"]; best_held = held; best_wns = value["setup_wns"]
    }
  }
  END { print best }' "$FLOW_DIR/reports/eco_rounds.txt")
if [ -z "$best" ] || [ ! -f "$FLOW_DIR/$best.odb" ]; then
  echo "ECO: no measured database in $FLOW_DIR/reports/eco_rounds.txt"
  exit 1
fi
cp "$FLOW_DIR/$best.odb" "$FLOW_DIR/eco.odb"
echo "ECO: eco.odb is $best"
cat "$FLOW_DIR/reports/eco_rounds.txt"
