#!/usr/bin/env python3
"""HyperRAM read calibration cases"""

import json
import re
import subprocess
import sys
from pathlib import Path

PASS_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")
RESULT = re.compile(r"^calibrated to (the HyperRAM clock|the 90 degree copy), tap (\d+) of (\d+) ps")


def run_case(binary, case, log_dir):
    arguments = [str(binary), "+verilator+quiet", f"+delay_tap_ps={case['tap_ps']}",
                 f"+strobe_edge_ps={case['strobe_edge_ps']}", f"+dq_lag_ps={case['dq_lag_ps']}",
                 f"+rwds_late_ps={case.get('rwds_late_ps', 0)}"]
    if case["expect"] == "fault":
        arguments.append("+expect_fault")
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return ["time-out after 600 s"]
    (log_dir / f"{case['name']}.log").write_text(output)

    # Every check of the bench must pass
    problems = []
    counts = [PASS_LINE.match(line) for line in output.splitlines()]
    counts = [match for match in counts if match]
    if not counts:
        problems.append("no result line")
    elif int(counts[-1][1]) == 0 or int(counts[-1][2]) != 0:
        problems.append(f"bench reports {counts[-1][0]}")
    problems += [line for line in output.splitlines() if line.startswith("FAIL")]

    # The calibration must end where the case puts it
    if case["expect"] == "read back":
        found = [RESULT.match(line) for line in output.splitlines()]
        found = [match for match in found if match]
        if not found:
            problems.append("no calibration result in the log")
        else:
            phase = "90" if found[0][1] == "the 90 degree copy" else "0"
            tap, tap_ps = int(found[0][2]), int(found[0][3])
            if tap_ps != case["tap_ps"]:
                problems.append(f"delay line ran with {tap_ps} ps taps")
            if (phase, tap) != (case["phase"], case["tap"]):
                problems.append(f"calibrated to phase {phase} tap {tap}, case expects phase "
                                f"{case['phase']} tap {case['tap']}")
    return problems


def main():
    binary, case_file, log_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    log_dir.mkdir(parents=True, exist_ok=True)
    cases = json.loads(case_file.read_text())["cases"]
    failed = 0
    for case in cases:
        print(f"case {case['name']}: {case['title']}, {case['tap_ps']} ps taps", flush=True)
        problems = run_case(binary, case, log_dir)
        for problem in problems:
            print(f"  {problem}")
        print(f"  {'FAIL' if problems else 'PASS'}", flush=True)
        failed += bool(problems)
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed or not cases else 0


if __name__ == "__main__":
    sys.exit(main())
