#!/usr/bin/env python3
"""Prove a bme netlist equal to the RTL with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
VT_NAMES = ("RVT", "LVT", "SLVT")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SRAM_MASTERS = ("fakeregfile_128x64", "fakeregfile_64x64")
SCAN_OUTPUT = "scan_out"
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
EXIT_MEANINGS = {
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "eqcheck could not run",
}


def fail(message):
    sys.exit(f"equiv: FAIL: {message}")


def libraries():
    lib_dir = (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM").resolve()
    files = []
    for vt in VT_NAMES:
        for group in CELL_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {vt} slow library in {lib_dir}, found {len(found)}")
            files += found
    files += [lib_dir / f"{name}.lib" for name in SRAM_MASTERS]
    for path in files:
        if not path.is_file():
            fail(f"missing library {path}")
    return files


def write_reference(top, libs, rtl, threads, folder, log):
    # The macros and the kit's clock gate are library cells here, so they are compared at their pins.
    command = ["gatesyn", "ref", "--top", top, "--threads", str(threads), "--remove-port", SCAN_OUTPUT,
               "--findings", str(folder / "ref.findings"), "-o", str(folder / "ref.v")]
    for lib in libs:
        command += ["--lib", str(lib)]
    with open(log, "w") as out:
        result = subprocess.run(command + rtl, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the reference could not be written (gatesyn exit {result.returncode}), see {log}")

    kinds = {}
    for line in (folder / "ref.findings").read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            kinds.setdefault(fields[0], []).append(line)
    if "stop" in kinds:
        fail(f"the reference was refused: {kinds['stop'][0]}")
    x_lines = [line for kind in sorted(X_FINDINGS & kinds.keys()) for line in kinds[kind]]
    return x_lines


def strip_scan_output(netlist, top, copy):
    # The port goes from the module header and its declaration becomes a wire, so the chain's last cells
    # keep their load names.
    text = netlist.read_text()
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {top} with a port list in {netlist}")
    ports = header.group(1).split(",")
    kept = [port for port in ports if port.strip() != SCAN_OUTPUT]
    if len(kept) != len(ports) - 1:
        fail(f"{netlist} has no port {SCAN_OUTPUT}")
    text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{SCAN_OUTPUT}\s*;)", r"\1wire\2", text,
                          count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {SCAN_OUTPUT} in {netlist}")
    copy.write_text(text)


def copy_stages(stages, target):
    try:
        shutil.copytree(stages, target, copy_function=os.link)
    except OSError:
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(stages, target)


def verdict(run):
    report = run / "report.json"
    if not report.is_file():
        return ""
    data = json.loads(report.read_text())
    words = [data.get("verdict", ""), data.get("claim", "") or data.get("why", "")]
    words += [str(reason) for reason in data.get("reasons", [])]
    counted = data.get("counted", {})
    if data.get("exit_code") == 0 and counted:
        golden_stores, netlist_stores = counted.get("stores", ["?", "?"])
        words.append(f"{counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} macro "
                     f"pins compared, {golden_stores} RTL and {netlist_stores} netlist register bits")
    return "; ".join(word for word in words if word)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("run", type=Path, help="folder of the check, made anew")
    parser.add_argument("stages", type=Path, help="stages folder of the synthesis")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    top = os.environ.get("DESIGN_TOP", "bme")
    threads = int(os.environ.get("EQUIV_THREADS", "4"))
    budget = int(os.environ.get("EQUIV_BUDGET_S", "1800"))
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    if not (args.stages / "hints.lec").is_file():
        fail(f"no synthesis stages in {args.stages}")

    # eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real
    # folder and reads everything from in/ below it.
    args.run.mkdir(parents=True, exist_ok=True)
    run = args.run.resolve()
    if any(run.iterdir()) and not (run / "job.yaml").exists() and not (run / "in").exists():
        fail(f"{run} holds other files and is not cleared")
    for entry in run.iterdir():
        if entry.is_dir() and not entry.is_symlink():
            shutil.rmtree(entry)
        else:
            entry.unlink()
    inputs = run / "in"
    inputs.mkdir()

    # Reference and netlist
    libs = libraries()
    x_lines = write_reference(top, libs, args.rtl, threads, inputs, run / "ref.log")
    strip_scan_output(args.netlist, top, inputs / "net.v")
    copy_stages(args.stages, inputs / "stages")

    # Where the RTL leaves a value open (a choice with no arm taken, say), the netlist may take any value.
    golden_x = "dont_care" if x_lines else "free"
    job = (TOOLS / "equiv.yaml.in").read_text()
    for key, value in {
        "TOP": top,
        "LIBERTY": ", ".join(f"'{lib}'" for lib in libs),
        "GOLDEN_X": golden_x,
        "THREADS": str(threads),
        "BUDGET_S": str(budget),
    }.items():
        job = job.replace(f"@{key}@", value)
    (run / "job.yaml").write_text(job)
    print(f"equiv: {args.netlist} against the RTL in {run}, golden_x {golden_x}"
          + (f" (reference findings: {'; '.join(x_lines)})" if x_lines else ""))

    # Check
    # The job's budget stops the search, and the timeout here only catches a run that ignores it.
    start = time.monotonic()
    with open(run / "eqcheck.out", "w") as out:
        try:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=budget + 300)
            code = result.returncode
        except subprocess.TimeoutExpired:
            fail(f"eqcheck ran past {budget + 300} s, see {run}/eqcheck.out")
    seconds = time.monotonic() - start

    summary = verdict(run)
    if code != 0:
        meaning = EXIT_MEANINGS.get(code, "unknown exit")
        tail = (run / "eqcheck.out").read_text().splitlines()[-5:]
        print("\n".join(tail), file=sys.stderr)
        fail(f"{args.netlist}: eqcheck exit {code} ({meaning}) after {seconds:.0f} s: {summary}. "
             f"See {run}/eqcheck.log and {run}/report.json")
    print(f"equiv: PASS: {args.netlist} equals the RTL ({seconds:.0f} s): {summary}")


if __name__ == "__main__":
    main()
