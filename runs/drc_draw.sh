#!/bin/bash
# drc_draw.sh CONFIG SEED OUT: start `signoff run CONFIG --only drc --seed SEED --out OUT`,
# and stop it once the deck has started and every window file is cut, so that
# runs/drc_windows.py --drawn OUT can tell which squares that seed draws. Nothing is judged.
set -u
cfg=$1; seed=$2; out=$3
setsid signoff run "$cfg" --only drc --seed "$seed" -j 1 --out "$out" > "$out.log" 2>&1 &
pid=$!
while sleep 10; do
  if ! kill -0 "$pid" 2>/dev/null; then echo "drc_draw: seed $seed: the run ended before its windows were cut" >&2; exit 1; fi
  if pgrep -f "klayout.bin.*$out/drc/deck.drc" >/dev/null; then
    break   # the deck starts once every window file is cut
  fi
done
kill -- -"$pid" 2>/dev/null; sleep 2; pkill -f "$out/drc/deck.drc"
echo "drc_draw: seed $seed: $(ls "$out"/drc/window*.gds | wc -l) windows cut"
