#!/usr/bin/env bash
# DRC draws of the change's windows

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "drc_draws: FAIL: $*"
    exit 1
}

config=""
jobs=8
out=build/signoff/eco_drc
touched=""
seeds=()
while [ $# -gt 0 ]; do
    case "$1" in
    --config) config=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --touched) touched=$2; shift 2 ;;
    *) seeds+=("$1"); shift ;;
    esac
done
[ -f "$config" ] || fail "no configuration given"
[ -f "$touched" ] || fail "no list of touched windows"
[ "${#seeds[@]}" -gt 0 ] || fail "no seeds given"
python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2>/dev/null || fail "$python has no klayout module"

# Run each draw in a folder of its own
mkdir -p "$out"
for seed in "${seeds[@]}"; do
    folder=$out/seed_$seed
    echo "drc_draws: seed $seed into $folder"
    signoff run "$config" --only drc --seed "$seed" -j "$jobs" --out "$folder" > "$out/seed_$seed.log" 2>&1
    grep -E '^(PASS|FAIL|ERROR) +drc' "$out/seed_$seed.log" || fail "seed $seed gave no drc verdict, see $out/seed_$seed.log"
done

# Find the window of each drawn GDS, and hold the draws to the touched windows
"$python" - "$out" "$touched" "${seeds[@]}" <<'PYTHON'
import glob, json, os, sys
import klayout.db as db

out, touched_path, seeds = sys.argv[1], sys.argv[2], sys.argv[3:]
touched = {tuple(map(int, line.split())) for line in open(touched_path) if line.strip()}
drawn = {}
violations = 0
stock = 0
failed = []
for seed in seeds:
    folder = os.path.join(out, f"seed_{seed}")
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report["checks"]["drc"]
    if check["status"] != "pass":
        failed.append(seed)
    figures = check.get("figures", {})
    if "drc_violations" not in figures:
        print(f"drc_draws: FAIL: seed {seed} gave no drc_violations figure")
        sys.exit(1)
    violations += int(figures["drc_violations"]["value"])
    stock += int(figures.get("drc_stock_markers", {}).get("value", 0))
    windows = set()
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        box = db.DBox()
        for layer in layout.layer_indexes():
            part = layout.top_cell().dbbox_per_layer(layer)
            if not part.empty() and part.width() < 14 and part.height() < 14:
                box += part
        if box.empty():
            print(f"drc_draws: FAIL: {path} has no window box")
            sys.exit(1)
        windows.add((int(box.center().x // 10), int(box.center().y // 10)))
    if not windows:
        print(f"drc_draws: FAIL: seed {seed} left no window GDS in {folder}/drc")
        sys.exit(1)
    drawn[seed] = windows
    print(f"drc_draws: seed {seed}: {check['status']}, {len(windows)} windows, {len(windows & touched)} of them touched")
reached = set().union(*drawn.values()) & touched
missed = sorted(touched - reached)
print(f"drc_draws: {len(reached)} of {len(touched)} touched windows drawn by {len(seeds)} seeds, "
      f"{violations} violations ({stock} markers in rules that stock blocks break too, not judged)")
if missed:
    print("drc_draws: touched windows that no draw reached: " + " ".join(f"({column},{row})" for column, row in missed))
with open(os.path.join(out, "draws.json"), "w") as handle:
    json.dump({seed: sorted(windows) for seed, windows in drawn.items()}, handle)
if failed:
    print(f"drc_draws: FAIL: drc failed for seeds {' '.join(failed)}")
    sys.exit(1)
print("drc_draws: PASS, every draw clean")
PYTHON
