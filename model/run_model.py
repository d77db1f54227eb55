#!/usr/bin/env python3
import argparse
import os
import sys

from reference import STAGES, ModelRun
from stimulus import read_program
from sweep import DEFAULT_LIST_ENTRIES

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def case_path(name):
    if os.path.exists(name):
        return name
    return os.path.join(CASE_DIRECTORY, name + ".stim.hex")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case name in tests/cases, or a path to a .stim.hex file")
    parser.add_argument("--stage", choices=STAGES, default="records")
    parser.add_argument("--list-entries", type=int, default=DEFAULT_LIST_ENTRIES)
    parser.add_argument("--summary", action="store_true", help="print counts and estimates instead")
    arguments = parser.parse_args()

    run = ModelRun(read_program(case_path(arguments.case)), arguments.list_entries)
    if arguments.summary:
        records = run.records()
        print("lines %d" % len(run.stream.lines))
        print("bands %d" % len(run.bands))
        print("segments %d" % sum(len(band.segments) for band in run.bands))
        print("records %d" % len(records))
        print("defects %d" % sum(1 for word in records if word >> 62 == 0))
        print("list_peak %s" % " ".join(str(max(result.list_peak[k] for result in run.sweeps)) for k in range(4)))
        print("queue_peak %d" % run.queue_peak())
        print("sweep_cycles_max %d" % max(run.sweep_cycles(), default=0))
        print("cycles %d" % run.total_cycles())
        return 0

    sys.stdout.write("// %s stage of %s\n" % (arguments.stage, os.path.basename(arguments.case)))
    for line in run.stage_lines(arguments.stage):
        sys.stdout.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
