#!/bin/bash
# Line coverage of rtl/ from the coverage files of a testbench run, against a bar in percent
directory=$1
bar=$2
shopt -s nullglob
files=("$directory"/*.dat)
if [ ${#files[@]} -eq 0 ]; then
  echo "coverage: no coverage files in $directory"
  echo "0 passed, 1 failed"
  exit 1
fi
verilator_coverage --write-info "$directory/coverage.info" "${files[@]}" > "$directory/merge.log" 2>&1 || {
  cat "$directory/merge.log"; echo "0 passed, 1 failed"; exit 1; }
python3 - "$directory/coverage.info" "$bar" <<'PYTHON'
import os, sys
path, bar = sys.argv[1], float(sys.argv[2])
lines = {}
current = None
for text in open(path):
    text = text.strip()
    if text.startswith("SF:"):
        current = os.path.relpath(text[3:], os.getcwd())
        lines.setdefault(current, {})
    elif text.startswith("DA:") and current:
        number, count = text[3:].split(",")[:2]
        entry = lines[current]
        entry[int(number)] = max(entry.get(int(number), 0), int(count))
rtl = {name: entry for name, entry in lines.items() if name.startswith("rtl/")}
if not rtl:
    print("coverage: no rtl/ lines in the coverage data")
    print("0 passed, 1 failed")
    sys.exit(1)
total = sum(len(entry) for entry in rtl.values())
hit = sum(sum(1 for count in entry.values() if count > 0) for entry in rtl.values())
print("%-36s %7s %7s %7s" % ("file", "lines", "hit", "percent"))
for name, entry in sorted(rtl.items(), key=lambda item: sum(1 for c in item[1].values() if c) / max(len(item[1]), 1)):
    covered = sum(1 for count in entry.values() if count > 0)
    print("%-36s %7d %7d %6.1f%%" % (name, len(entry), covered, 100.0 * covered / max(len(entry), 1)))
percent = 100.0 * hit / total
print("rtl/ line coverage %.1f%% (%d of %d lines), bar %.0f%%" % (percent, hit, total, bar))
print("1 passed, 0 failed" if percent >= bar else "0 passed, 1 failed")
sys.exit(0 if percent >= bar else 1)
PYTHON
