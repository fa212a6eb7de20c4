#!/usr/bin/env python3
"""No unknown control output after both resets, in a four-state simulation from X, and a
defined answer to a counter read after them."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

NAME = "reset_x"
OUTPUTS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_error", "ring_out_valid")
RESULT = re.compile(r"^XSTATE (\w+) samples (\d+) unknown (\d+)(?: first ([0-9.]+) ns)?$")
DONE = re.compile(r"^XSTATE done after (\d+) idle cycles$")
ANSWER = re.compile(r"^XSTATE answer (?:none|([01]) (\d+) cycles ([0-9a-fA-FxXzZ]{16}))$")
NODE_ID = 5


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("VIEW", "COMMAND", "LOG"),
                        help="a view of the design, the shell command that simulates it and its log")
    parser.add_argument("--require", nargs="*", default=[], help="inputs that must exist")
    arguments = parser.parse_args()

    for path in arguments.require:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    problems = []
    for view, command, log_path in arguments.run:
        Path(log_path).parent.mkdir(parents=True, exist_ok=True)
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
        lines = [line.strip() for line in Path(log_path).read_text(errors="replace").splitlines()]
        results = {}
        idle = None
        answer = None
        for line in lines:
            match = ANSWER.match(line)
            if match:
                answer = match.groups()
            match = RESULT.match(line)
            if match:
                results[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            match = DONE.match(line)
            if match:
                idle = int(match.group(1))
        if status != 0 or idle is None:
            problems.append(f"the {view} simulation ended with code {status} and no result, see {log_path}")
            continue

        print(f"{view}: both resets held 20 ring_clk cycles, then {idle} idle clk cycles ({log_path})")
        if answer is None:
            problems.append(f"{view}: no line on the answer to the counter read")
        elif answer[0] is None:
            problems.append(f"{view}: the counter read after the resets got no answer within 40 ring_clk cycles")
        elif answer[0] != "1":
            problems.append(f"{view}: the answer to the counter read has unknown bits ({answer[2]})")
        else:
            word = int(answer[2], 16)
            expected = (NODE_ID << 58) | (2 << 56) | (3 << 46)
            print(f"counter read answered after {answer[1]} ring_clk cycles with {answer[2]}")
            if word != expected:
                problems.append(f"{view}: the counter read was answered with {answer[2]}, not {expected:016x}")
        print(f"{'output':<16} {'samples':>8} {'unknown':>8}  first unknown")
        for output in OUTPUTS:
            if output not in results:
                problems.append(f"{view}: no result for {output}")
                continue
            samples, unknown, first = results[output]
            print(f"{output:<16} {samples:>8} {unknown:>8}  {first + ' ns' if first else '-'}")
            if samples == 0:
                problems.append(f"{view}: {output} was never sampled")
            elif unknown:
                problems.append(f"{view}: {output} is unknown in {unknown} of {samples} samples from {first} ns")

    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        fail("; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else ""))
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
