#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_summary.py
# Summary of the steps of make signoff
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$", re.M)


# Own rows of the pending list: keys without a colon, each with its reason.
# A missing file lists nothing; a file that cannot be read fails the run.
def read_pending(path):
    if not os.path.exists(path):
        return {}, None
    rows = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                words = text.split(None, 1)
                if len(words) < 2:
                    return {}, f"{path}:{number}: row without a reason: {text}"
                if ":" not in words[0]:
                    rows[words[0]] = words[1]
    except (OSError, UnicodeDecodeError) as error:
        return {}, f"{path}: {error}"
    return rows, None


def read_step(folder, key):
    log = os.path.join(folder, f"{key}.log")
    status = os.path.join(folder, f"{key}.status")
    if not os.path.isfile(log) or not os.path.isfile(status):
        return None, "", "no log or exit status: the step did not run to its end"
    try:
        with open(status) as handle:
            code = int(handle.read().strip())
        with open(log, errors="replace") as handle:
            text = handle.read()
    except (OSError, ValueError) as error:
        return None, "", f"step record not read: {error}"
    return code, text, ""


# The last pass line of a step that passed, the first failure line of one
# that failed.
def result_line(text, code):
    lines = text.splitlines()
    failed = [line for line in lines if re.search(r"\bFAIL\b", line)]
    passed = [line for line in lines if re.search(r"\bPASS\b", line)]
    if code == 0:
        return passed[-1].strip() if passed else ""
    return failed[0].strip() if failed else ""


parser = argparse.ArgumentParser()
parser.add_argument("--steps", required=True, help="folder of the step logs")
parser.add_argument("--pending", required=True, help="open items of the project")
parser.add_argument("--keys", nargs="+", required=True, help="steps in order")
parser.add_argument("--signoff-keys", nargs="+", default=["signoff"], help="steps that run the sign-off command")
parser.add_argument("--partial", action="store_true", help="the sign-offs ran with --only")
parser.add_argument("--left-out", nargs="+", default=[], help="steps of configurations that were not asked for")
arguments = parser.parse_args()

pending, pending_error = read_pending(arguments.pending)
lines = []
misses = []
for key in arguments.keys:
    code, text, problem = read_step(arguments.steps, key)
    if code is None:
        lines.append((key, "FAIL", problem))
        misses.append(key)
        continue

    # Sign-off: the verdict line and the exit status must agree
    if key in arguments.signoff_keys:
        verdicts = VERDICT.findall(text)
        verdict = verdicts[-1] if verdicts else None
        shown = next((line for line in reversed(text.splitlines()) if line.startswith("SIGNOFF ")),
                     f"no verdict, exit status {code}")
        if verdict == "PASS" and code == 0:
            lines.append((key, "PASS", shown))
        elif verdict == "OPEN" and code == 0:
            lines.append((key, "LISTED", shown))
        elif verdict == "PARTIAL" and code == 0 and arguments.partial:
            lines.append((key, "PARTIAL", shown + " (--only, no sign-off)"))
        else:
            lines.append((key, "FAIL", f"{shown}, exit status {code}"))
            misses.append(key)
        continue

    # Own checks and build steps
    shown = result_line(text, code) or f"exit status {code}"
    if code == 0 and key in pending:
        lines.append((key, "FAIL", f"passed, but {arguments.pending} still lists it: remove the row"))
        misses.append(key)
    elif code == 0:
        lines.append((key, "PASS", shown))
    elif key in pending:
        lines.append((key, "LISTED", f"{shown}; pending: {pending[key]}"))
    else:
        lines.append((key, "FAIL", shown))
        misses.append(key)

# A pending row of a configuration that was left out is shown, not judged
for key in sorted(set(pending) - set(arguments.keys)):
    if key in arguments.left_out:
        lines.append((key, "NOT RUN", f"configuration not asked for; pending: {pending[key]}"))
        continue
    lines.append((key, "FAIL", f"{arguments.pending} lists a key that no step has"))
    misses.append(key)
if pending_error:
    lines.append(("pending", "FAIL", pending_error))
    misses.append("pending")

print(f"make signoff summary ({arguments.steps})")
for key, result, text in lines:
    print(f"  {key:22} {result:8} {text[:160]}")
if misses:
    print(f"make signoff: FAIL {' '.join(misses)}, which {arguments.pending} does not list")
    sys.exit(1)
if arguments.left_out:
    print(f"make signoff: PASS every step that ran passed or is listed in {arguments.pending}; "
          f"{len(arguments.left_out)} steps of configurations not asked for did not run")
    sys.exit(0)
print(f"make signoff: PASS every step passed or is listed in {arguments.pending}")
