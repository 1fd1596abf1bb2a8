#!/usr/bin/env python3
"""Sets a stage's end slacks beside sign-off's, end by end.

usage: timer_compare.py STAGE_ENDS SIGNOFF_DIR REPORT [PATTERN ...]

STAGE_ENDS is the table that flow/end_slacks.tcl writes (mode, corner, max
or min, kind of end, end, slack in ps). SIGNOFF_DIR is a level's sign-off
folder: report.json, and timing/MODE/CORNER/sta.tsv, whose slack lines give
each end's slack in ns. For setup at SS and hold at SS and FF in each mode
that sign-off timed, the report gives the stage's slack minus sign-off's
(positive: the stage reads more slack than sign-off) over the cell, macro
and port ends and over the ends that match each PATTERN (shell style), with
the end where the two lie furthest apart.

It stops with an error on a missing or unread file, on a stage table
written after the sign-off run, on a mode, corner or check
that the stage table lacks, on a sign-off end that the stage did not time,
on a pattern that matches no end, and on tables whose median difference is
over 25 ps, which are not of one layout or not in one unit.
"""
import fnmatch
import os
import statistics
import sys

CHECKS = (("SS", "max"), ("SS", "min"), ("FF", "min"))
KINDS = ("cell", "macro", "port")
MEDIAN_LIMIT_PS = 25.0


def fail(message):
    sys.exit(f"timer_compare: FAIL: {message}")


def worst(table, key, value):
    if key not in table or value[-1] < table[key][-1]:
        table[key] = value


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_stage(path):
    table = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("max", "min") or fields[3] not in KINDS:
            fail(f"{path}:{number}: unread line")
        mode, corner, check, kind, end, slack = fields
        try:
            worst(table, (mode, corner, check, end), (kind, float(slack)))
        except ValueError:
            fail(f"{path}:{number}: unread slack")
    if not table:
        fail(f"{path} holds no end")
    return table


def read_signoff(path):
    table = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in ("max", "min"):
            fail(f"{path}:{number}: unread slack line")
        try:
            worst(table, (fields[1], fields[5]), (float(fields[4]) * 1000.0,))
        except ValueError:
            fail(f"{path}:{number}: unread slack")
    if not table:
        fail(f"{path} holds no slack line")
    return table


def summary(label, pairs):
    if not pairs:
        return f"  {label:<24} {0:>6}"
    differences = [stage - signoff for _, stage, signoff in pairs]
    end, stage, signoff = max(pairs, key=lambda pair: abs(pair[1] - pair[2]))
    return (f"  {label:<24} {len(pairs):>6} {min(differences):>+9.2f} {max(differences):>+9.2f}"
            f" {sum(differences) / len(differences):>+9.2f}   {end} ({stage:.2f} against {signoff:.2f})")


def main():
    if len(sys.argv) < 4:
        fail("usage: timer_compare.py STAGE_ENDS SIGNOFF_DIR REPORT [PATTERN ...]")
    stage_path, folder, report = sys.argv[1:4]
    patterns = sys.argv[4:]
    stage = read_stage(stage_path)
    verdict = os.path.join(folder, "report.json")
    if not os.path.exists(verdict):
        fail(f"{verdict} is missing")
    if os.path.getmtime(stage_path) > os.path.getmtime(verdict):
        fail(f"{stage_path} was written after the sign-off run of {verdict}")
    timing = os.path.join(folder, "timing")
    modes = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name))) \
        if os.path.isdir(timing) else []
    if not modes:
        fail(f"{timing} holds no mode")

    out = [f"Stage timer against sign-off, end by end: {stage_path} and {timing}/MODE/CORNER/sta.tsv",
           "Differences in ps, the stage's slack minus sign-off's; positive reads more slack in the stage.",
           ""]
    matched = {pattern: 0 for pattern in patterns}
    differences = []
    for mode in modes:
        for corner, check in CHECKS:
            signoff = read_signoff(os.path.join(timing, mode, corner, "sta.tsv"))
            ends = {key[3]: value for key, value in stage.items() if key[:3] == (mode, corner, check)}
            name = "setup" if check == "max" else "hold"
            if not ends:
                fail(f"{stage_path} has no {mode} {corner} {name}")
            signoff_ends = {end: value[0] for (kind, end), value in signoff.items() if kind == check}
            missing = sorted(set(signoff_ends) - set(ends))
            if missing:
                fail(f"{mode} {corner} {name}: {len(missing)} sign-off ends not in the stage table,"
                     f" such as {missing[0]}")
            pairs = {kind: [] for kind in KINDS}
            for end, (kind, slack) in sorted(ends.items()):
                if end in signoff_ends:
                    pairs[kind].append((end, slack, signoff_ends[end]))
            both = [pair for kind in KINDS for pair in pairs[kind]]
            differences += [stage_slack - signoff_slack for _, stage_slack, signoff_slack in both]
            out.append(f"{mode} {corner} {name}: {len(both)} ends in both,"
                       f" {len(ends) - len(both)} in the stage alone")
            out.append(f"  {'ends':<24} {'count':>6} {'min':>9} {'max':>9} {'mean':>9}   furthest apart")
            for kind in KINDS:
                out.append(summary(f"{kind} ends", pairs[kind]))
            for pattern in patterns:
                chosen = [pair for pair in both if fnmatch.fnmatchcase(pair[0], pattern)]
                matched[pattern] += len(chosen)
                out.append(summary(pattern, chosen))
            stage_worst = min(both, key=lambda pair: pair[1])
            signoff_worst = min(both, key=lambda pair: pair[2])
            out.append(f"  worst in the stage {stage_worst[0]} {stage_worst[1]:.2f} (sign-off {stage_worst[2]:.2f});"
                       f" worst in sign-off {signoff_worst[0]} {signoff_worst[2]:.2f} (stage {signoff_worst[1]:.2f})")
            out.append("")

    unmatched = [pattern for pattern, count in matched.items() if count == 0]
    if unmatched:
        fail(f"no end matches {', '.join(unmatched)}")
    median = statistics.median(abs(difference) for difference in differences)
    if median > MEDIAN_LIMIT_PS:
        fail(f"the median difference is {median:.2f} ps, over {MEDIAN_LIMIT_PS:.0f} ps")
    with open(report, "w") as handle:
        handle.write("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
