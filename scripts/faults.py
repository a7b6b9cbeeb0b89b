#!/usr/bin/env python3
"""Draw planted faults into faults/table.tsv, and check that the project's checks catch each one.

draw: pick source lines with a seeded generator and give each a fault from a fixed list of
operators. Rows are only ever appended.
check: copy the committed tree once per fault into a work directory, plant the fault there, and
run the row's make targets. A fault is caught when at least one of them fails, and every
target must first pass on an unmodified copy. A fault whose line cannot be found fails.
"""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

COLUMNS = ["id", "kind", "file", "operator", "line", "context", "fault", "checks", "status", "seed"]
REMOVED = "<removed>"
RTL_OPERATORS = ["invert-condition", "swap-operand", "off-by-one", "drop-term", "stuck-at"]
FLOW_OPERATORS = ["io-type", "locate-bank", "frequency", "remove-constraint"]
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
CHECK_TIMEOUT = 1500


# table

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SystemExit("faults: %s has an unexpected header" % path)
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit("faults: %s line %d has %d fields" % (path, number, len(fields)))
            rows.append({k: unescape(v) for k, v in zip(COLUMNS, fields)})
    return rows


def append_rows(path, rows):
    new_file = not os.path.exists(path)
    with open(path, "a") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(escape(row[k]) for k in COLUMNS) + "\n")


# RTL operators, each returning the faulted line or None

def expression_span(line):
    """Start and end of the part of a line that is an expression."""
    code = line.split("//")[0]
    match = re.search(r"\bif\s*\(", code)
    if match:
        depth, start = 0, match.end() - 1
        for index in range(start, len(code)):
            depth += {"(": 1, ")": -1}.get(code[index], 0)
            if depth == 0:
                return start + 1, index
        return None
    match = re.search(r"^\s*assign\s+[^=]+=(?!=)", code) or re.search(r"(?<![<>=!])<=(?!=)", code)
    if match and code.rstrip().endswith(";"):
        return match.end(), len(code.rstrip()) - 1
    return None


def invert_condition(line, rng):
    match = re.search(r"\bif\s*\(", line.split("//")[0])
    span = expression_span(line)
    if not match or not span:
        return None
    start, end = span
    return line[:start] + "!(" + line[start:end] + ")" + line[end:]


OPERAND = r"[A-Za-z_][\w.]*(?:\[[^\]]*\])?|\d+'[bdh][0-9a-fA-F_]+|\d+"


def swap_operand(line, rng):
    span = expression_span(line)
    if not span:
        return None
    start, end = span
    text = line[start:end]
    pattern = re.compile(r"(%s)\s*(-|<=|>=|<(?!<)|>(?!>)|<<|>>)\s*(%s)" % (OPERAND, OPERAND))
    matches = [m for m in pattern.finditer(text) if m.group(1) != m.group(3)]
    if not matches:
        return None
    m = rng.choice(matches)
    swapped = "%s %s %s" % (m.group(3), m.group(2), m.group(1))
    return line[:start] + text[:m.start()] + swapped + text[m.end():] + line[end:]


def off_by_one(line, rng):
    span = expression_span(line)
    if not span:
        return None
    start, end = span
    text = line[start:end]
    matches = [m for m in re.finditer(r"(?<![\w'.])(\d+)'d(\d+)\b|(?<![\w'.\[:])(\d+)(?![\w'.:\]])", text)]
    if not matches:
        return None
    m = rng.choice(matches)
    step = rng.choice([1, -1])
    value = int(m.group(2) if m.group(2) is not None else m.group(3))
    value = value + step if value + step >= 0 else value + 1
    new = "%s'd%d" % (m.group(1), value) if m.group(2) is not None else str(value)
    return line[:start] + text[:m.start()] + new + text[m.end():] + line[end:]


def drop_term(line, rng):
    span = expression_span(line)
    if not span:
        return None
    start, end = span
    text = line[start:end]
    term = r"(?:!?\(?%s\)?)" % OPERAND
    matches = list(re.finditer(r"\s*(&&|\|\||\||&|\+|\^)\s*(%s)" % term, text))
    matches = [m for m in matches if m.start() > 0]
    if not matches:
        return None
    m = rng.choice(matches)
    dropped = text[:m.start()] + text[m.end():]
    if dropped.count("(") != dropped.count(")"):
        return None
    return line[:start] + dropped + line[end:]


def stuck_at(line, rng):
    code = line.split("//")[0]
    if re.search(r"\bif\s*\(", code):
        return None
    span = expression_span(line)
    if not span:
        return None
    start, end = span
    value = rng.choice(["'0", "'1"])
    return line[:start] + " " + value + line[end:]


