#!/usr/bin/env python3
"""Reads make's plan for the finished top and checks which database each level's finish reads.

Runs `make -n -B build/pnt_top/final.odb` (nothing is built) and, for each level, finds the
command of its finish stage and the commands of its post-route ECO rounds. The finish stage
must name its stage on its own command line (FINISH_FROM=STAGE), and STAGE must be the last
ECO round that the same plan makes for that level. A finish that names no stage, names one of
the other level or one that the plan does not make fails, as does a plan without a finish or
an ECO round for a level. Router markers stop only the round that the finish reads, so that
round must carry ECO_FINAL=1 and every earlier round ECO_FINAL=0.

Usage: scripts/check_make_plan.py [--makefile-dir DIR]
"""
import argparse
import re
import subprocess
import sys

LEVELS = ("pnt_layer", "pnt_top")


def plan(directory):
    run = subprocess.run(["make", "-n", "-B", "build/pnt_top/final.odb"], cwd=directory,
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"FAIL make -n exited with {run.returncode}:\n{run.stderr[-2000:]}")
    return run.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--makefile-dir", default=".")
    args = parser.parse_args()
    lines = plan(args.makefile_dir)
    failures = []
    for level in LEVELS:
        mine = [line for line in lines if f"LEVEL={level} " in line]
        finishes = [line for line in mine if "flow/common/finish.tcl" in line]
        ecos = [line for line in mine if "flow/common/eco.tcl" in line]
        if len(finishes) != 1:
            failures.append(f"{level}: {len(finishes)} finish commands in the plan, expected 1")
            continue
        if not ecos:
            failures.append(f"{level}: no post-route ECO round in the plan")
            continue
        rounds = []
        finals = []
        for line in ecos:
            found = re.search(r"\bECO_TO=(\S+)", line)
            rounds.append(found.group(1) if found else "eco")
            found = re.search(r"\bECO_FINAL=(\S+)", line)
            finals.append(found.group(1) if found else None)
        found = re.search(r"\bFINISH_FROM=(\S+)", finishes[0])
        if not found:
            failures.append(f"{level}: the finish command names no stage (FINISH_FROM) of its own")
            continue
        stage = found.group(1)
        if stage != rounds[-1]:
            failures.append(f"{level}: the finish reads build/{level}/{stage}.odb, "
                            f"but the plan's last ECO round of this level writes {rounds[-1]}")
            continue
        expected = ["0"] * (len(rounds) - 1) + ["1"]
        if finals != expected:
            failures.append(f"{level}: ECO rounds {', '.join(rounds)} carry ECO_FINAL "
                            f"{', '.join(str(final) for final in finals)}, expected {', '.join(expected)}")
            continue
        print(f"PASS {level}: finish reads build/{level}/{stage}.odb, "
              f"the last of the ECO rounds {', '.join(rounds)}, the only one that stops on markers")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
