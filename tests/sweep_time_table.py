#!/usr/bin/env python3
"""Table of the sweep-time runs: for every timed band of every case, the bound of the specification's Throughput
section, the cycle at which the band's last record left and the slack. With --strips, also each strip's passes from
the cycle trace beside their terms of the sweep estimate S, from the reference model.

A case whose log is missing, holds no result line, or leaves a timed band without a measurement is an error, and
so is a line of the trace or of the notes that the script cannot read."""
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

TIMED = re.compile(r"^NOTE band timed from line (\d+): last record (\d+) cycles after that line, bound (\d+)$")
TRACE = re.compile(r"^TRACE band (\d+) strip (\d) (backward|forward) cycles (\d+) (.*)$")
FIELD = re.compile(r"(\w+) ([\d/]+)")


def read_info(path):
    bounds = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "sweep":
                bounds.append((int(words[1]), int(words[2])))
    return bounds


def read_log(path):
    timed, trace, result, problems = [], [], None, []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("NOTE band timed"):
                match = TIMED.match(line)
                if not match:
                    problems.append("unread line: %s" % line)
                    continue
                timed.append(tuple(int(value) for value in match.groups()))
            elif line.startswith("TRACE"):
                match = TRACE.match(line)
                if not match:
                    problems.append("unread line: %s" % line)
                    continue
                fields = dict(FIELD.findall(match.group(5)))
                trace.append((int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4)), fields))
            elif line.startswith("BENCH "):
                result = line
    return timed, trace, result, problems


def strip_terms(case, directory):
    """Each band's terms of S for each strip and pass, from the reference model run on the case's stimulus."""
    sys.path.insert(0, HERE)
    import sweep_time_cases  # noqa: E402
    from reference import ModelRun  # noqa: E402
    items = sweep_time_cases.CASES[case]()
    run = ModelRun(items)
    terms = []
    for band, result in zip(run.bands, run.sweeps):
        reads = (len(band.segments) + 1) // 2
        terms.append([(max(reads, 2 * max(load[1:])) + 8, max(reads + 8, 2 * load[0]) + 8, load)
                      for load in result.strip_load])
    return terms


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("logs", help="folder with one CASE.log for each case")
    parser.add_argument("--cases", default=os.path.join(HERE, "cases", "sweep_time"))
    parser.add_argument("--strips", action="store_true", help="print each strip's passes beside their terms of S")
    arguments = parser.parse_args()

    names = sorted(name[:-5] for name in os.listdir(arguments.cases) if name.endswith(".info"))
    if not names:
        print("ERROR no case in %s" % arguments.cases)
        return 1
    errors = 0
    print("%-24s %6s %7s %9s %7s  %s" % ("case", "line", "bound", "measured", "slack", "run"))
    for name in names:
        bounds = read_info(os.path.join(arguments.cases, name + ".info"))
        log = os.path.join(arguments.logs, name + ".log")
        if not os.path.exists(log):
            print("ERROR %s: no log %s" % (name, log))
            errors += 1
            continue
        timed, trace, result, problems = read_log(log)
        for problem in problems:
            print("ERROR %s: %s" % (name, problem))
        errors += len(problems)
        if result is None:
            print("ERROR %s: no BENCH line in %s" % (name, log))
            errors += 1
        measured = {line: (cycles, bound) for line, cycles, bound in timed}
        for line, bound in bounds:
            if line not in measured:
                print("ERROR %s: the band timed from line %d has no measurement" % (name, line))
                errors += 1
                continue
            cycles, logged_bound = measured[line]
            if logged_bound != bound:
                print("ERROR %s: line %d bound %d in the log, %d in the case" % (name, line, logged_bound, bound))
                errors += 1
            print("%-24s %6d %7d %9d %7d  %s" % (name, line, bound, cycles, bound - cycles,
                                                  "pass" if cycles <= bound else "LATE"))
        if result != "BENCH PASS":
            errors += 1
        if arguments.strips and trace:
            terms = strip_terms(name, arguments.cases)
            print("  %-4s %-5s %-8s %6s %6s  %s" % ("band", "strip", "pass", "term", "cycles", "trace"))
            for band, strip, direction, cycles, fields in trace:
                if band >= len(terms):
                    continue
                backward, forward, load = terms[band][strip]
                term = backward if direction == "backward" else forward
                print("  %-4d %-5d %-8s %6d %6d  loads %s; %s" % (
                    band, strip, direction, term, cycles, "/".join(str(value) for value in load),
                    " ".join("%s %s" % item for item in fields.items())))
    print("%d cases, %s" % (len(names), "all pass" if errors == 0 else "%d errors or late runs" % errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