RTL_APPLY = {
    "invert-condition": invert_condition,
    "swap-operand": swap_operand,
    "off-by-one": off_by_one,
    "drop-term": drop_term,
    "stuck-at": stuck_at,
}


# constraint operators

def load_sites():
    with open(IODB) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    return {pin: metadata[(p["row"], p["col"], p["pio"])]["bank"]
            for pin, p in database["packages"]["CABGA554"].items()}


def flow_operators(line):
    operators = []
    if re.match(r"\s*IOBUF PORT", line):
        operators += ["io-type", "remove-constraint"]
    if re.match(r"\s*LOCATE COMP", line):
        operators += ["locate-bank", "remove-constraint"]
    if re.match(r"\s*FREQUENCY PORT", line):
        operators += ["frequency", "remove-constraint"]
    return operators


def flow_fault(line, operator, rng, sites, used_sites):
    if operator == "remove-constraint":
        return REMOVED
    if operator == "io-type":
        current = re.search(r"IO_TYPE=(\w+)", line).group(1)
        other = rng.choice([t for t in ("LVCMOS33", "LVCMOS25", "LVCMOS18") if t != current])
        return line.replace("IO_TYPE=" + current, "IO_TYPE=" + other)
    if operator == "locate-bank":
        site = re.search(r'SITE "(\w+)"', line).group(1)
        bank = sites[site]
        free = sorted(p for p, b in sites.items() if b not in (bank, 8) and p not in used_sites)
        return line.replace('SITE "%s"' % site, 'SITE "%s"' % rng.choice(free))
    if operator == "frequency":
        mhz = float(re.search(r"([0-9.]+) MHZ", line).group(1))
        new = rng.choice([mhz * 0.5, mhz * 0.8, mhz * 1.25])
        return re.sub(r"[0-9.]+ MHZ", "%g MHZ" % new, line)
    return None


# drawing

def previous_code(lines, index):
    for back in range(index - 1, -1, -1):
        if lines[back].strip():
            return lines[back].strip()
    return ""


def draw(args):
    rows = read_table(args.table)
    rng = random.Random(args.seed)
    taken = {(r["file"], r["line"]) for r in rows}
    candidates = []
    sites = load_sites() if args.kind == "flow" else None
    used_sites = set()
    for path in args.files:
        lines = open(path).read().splitlines()
        for index, line in enumerate(lines):
            stripped = line.strip()
            if args.kind == "flow":
                match = re.search(r'SITE "(\w+)"', line)
                if match:
                    used_sites.add(match.group(1))
            if not stripped or stripped.startswith(("//", "#")) or (path, stripped) in taken:
                continue
            if sum(1 for other in lines if other.strip() == stripped) > 1 and \
                    sum(1 for i, other in enumerate(lines)
                        if other.strip() == stripped and previous_code(lines, i) ==
                        previous_code(lines, index)) > 1:
                continue
            candidates.append((path, index, lines))

    added = []
    attempts = 0
    while len(added) < args.count and candidates and attempts < 10000:
        attempts += 1
        path, index, lines = candidates.pop(rng.randrange(len(candidates)))
        line = lines[index]
        if args.kind == "rtl":
            operators = RTL_OPERATORS[:]
            rng.shuffle(operators)
            fault = None
            for operator in operators:
                fault = RTL_APPLY[operator](line, rng)
                if fault is not None and fault.strip() != line.strip():
                    break
                fault = None
            if fault is None:
                continue
            checks = args.checks or "lint,tb-short"
        else:
            operators = flow_operators(line)
            if not operators:
                continue
            operator = rng.choice(operators)
            fault = flow_fault(line, operator, rng, sites, used_sites)
            checks = args.checks or "pins"
        number = len(rows) + len(added) + 1
        added.append({
            "id": "F%03d" % number, "kind": args.kind, "file": path, "operator": operator,
            "line": line.strip(), "context": previous_code(lines, index),
            "fault": fault.strip() if fault != REMOVED else REMOVED,
            "checks": checks, "status": "active", "seed": str(args.seed),
        })
    if len(added) < args.count:
        raise SystemExit("faults: only %d of %d faults could be drawn" % (len(added), args.count))
    append_rows(args.table, added)
    for row in added:
        print("%s %s %s:%s\n    - %s\n    + %s" % (row["id"], row["operator"], row["file"],
                                               row["checks"], row["line"], row["fault"]))
    return 0


