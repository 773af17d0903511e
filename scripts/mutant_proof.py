"""Proofs that a mutant of the RTL changes no output of the unit that holds it."""

import argparse
import os
import re
import signal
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
        match = re.match(r"(?://\s*)?(unit|files|induction|reachability|depth|hold|free|start|seconds|claim):\s*(.+)", line)
        if match and match.group(1) == "hold":
            settings.setdefault("hold", []).append(match.group(2).split())
        elif match:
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


def case_checks(case):
    """Count of the case's own assertions and assumptions."""
    text = case.read_text()
    return text.count("assert (") + text.count("assume (")


def case_sources(args, settings):
    """The unit's files, the case's top and its parameter settings."""
    files = " ".join(str((args.rtl / file).resolve()) for file in settings["files"].split())
    parameters = "".join(f" -G {setting}" for setting in args.set)
    return files, args.case.stem, parameters


def run_sby(args, settings, script):
    job = args.work / "proof.sby"
    job.write_text(f"""[options]
mode prove
depth {settings.get("depth", "3")}

[engines]
smtbmc z3

[script]
{script}""")

    # The prover runs in a session of its own, so that a timeout also stops
    # the solvers that it started.
    start = time.monotonic()
    run = subprocess.Popen(["sby", "-f", "-d", str(args.work / "proof"), str(job)],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = run.communicate(timeout=args.seconds)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGTERM)
        output, _ = run.communicate()
        output += f"\nstopped after {args.seconds} s\n"
    seconds = time.monotonic() - start
    (args.work / "sby.log").write_text(output)
    return output, seconds


def sby_verdict(name, output, where, claim):
    failed = re.search(r"failed assertion \S+ at (\S+)(?: step (\d+))?", output)
    if "DONE (PASS" in output:
        print(f"mutants: {name} proved: {claim} ({where})")
        return 0
    if "DONE (FAIL" in output:
        place = f" ({failed.group(1).split('/')[-1]})" if failed else ""
        place += f" in cycle {failed.group(2)}" if failed and failed.group(2) else ""
        print(f"mutants: FAIL {name}: an assertion fails{place} ({where})")
        return 1
    print(f"mutants: FAIL {name}: undecided ({where}), so it stays a survivor")
    return 1


def register_proof(args, name, settings):
    """k-induction of the case's assertions on the unmutated RTL."""
    files, top, parameters = case_sources(args, settings)
    args.work.mkdir(parents=True)
    # The RTL's own assertions are removed, and every one of the case's must
    # remain, so that a pattern that also matched the case cannot pass empty.
    # Arrays are mapped to registers so that they start from zeros as well.
    output, seconds = run_sby(args, settings, f"""{SLANG.replace(" --ignore-assertions", "")} --top {top}{parameters} {files} {args.case.resolve()}
chformal -remove a:src=*slx_*
select -assert-count {case_checks(args.case)} t:$check
prep -top {top}
memory_map
setundef -zero -init
""")
    where = f"unit {settings['unit']}, {seconds:.0f} s"
    claim = settings.get("claim", "the mutated register agrees wherever it is read")
    return sby_verdict(name, output, where, claim)


STORAGE = re.compile(r"\$(.*ff.*|.*latch.*|sr|mem.*|anyinit)$")


def held(path, names):
    return any(path == name or path.startswith(name + ".") or path.startswith(name + "[") for name in names)


def signal_names(sigspec):
    return {word for word in sigspec.split() if word[0] in "\\$"}


