#!/usr/bin/env bash
# ===========================================================================
# deck_screen.sh   Which windows a rule deck draw would judge, without
#                  running the deck
# ===========================================================================
#
# Starts 'signoff run CONFIG --only drc --seed SEED -j 1 --out OUT' in the
# background, waits until the draw has written its window cuts and begun
# its first deck job (drc/windowN.log.cmd), stops it, and places the cuts
# with scripts/deck_seed_screen.py against an empty list. Prints one line
# of the screen list that scripts/deck_pick_map.py reads:
#
#     seed N: new K of 72 (U unplaced): column,row ...
#
# The stopped draw judges nothing and counts for nothing; OUT is removed.
# Exit code 1 where the draw ends or fails before its first deck job, no
# job appears within TIMEOUT seconds (default 900), or the placement fails.
#
# Usage: scripts/deck_screen.sh CONFIG OUT SEED   (from the project's root)

set -u
config=$1 out=$2 seed=$3 timeout=${TIMEOUT:-900}
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$(dirname "$out")"
setsid signoff run "$config" --only drc --seed "$seed" -j 1 --out "$out" > "$out.log" 2>&1 &
pid=$!
started=0
for _ in $(seq 1 "$timeout"); do
    if ls "$out"/drc/window*.log.cmd > /dev/null 2>&1; then started=1; break; fi
    kill -0 "$pid" 2> /dev/null || break
    sleep 1
done
sleep 2
kill -- "-$pid" 2> /dev/null; sleep 1; kill -9 -- "-$pid" 2> /dev/null; wait "$pid" 2> /dev/null
if [ "$started" != 1 ]; then
    echo "deck_screen: FAIL, seed $seed: no deck job started (see $out.log)"
    exit 1
fi
empty=$(mktemp)
if line=$("${PYTHON_EXE:-python3}" "$here/deck_seed_screen.py" --windows 72 --total 357 "$out" "$empty"); then
    rm -f "$empty"; rm -rf "$out" "$out.log"
    echo "seed $seed: $line"
else
    rm -f "$empty"
    echo "deck_screen: FAIL, seed $seed: $line"
    exit 1
fi
