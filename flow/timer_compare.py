#!/usr/bin/env python3
"""Sets a stage's end slacks beside sign-off's, end by end.

usage: timer_compare.py STAGE_ENDS SIGNOFF_TIMING_DIR REPORT [PATTERN ...]

STAGE_ENDS is the table that flow/end_slacks.tcl writes (mode, corner, max
or min, end, slack in ps). SIGNOFF_TIMING_DIR holds the sign-off command's
timing folders, MODE/CORNER/sta.tsv, whose slack lines give each end's slack
in ns. For every mode, corner and check of the stage's table, the report
gives the ends found in both, and the stage's slack minus sign-off's
(positive: the stage reads more slack than sign-off) over the register ends,
the port ends and the ends that match each PATTERN (shell style), with the
end where the two lie furthest apart. A missing file, an unread line or a
mode, corner and check with no end in common stops it with an error.
"""
import fnmatch
import os
import sys


def fail(message):
    sys.exit(f"timer_compare: {message}")


def worst(table, key, slack):
    if key not in table or slack < table[key]:
        table[key] = slack


def read_stage(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in ("max", "min"):
            fail(f"{path}:{number}: unread line")
        mode, corner, check, end, slack = fields
        try:
            worst(table, (mode, corner, check, end), float(slack))
        except ValueError:
            fail(f"{path}:{number}: unread slack")
    if not table:
        fail(f"{path} holds no end")
    return table


def read_signoff(folder, mode, corner):
    path = os.path.join(folder, mode, corner, "sta.tsv")
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in ("max", "min"):
            fail(f"{path}:{number}: unread slack line")
        try:
            worst(table, (fields[1], fields[5]), float(fields[4]) * 1000.0)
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
        fail(__doc__.strip().splitlines()[2])
    stage_path, folder, report = sys.argv[1:4]
    patterns = sys.argv[4:]
    stage = read_stage(stage_path)
    out = [f"Stage timer against sign-off, end by end: {stage_path} and {folder}/MODE/CORNER/sta.tsv",
           "Differences in ps, the stage's slack minus sign-off's; positive reads more slack in the stage.",
           ""]
    for mode, corner, check in sorted({key[:3] for key in stage}):
        signoff = read_signoff(folder, mode, corner)
        pairs = []
        only_stage = 0
        for (m, c, k, end), slack in sorted(stage.items()):
            if (m, c, k) != (mode, corner, check):
                continue
            if (check, end) in signoff:
                pairs.append((end, slack, signoff[(check, end)]))
            else:
                only_stage += 1
        ends_signoff = sum(1 for key in signoff if key[0] == check)
        if not pairs:
            fail(f"{mode} {corner} {check}: no end in both")
        name = "setup" if check == "max" else "hold"
        out.append(f"{mode} {corner} {name}: {len(pairs)} ends in both, {only_stage} in the stage alone,"
                   f" {ends_signoff - len(pairs)} in sign-off alone")
        out.append(f"  {'ends':<24} {'count':>6} {'min':>9} {'max':>9} {'mean':>9}   furthest apart")
        registers = [pair for pair in pairs if "/" in pair[0]]
        ports = [pair for pair in pairs if "/" not in pair[0]]
        out.append(summary("register ends", registers))
        out.append(summary("port ends", ports))
        for pattern in patterns:
            out.append(summary(pattern, [pair for pair in pairs if fnmatch.fnmatchcase(pair[0], pattern)]))
        stage_worst = min(pairs, key=lambda pair: pair[1])
        signoff_worst = min(pairs, key=lambda pair: pair[2])
        out.append(f"  worst in the stage {stage_worst[0]} {stage_worst[1]:.2f} (sign-off {stage_worst[2]:.2f});"
                   f" worst in sign-off {signoff_worst[0]} {signoff_worst[2]:.2f} (stage {signoff_worst[1]:.2f})")
        out.append("")
    with open(report, "w") as handle:
        handle.write("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
