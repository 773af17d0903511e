"""Proofs that a mutant of the RTL changes no output of the unit that holds it."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SLANG = "read_slang -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions"


def case_settings(patch):
    """The unit, its files and the limits, from the lines above the diff or
    from the comment lines that open a SystemVerilog case."""
    settings = {}
    for line in patch.read_text().splitlines():
        if line.startswith("--- ") or (patch.suffix == ".sv" and not line.startswith("//")):
            break
        match = re.match(r"(?://\s*)?(unit|files|induction|reachability|depth|claim):\s*(.+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    for key in ("unit", "files"):
        if key not in settings:
            sys.exit(f"mutants: FAIL {patch} names no {key}")
    return settings


def read_copy(unit, files, folder, name):
    sources = " ".join(str(folder / file) for file in files)
    return f"""{SLANG} --top {unit} {sources}
hierarchy -top {unit}
proc
flatten
opt_clean
rename {unit} {name}
design -stash {name}
"""


def miter_script(unit, files, gold, gate, aig):
    # The registers keep their names in the AIG, so that ABC's counterexample
    # and reduced miter can be read back. Undriven bits and registers without
    # a reset start at zero in both copies.
    return read_copy(unit, files, gold, "gold") + read_copy(unit, files, gate, "gate") + f"""design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map
opt -fast -nosdff -nodffe
async2sync
dffunmap
techmap
opt -fast -nosdff -nodffe
dffunmap
setundef -undriven -zero
setundef -zero -init
aigmap
opt_clean
stat
write_aiger -zinit -symbols {aig}
"""


def register_proof(args, name, settings):
    """k-induction of the case's assertions on the unmutated RTL."""
    files = " ".join(str((args.rtl / file).resolve()) for file in settings["files"].split())
    top = args.case.stem
    parameters = "".join(f" -G {setting}" for setting in args.set)
    args.work.mkdir(parents=True)
    job = args.work / "proof.sby"
    # The RTL's own assertions are removed, and every one of the case's must
    # remain, so that a pattern that also matched the case cannot pass empty.
    # Arrays are mapped to registers so that they start from zeros as well.
    asserted = args.case.read_text().count("assert (")
    job.write_text(f"""[options]
mode prove
depth {settings.get("depth", "3")}

[engines]
smtbmc z3

[script]
{SLANG.replace(" --ignore-assertions", "")} --top {top}{parameters} {files} {args.case.resolve()}
chformal -remove a:src=*slx_*
select -assert-count {asserted} t:$check
prep -top {top}
memory_map
setundef -zero -init
""")
    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", "-d", str(args.work / "proof"), str(job)],
                             capture_output=True, text=True, timeout=args.seconds)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + f"\nstopped after {args.seconds} s\n"
    seconds = time.monotonic() - start
    (args.work / "sby.log").write_text(output)

    where = f"unit {settings['unit']}, {seconds:.0f} s"
    failed = re.search(r"failed assertion .* at (\S+) step (\d+)", output)
    if "DONE (PASS" in output:
        claim = settings.get("claim", "the mutated register agrees wherever it is read")
        print(f"mutants: {name} proved: {claim} ({where})")
        return 0
    if "DONE (FAIL" in output:
        place = f" ({failed.group(1).split('/')[-1]}) in cycle {failed.group(2)}" if failed else ""
        print(f"mutants: FAIL {name}: an assertion fails{place} ({where})")
        return 1
    print(f"mutants: FAIL {name}: undecided ({where}), so it stays a survivor")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, type=Path, help="folder of the unmutated RTL")
    parser.add_argument("--case", required=True, type=Path, help="the mutant as a patch on that folder")
    parser.add_argument("--work", required=True, type=Path, help="folder that gets one folder for each case")
    parser.add_argument("--seconds", type=int, default=900, help="limit of the prover's run")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a parameter of a SystemVerilog case")
    args = parser.parse_args()

    name = args.case.stem
    settings = case_settings(args.case)
    args.work = args.work / name
    if args.work.exists():
        shutil.rmtree(args.work)
    if args.case.suffix == ".sv":
        return register_proof(args, name, settings)
    unit = settings["unit"]
    files = settings["files"].split()

    # Copies of the RTL, one of them mutated
    gold = args.work / "gold"
    gate = args.work / "gate"
    for folder in (gold, gate):
        shutil.copytree(args.rtl, folder)
    patched = subprocess.run(["patch", "--quiet", "-p1", "-d", str(gate), "-i", str(args.case.resolve())],
                             capture_output=True, text=True)
    if patched.returncode != 0:
        print(patched.stdout + patched.stderr)
        sys.exit(f"mutants: FAIL {name}: the patch does not apply to {args.rtl}")

    # Miter
    aig = args.work / "miter.aig"
    script = args.work / "miter.ys"
    log = args.work / "miter.log"
    script.write_text(miter_script(unit, files, gold.resolve(), gate.resolve(), aig.resolve()))
    built = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], capture_output=True, text=True)
    if built.returncode != 0 or not aig.exists():
        print("\n".join(log.read_text().splitlines()[-20:]))
        sys.exit(f"mutants: FAIL {name}: the miter of {unit} could not be built")
    counts = re.findall(r"^\s+(\d+)\s+\$_DFF_P_$", log.read_text(), re.M)
    registers = int(counts[-1]) if counts else 0

    # Sequential equivalence: register correspondence, induction, interpolation
    # and property directed reachability, in that order
    induction = settings.get("induction", "4")
    reachability = settings.get("reachability", "60")
    commands = f"read_aiger {aig.resolve()}; strash; dprove -v -F {induction} -T {reachability}"
    abc_log = args.work / "abc.log"
    start = time.monotonic()
    try:
        # ABC writes an undecided miter into its working folder.
        proved = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True, timeout=args.seconds,
                                cwd=args.work)
        output = proved.stdout + proved.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + f"\nstopped after {args.seconds} s\n"
    seconds = time.monotonic() - start
    abc_log.write_text(output)

    where = f"unit {unit}, {registers} registers, {seconds:.0f} s"
    frame = re.search(r"asserted in frame (\d+)", output)
    if "Networks are equivalent" in output:
        print(f"mutants: {name} proved: no output of {unit} differs ({where})")
        return 0
    if re.search(r"Networks are not equivalent", output, re.I):
        cycle = f" in cycle {frame.group(1)}" if frame else ""
        print(f"mutants: FAIL {name}: an output of {unit} differs{cycle} ({where})")
        return 1
    print(f"mutants: FAIL {name}: undecided ({where}), so it stays a survivor")
    return 1


if __name__ == "__main__":
    sys.exit(main())
