#!/usr/bin/env python3
"""Prove a mutated copy of the RTL equivalent to the RTL, or find where it differs."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# ABC commands per setup. The score miter needs signal correspondence and
# interpolation, and takes minutes under dprove's default sequence.
RECIPES = {
    "score": "scorr; dc2; int",
    "handshake": "dprove",
}


def run(command, log, env, deadline):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise subprocess.TimeoutExpired(command, 0)
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=remaining).returncode
        except FileNotFoundError:
            out.write(f"{command[0]} not found\n")
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--item", required=True, help="name in the PASS or FAIL line")
    parser.add_argument("--setup", required=True, choices=sorted(RECIPES))
    parser.add_argument("--mutation", required=True)
    parser.add_argument("--assume", action="append", default=[], help="miter define that adds an assumption")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=300)
    args = parser.parse_args()

    item = f"mutants/{args.item}"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    mutant = work / "mutant.sv"
    model = work / "miter.aig"
    for stale in (mutant, model, work / "model.log", work / "abc.log"):
        stale.unlink(missing_ok=True)
    start = time.monotonic()
    deadline = start + args.timeout

    def stop(verdict, text):
        print(f"{verdict} {item}: {text} ({time.monotonic() - start:.0f} s)")
        sys.exit(0 if verdict == "PASS" else 1)

    # Mutated copy
    mutate = [sys.executable, str(HERE / "mutate.py"), "--rtl", os.path.relpath(HERE.parent.parent / "rtl"),
              "--out", str(mutant), args.mutation]
    if subprocess.run(mutate).returncode != 0:
        stop("ERROR", "the mutation does not apply to the RTL")

    # Miter model
    # Yosys spreads its opt passes over every core unless it is told not to.
    env = dict(os.environ, PSET_SETUP=args.setup, PSET_MUTANT=str(mutant), PSET_OUT=str(model),
               PSET_DEFINES=" ".join(args.assume), YOSYS_MAX_THREADS="1")
    try:
        status = run(["yosys", "-c", str(HERE / "model.tcl")], work / "model.log", env, deadline)
    except subprocess.TimeoutExpired:
        stop("UNDECIDED", f"time-out after {args.timeout:.0f} s in the model build")
    if status != 0 or not model.exists():
        stop("ERROR", f"the model build failed, see {work / 'model.log'}")

    # One property, the miter's compare, and at least the reset assumption
    header = model.open("rb").readline().split()
    if len(header) < 8 or int(header[6]) != 1 or int(header[7]) < 1:
        stop("ERROR", f"expected one property and its assumptions, the model has {b' '.join(header).decode()}")

    # Proof
    recipe = RECIPES[args.setup]
    abc_log = work / "abc.log"
    try:
        status = run(["yosys-abc", "-c", f"read_aiger {model}; fold; strash; {recipe}"], abc_log, None, deadline)
    except subprocess.TimeoutExpired:
        stop("UNDECIDED", f"time-out after {args.timeout:.0f} s")
    if status != 0:
        stop("ERROR", f"ABC stopped with status {status}, see {abc_log}")
    text = abc_log.read_text()
    failed = re.search(r"^Output 0 of miter .* was asserted in frame (\d+)", text, re.M)
    if failed:
        stop("FAIL", f"{args.mutation} differs from the RTL in solver step {failed.group(1)}")
    if re.search(r"^(Property proved|Networks are equivalent)", text, re.M):
        stop("PASS", f"{args.mutation} proved equivalent by '{recipe}'")
    stop("UNDECIDED", f"no verdict from '{recipe}', see {abc_log}")


if __name__ == "__main__":
    main()