# planting and checking

def copy_tree(root, target):
    """Copy of the committed tree at HEAD, so uncommitted edits never leak into a check."""
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    archive = subprocess.run(["git", "archive", "--format=tar", "HEAD"], cwd=root, check=True,
                             capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", target], input=archive, check=True)


def plant(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return "file %s is gone" % row["file"]
    lines = open(path).read().split("\n")
    matches = [i for i, line in enumerate(lines) if line.strip() == row["line"]]
    if len(matches) > 1:
        matches = [i for i in matches if previous_code(lines, i) == row["context"]]
    if len(matches) != 1:
        return "line '%s' found %d times in %s" % (row["line"], len(matches), row["file"])
    index = matches[0]
    if row["fault"] == REMOVED:
        del lines[index]
    else:
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["fault"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run_checks(tree, checks, log_dir, label):
    results = {}
    for check in checks:
        log_path = os.path.join(log_dir, "%s-%s.log" % (label, check))
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(["make", "--no-print-directory", "-C", tree, check],
                                        stdout=log, stderr=subprocess.STDOUT,
                                        timeout=CHECK_TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                status = -1
        results[check] = status == 0
    return results


def closing_count(log_path):
    """The last 'N passed, N failed' line of a check's log, or its exit."""
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError:
        return "no log"
    for line in reversed(lines):
        if re.search(r"\d+ passed, \d+ failed", line):
            return line.strip()
    return "no count" if lines else "empty log"


def check(args):
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], check=True,
                          capture_output=True, text=True).stdout.strip()
    rows = [r for r in read_table(args.table) if r["status"] == "active"]
    if args.ids:
        rows = [r for r in rows if r["id"] in args.ids]
    if not rows:
        print("faults: no active faults in %s" % args.table)
        return 1
    kinds = {r["kind"] for r in rows}
    if not args.ids and not ({"rtl", "flow"} <= kinds and sum(r["kind"] == "rtl" for r in rows) >= 3):
        print("faults: the table needs at least three rtl faults and one flow fault")
        return 1

    work = os.path.abspath(args.work)
    log_dir = os.path.join(work, "logs")
    os.makedirs(log_dir, exist_ok=True)
    checks = sorted({c for r in rows for c in r["checks"].split(",")})

    # the checks must pass on the design as it is
    baseline_tree = os.path.join(work, "baseline")
    copy_tree(root, baseline_tree)

    def one_fault(row):
        tree = os.path.join(work, row["id"])
        copy_tree(root, tree)
        problem = plant(tree, row)
        if problem:
            return row, None, problem
        return row, run_checks(tree, row["checks"].split(","), log_dir, row["id"]), None

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        baseline_future = pool.submit(run_checks, baseline_tree, checks, log_dir, "baseline")
        futures = [pool.submit(one_fault, row) for row in rows]
        baseline = baseline_future.result()
        outcomes = [f.result() for f in futures]

    for name in checks:
        print("baseline %-10s %s" % (name, "pass" if baseline[name] else "FAIL, cannot judge faults"))

    caught_count = 0
    for row, results, problem in outcomes:
        if problem:
            verdict = "NOT PLANTED (%s)" % problem
        else:
            catchers = [c for c, ok in results.items() if not ok and baseline[c]]
            if catchers:
                verdict = "caught by %s" % ",".join(catchers)
                caught_count += 1
            elif any(not baseline[c] for c in results):
                verdict = "NOT JUDGED (%s fails unplanted)" % ",".join(c for c in results if not baseline[c])
            else:
                verdict = "MISSED"
        print("%s %-6s %-18s %-34s %s" % (row["id"], row["kind"], row["operator"], row["file"], verdict))
        if not problem:
            for name in results:
                print("    %-10s planted: %s, unplanted: %s" % (
                    name, closing_count(os.path.join(log_dir, "%s-%s.log" % (row["id"], name))),
                    closing_count(os.path.join(log_dir, "baseline-%s.log" % name))))
    missed = len(rows) - caught_count
    print("faults: %d caught, %d missed" % (caught_count, missed))
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--table", required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--kind", choices=["rtl", "flow"], required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--checks", help="comma-separated make targets")
    draw_parser.add_argument("files", nargs="+")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--table", required=True)
    check_parser.add_argument("--work", required=True)
    check_parser.add_argument("--jobs", type=int, default=int(os.environ.get("ACKF_JOBS", "2")))
    check_parser.add_argument("--ids", nargs="*")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else check(args)


if __name__ == "__main__":
    sys.exit(main())
