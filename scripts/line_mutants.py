#!/usr/bin/env python3
"""Run the testbench on mutants of given RTL lines; every mutant must be caught.

Each line of the mutant list is FILE, the line as it stands, its replacement
and what the change breaks, separated by tabs. A mutant is built from a copy
of the RTL folder in which that line, found exactly once, is replaced (FILE@N
takes the Nth of lines that read the same); it is
caught when some run does not end in BENCH PASS, or hangs past the time-out.
The unchanged RTL is built and run first, and every run must pass on it.
Prints one line a mutant and a last line MUTANTS PASS or MUTANTS FAIL.
"""
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys


def read_list(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"MUTANTS FAIL: {path}:{number}: unparsed line: {line.strip()[:100]}")
        mutants.append({"number": len(mutants) + 1, "file": fields[0], "line": fields[1],
                        "replacement": fields[2], "breaks": fields[3]})
    if not mutants:
        sys.exit(f"MUTANTS FAIL: no mutant in {path}")
    return mutants


def build_and_run(mutant, arguments):
    work = os.path.join(arguments.work, f"m{mutant['number']:02d}")
    shutil.rmtree(work, ignore_errors=True)
    rtl = os.path.join(work, "rtl")
    shutil.copytree(arguments.rtl, rtl)
    path, _, occurrence = mutant["file"].partition("@")
    target = os.path.join(rtl, os.path.basename(path))
    if not os.path.isfile(target):
        return "FAIL", f"no file {mutant['file']} in {arguments.rtl}"
    lines = open(target).read().split("\n")
    if mutant["number"] == 0:
        lines = []
    if lines:
        matches = [index for index, text in enumerate(lines) if text.strip() == mutant["line"].strip()]
        if occurrence and occurrence.isdigit() and 1 <= int(occurrence) <= len(matches) and len(matches) > 1:
            matches = [matches[int(occurrence) - 1]]
        if len(matches) != 1:
            return "FAIL", f"the line is found {len(matches)} times in {mutant['file']}"
        indent = lines[matches[0]][:len(lines[matches[0]]) - len(lines[matches[0]].lstrip())]
        lines[matches[0]] = indent + mutant["replacement"].strip()
        open(target, "w").write("\n".join(lines))

    sources = [os.path.join(rtl, os.path.basename(path)) if os.path.dirname(os.path.abspath(path)) ==
               os.path.abspath(arguments.rtl) else path for path in arguments.sources]
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            f"-I{rtl}", f"-I{arguments.tb}", "--top-module", arguments.top, "-j",
                            str(arguments.build_jobs), "--Mdir", os.path.join(work, "obj"), "-o", "bench"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "FAIL", "the mutant does not build: " + build.stderr.strip().splitlines()[-1][:100]
    for run in arguments.runs:
        try:
            result = subprocess.run([os.path.join(work, "obj", "bench"), f"+test={run}",
                                     f"+period_ns={arguments.period_ns}"], capture_output=True, text=True,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return "CAUGHT", f"run {run} hangs"
        last = [line for line in result.stdout.splitlines() if not line.startswith("- ")][-1:]
        if last != ["BENCH PASS"]:
            return "CAUGHT", f"run {run} ends in {last[0][:60] if last else 'nothing'}"
    return "SURVIVED", "every run passes"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True)
    parser.add_argument("--rtl", required=True, help="RTL folder that the mutants copy")
    parser.add_argument("--tb", required=True, help="include folder of the testbench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="mutants built side by side")
    parser.add_argument("--build-jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("sources", nargs="+", help="bench sources, RTL files from --rtl among them")
    arguments = parser.parse_args()

    mutants = read_list(arguments.list)
    os.makedirs(arguments.work, exist_ok=True)
    verdict, detail = build_and_run(dict(mutants[0], number=0), arguments)
    if verdict != "SURVIVED":
        print(f"MUTANTS FAIL: without a mutant the bench gives {verdict}: {detail}")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        verdicts = list(pool.map(lambda mutant: build_and_run(mutant, arguments), mutants))
    failed = 0
    for mutant, (verdict, detail) in zip(mutants, verdicts):
        print(f"{verdict:8} {mutant['number']:2d} {os.path.basename(mutant['file'])}: "
              f"{mutant['line'].strip()} -> {mutant['replacement'].strip()} ({mutant['breaks']}): {detail}")
        failed += verdict != "CAUGHT"
    print(f"MUTANTS {'FAIL' if failed else 'PASS'}: {len(mutants) - failed} of {len(mutants)} caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