def hold_assertions(design, holds, free):
    """Adds to the flattened design one assertion for each register of each
    hold line but the free ones: while the line's signal is high, the
    register's next value is its value. Returns the count of registers and of
    their bits on the first line."""
    lines = design.read_text().splitlines()
    cells = []
    aliases = []
    cell = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["cell"]:
            cell = {"type": words[1], "name": words[2], "inputs": set()}
        elif cell is None and words[:1] == ["connect"]:
            aliases.append(signal_names(line.split(None, 1)[1]))
        elif cell is not None and words[:2] == ["parameter", "\\WIDTH"]:
            cell["width"] = int(words[2])
        elif cell is not None and words[:2] == ["parameter", "\\CLK_POLARITY"]:
            cell["falling"] = words[2] in ("0", "1'0")
            cell["polarity"] = number
        elif cell is not None and words[:1] == ["connect"]:
            cell[words[1].lstrip("\\")] = line.split(None, 2)[2]
            if words[1] != "\\Q":
                cell["inputs"] |= signal_names(line.split(None, 2)[2])
        elif cell is not None and words == ["end"]:
            cells.append(cell)
            cell = None

    # A falling-edge register copies its input, a rising-edge register, in
    # the middle of the cycle. It is modelled as a register of the next rising
    # edge, which holds exactly when the real one does, as long as no logic
    # reads it.
    falling = [cell for cell in cells if cell["type"] == "$dff" and cell.get("falling")]
    reached = set().union(*(signal_names(cell["Q"]) for cell in falling))
    grown = True
    while grown:
        grown = False
        for names in aliases:
            if names & reached and not names <= reached:
                reached |= names
                grown = True
    for cell in cells:
        if cell["inputs"] & reached and cell not in falling:
            sys.exit(f"mutants: FAIL {cell['name']} reads a falling-edge register")
    for cell in falling:
        lines[cell["polarity"]] = "    parameter \\CLK_POLARITY 1"

    added = []
    registers = 0
    bits = 0
    found = set()
    for cell in cells:
        if not STORAGE.match(cell["type"]):
            continue

        # Every register must be a plain flip-flop named after its variable
        # by now, or one could escape the check.
        named = re.match(r"(\$driver\$|\$memory\\)([^$]+)", cell["name"])
        if cell["type"] != "$dff" or not named:
            sys.exit(f"mutants: FAIL {cell['name']} is a {cell['type']} that the hold check cannot place")
        path = named.group(2)
        if held(path, free):
            found.update(name for name in free if held(path, [name]))
            continue
        for line_index, (enable, *names) in enumerate(holds):
            if not held(path, names):
                continue
            found.update(name for name in names if held(path, [name]))
            index = len(added)
            added += [
                f"  wire $hold${index}$same",
                f"  cell $eq $hold${index}$eq",
                "    parameter \\A_SIGNED 0",
                f"    parameter \\A_WIDTH {cell['width']}",
                "    parameter \\B_SIGNED 0",
                f"    parameter \\B_WIDTH {cell['width']}",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {cell['D']}",
                f"    connect \\B {cell['Q']}",
                f"    connect \\Y $hold${index}$same",
                "  end",
                f"  attribute \\src \"{enable}:{path}\"",
                f"  cell $assert $hold${index}",
                f"    connect \\A $hold${index}$same",
                f"    connect \\EN \\{enable}",
                "  end",
            ]
            if line_index == 0:
                registers += 1
                bits += cell["width"]
    missing = [name for _, *names in holds for name in names + free if name not in found]
    if missing:
        sys.exit(f"mutants: FAIL no register of {' '.join(missing)} found in {design}")

    # Only the top module is left after flattening, so the assertions go
    # before the last end.
    last = max(index for index, line in enumerate(lines) if line == "end")
    design.write_text("\n".join(lines[:last] + added + lines[last:]) + "\n")
    return registers, bits


def hold_proof(args, name, settings):
    """k-induction that every register of the instances on a hold line keeps
    its value while the line's signal is high, with the case's assertions.
    The first line is the claim, and any others are auxiliary."""
    files, top, parameters = case_sources(args, settings)
    args.work.mkdir(parents=True)

    # Flattened design, with the memories as registers
    design = args.work / "design.il"
    script = args.work / "design.ys"
    log = args.work / "design.log"
    script.write_text(f"""{SLANG.replace(" --ignore-assertions", "")} --top {top}{parameters} {files} {args.case.resolve()}
chformal -remove a:src=*slx_*
select -assert-count {case_checks(args.case)} t:$check
hierarchy -top {top}
proc
flatten
hierarchy -top {top}
memory_collect
memory_map
setattr -set keep 1 t:$dff
opt -fast -nosdff -nodffe
dffunmap
techmap t:$shiftx t:$bmux t:$demux
opt -fast -nosdff -nodffe
setundef -undriven -anyseq
setundef -anyseq
write_rtlil {design.resolve()}
""")
    built = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], capture_output=True, text=True)
    if built.returncode != 0 or not design.exists():
        print("\n".join(log.read_text().splitlines()[-20:]))
        sys.exit(f"mutants: FAIL {name}: the design could not be built")
    free = settings.get("free", "").split()
    registers, bits = hold_assertions(design, settings["hold"], free)

    # Registers start from any value unless the case asks for zeros, so that
    # the case must assume its own reset.
    start = "" if settings.get("start") == "any" else "setundef -zero -init\n"
    output, seconds = run_sby(args, settings, f"""read_rtlil {design.resolve()}
prep -top {top}
{start}""")
    where = f"unit {settings['unit']}, {registers} registers of {bits} bits, {seconds:.0f} s"
    enable, *names = settings["hold"][0]
    claim = f"every register of {' and '.join(names)}{' but ' + ' and '.join(free) if free else ''} holds while {enable} is high"
    return sby_verdict(name, output, where, claim)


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
    args.seconds = max(args.seconds, int(settings.get("seconds", 0)))
    args.work = args.work / name
    if args.work.exists():
        shutil.rmtree(args.work)
    if args.case.suffix == ".sv" and "hold" in settings:
        return hold_proof(args, name, settings)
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
