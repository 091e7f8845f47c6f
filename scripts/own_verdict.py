#!/usr/bin/env python3
# ----------------------------------------------------------------------
# own_verdict.py
# Verdict of the own sign-off checks
# ----------------------------------------------------------------------
#
# scripts/own_verdict.py CONFIG PENDING RESULTS, from scripts/signoff.sh.
#
# RESULTS holds one line per step, "STEP STATUS", with STATUS one of
# pass, fail or open. Only the step "signoff", the sign-off command
# itself, may be open: its verdict was SIGNOFF OPEN, every failing item
# being on the command's own pending rows.
#
# An own step that failed is open when a row of PENDING names it with a
# key own/CONFIG/STEP (fnmatch patterns allowed in both parts), and
# failed otherwise. Such a row says what is missed and by how much; the
# step is still run, and its figures and misses are printed. As for the
# sign-off command's rows, a row under which nothing failed in this run
# must be removed, and one that names the sign-off command's step, or
# is not of the form own/CONFIG/STEP, is an error.
#
# Exit 0 when no step failed and no row is in error, 1 otherwise, 2 when
# the input can't be read. Open steps leave the block not signed off.
import fnmatch
import sys

STATUSES = ("pass", "fail", "open")


def read_results(path):
    """Steps and their status, in order; raises ValueError on any bad line."""
    steps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in STATUSES:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            steps.append((words[0], words[1]))
    if not steps:
        raise ValueError(f"{path}: no step results")
    names = [name for name, _ in steps]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a step is listed twice")
    return steps


def read_own_rows(path):
    """Rows whose key starts with own/, as (key, reason, line number)."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if key.startswith("own/"):
                rows.append((key, reason.strip(), number))
    return rows


def main(argv):
    if len(argv) != 4:
        print("usage: own_verdict.py CONFIG PENDING RESULTS")
        return 2
    config, pending, results = argv[1:]
    try:
        steps = read_results(results)
        rows = read_own_rows(pending)
    except (OSError, ValueError) as error:
        print(f"own verdict: {error}")
        return 2

    errors = []
    parsed = []
    for key, reason, number in rows:
        parts = key.split("/")
        if len(parts) != 3 or not parts[1] or not parts[2]:
            errors.append(f"{pending}:{number}: key {key} is not own/CONFIG/STEP")
            continue
        if not reason:
            errors.append(f"{pending}:{number}: row {key} gives no reason")
        if fnmatch.fnmatchcase(config, parts[1]):
            parsed.append((key, parts[2], number))

    for key, step_pattern, number in parsed:
        if fnmatch.fnmatchcase("signoff", step_pattern):
            errors.append(f"{pending}:{number}: row {key} names the sign-off command's step, "
                          "whose open items are its own rows")

    counts = {"pass": 0, "open": 0, "fail": 0}
    failed_steps = []
    used = set()
    for name, status in steps:
        verdict = status
        note = ""
        if status == "open" and name != "signoff":
            errors.append(f"step {name} is reported open; only the sign-off command's step may be")
            verdict = "fail"
        if status == "fail" and name != "signoff":
            covering = [key for key, pattern, _ in parsed if fnmatch.fnmatchcase(name, pattern)]
            if covering:
                verdict = "open"
                note = f" (signoff/pending row {covering[0]})"
                used.update(covering)
        elif status == "open":
            note = " (SIGNOFF OPEN: the command's own pending rows)"
        counts[verdict] += 1
        if verdict == "fail":
            failed_steps.append(name)
        print(f"own verdict: {name:16s} {verdict}{note}")

    for key, _, number in parsed:
        if key not in used:
            errors.append(f"{pending}:{number}: no step of {config} failed under row {key} "
                          "in this run; the row must be removed")

    for error in errors:
        print(f"own verdict: ERROR {error}")
    failed = counts["fail"] + len(errors)
    print(f"own verdict: {counts['pass']} passed, {counts['open']} open, "
          f"{counts['fail']} failed, {len(errors)} row error(s)")
    if failed:
        print(f"own verdict: FAIL {config}: failed steps: {' '.join(failed_steps) or 'none'}; "
              f"row errors: {len(errors)}")
        return 1
    if counts["open"]:
        print(f"own verdict: OPEN {config} (not signed off): every miss is on the pending list")
        return 0
    print(f"own verdict: PASS {config}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
