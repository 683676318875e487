#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_mutants.py
# Release 1.1 mutants of SWEEP_EMPTY against the testbench
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ECO_SOURCE = "build/eco/src"
RUN_TIMEOUT_S = 300


def fail(message):
    print(f"eco_mutants: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The simulator and its options come from the tools' make include, so that
# this script names no tool.
def simulator_command(file_list, top):
    rule = "print:\n\t@echo '$(call SIM_FOUR_STATE,%s,%s)'\n" % (file_list, top)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "print"],
                            input=rule, capture_output=True, text=True)
    command = result.stdout.split()
    if result.returncode != 0 or not command:
        fail(f"SIM_FOUR_STATE not expanded from tools/tools.mk: {result.stderr.strip()}")
    return command


def bench_runs(design):
    runs = design["bench"]["plusargs"]
    if not runs:
        fail("the design file lists no bench runs")
    period = design["clocks"][0]["period_ns"]
    return [run.split() + [f"+period_ns={period}"] for run in runs]


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs if not arg.startswith("+period_ns="))


# -----------------------------------------------------------------------------
# Scratch copies
# -----------------------------------------------------------------------------

def make_copy(design, folder, patch, cell_models):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for part in ("rtl", "tb"):
        shutil.copytree(pathlib.Path(ECO_SOURCE) / part, folder / part)

    if patch is not None:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-d", str(folder), "-p1", "--fuzz=0", "--batch", "--forward",
                                     "--no-backup-if-mismatch"], stdin=stream, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")

    files = []
    for path in design["files"] + cell_models + design["bench"]["files"]:
        if path.startswith(ECO_SOURCE + "/"):
            path = str(folder / path[len(ECO_SOURCE) + 1:])
        files.append(path)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    return file_list


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run catches a mutant when the testbench reports a failure or the run
# hangs. A failed assertion inside the RTL does not count as a catch, since
# the sign-off mutants leave assertions out, but it fails the unmutated copy.
# A run with no verdict at all (a compile error, say) stops the script.
def simulate(command, plusargs, log):
    started = time.time()
    try:
        result = subprocess.run(command + plusargs, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nrun timed out\n"
        status = None
    log.write_text(output)
    seconds = time.time() - started

    if status is None:
        return "caught", "hang", seconds
    if "BENCH FAIL" in output:
        first = next((line for line in output.splitlines() if line.startswith("ERROR edge")), "BENCH FAIL")
        return "caught", first, seconds
    if "BENCH PASS" in output:
        return "passed", "" if status == 0 else f"exit status {status} after BENCH PASS, see {log}", seconds
    return "broken", f"exit status {status} with no verdict, see {log}", seconds


def main():
    parser = argparse.ArgumentParser(description="Runs the testbench on each SWEEP_EMPTY mutant")
    parser.add_argument("--mutants", default="eco/mutants", help="folder of mutant patches")
    parser.add_argument("--design", default="eco/design.json")
    parser.add_argument("--work", default="build/eco/mutants")
    parser.add_argument("--threads", type=int, default=4, help="CPUs and jobs at once")
    args = parser.parse_args()
    started = time.time()

    # The simulator threads itself, so the whole script is held to as many
    # CPUs as it runs jobs at once.
    cpus = sorted(os.sched_getaffinity(0))[:args.threads]
    os.sched_setaffinity(0, cpus)

    # Patched sources
    result = subprocess.run(["make", "-s", "eco-source"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"make eco-source failed:\n{result.stdout}{result.stderr}")
    with open(args.design) as stream:
        design = json.load(stream)
    runs = bench_runs(design)

    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    cell_models = [os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    if not os.path.isfile(cell_models[0]):
        fail(f"clock-gate cell model {cell_models[0]} not found")

    patches = sorted(pathlib.Path(args.mutants).glob("*.patch"))
    if not patches:
        fail(f"no mutant patches in {args.mutants}")
    for patch in patches:
        if not patch.read_text().startswith("# Deliberate test mutant"):
            fail(f"{patch} does not begin with its mutant comment")

    # One copy each, the unmutated one first
    work = pathlib.Path(args.work)
    copies = {"unmutated": make_copy(design, work / "unmutated", None, cell_models)}
    for patch in patches:
        copies[patch.stem] = make_copy(design, work / patch.stem, patch, cell_models)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for name, file_list in copies.items():
            command = simulator_command(file_list, design["bench"]["top"])
            for plusargs in runs:
                log = file_list.parent / f"run.{run_name(plusargs)}.log"
                jobs[(name, run_name(plusargs))] = pool.submit(simulate, command, plusargs, log)
    results = {key: job.result() for key, job in jobs.items()}

    # Verdicts
    problems = []
    print(f"{'Mutant':<22}  {'Verdict':<9}  Runs that fail")
    for name in copies:
        mine = {run: results[(name, run)] for (owner, run) in results if owner == name}
        broken = [f"{run}: {detail}" for run, (verdict, detail, _) in mine.items() if verdict == "broken"]
        caught = [run for run, (verdict, _, _) in mine.items() if verdict == "caught"]
        if broken:
            verdict = "broken"
            problems.extend(f"{name} {line}" for line in broken)
        elif name == "unmutated":
            unclean = [detail for (verdict, detail, _) in mine.values() if verdict == "passed" and detail]
            verdict = "fails" if caught or unclean else "passes"
            if caught or unclean:
                problems.append(f"the unmutated copy fails {', '.join(caught + unclean)}")
        else:
            verdict = "caught" if caught else "survived"
            if not caught:
                problems.append(f"mutant {name} survived every run")
        print(f"{name:<22}  {verdict:<9}  {', '.join(caught) if caught else '-'}")
        for run in caught[:1]:
            print(f"{'':<22}  {'':<9}  first error of {run}: {mine[run][1]}")

    simulated = sum(seconds for _, _, seconds in results.values())
    print(f"{len(results)} runs, {simulated:.0f} s of simulation, {time.time() - started:.0f} s in all")
    if problems:
        fail("; ".join(problems))
    print(f"eco_mutants: PASS {len(patches)} of {len(patches)} mutants caught, unmutated copy passes")


if __name__ == "__main__":
    main()
