#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "scripts" / "mutant_proofs"
BUILD = ROOT / "build" / "mutant_proofs"

# Files read whole, and submodules reduced to their ports, for each mutated module. Every
# proof also reads the clock gate wrapper and the gate cell model of this folder.
PROOFS = {
    "combiner": {
        "read": ["rtl/combiner.sv"],
        "cut": [],
    },
    "trellis": {
        "read": ["rtl/trellis.sv", "rtl/path_metrics.sv", "rtl/ring_set.sv", "rtl/survivor_memory.sv"],
        "cut": ["rtl/branch_metric.sv", "rtl/survivor_tail.sv", "rtl/acs_unit.sv",
                "rtl/traceback.sv", "rtl/mem/mem_1p_256x32.sv"],
    },
    "spi_slave": {
        "read": ["rtl/spi_slave.sv", "rtl/lib/synchronizer.sv"],
        "cut": [],
    },
    "output_port": {
        "read": ["rtl/output_port.sv", "rtl/lib/clock_divider.sv"],
        "cut": ["rtl/lib/scan_out_mux.sv", "rtl/lib/clock_mux.sv"],
    },
}

GATE = ["rtl/lib/clock_gate.sv"]
GATE_MODEL = HERE / "sg13g2_slgcp_1.sv"

SOLVER_LIMIT = 2400                               # seconds, above the timeout in the .sby files


class ProofError(Exception):
    pass


def read_mutants(path):
    mutants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            raise ProofError(f"{path}:{number}: expected name, file, old text and new text")
        mutant = dict(zip(("name", "file", "old", "new"), fields))
        file, _, line = mutant["file"].partition(":")
        if line and not line.isdigit():
            raise ProofError(f"{path}:{number}: expected the file as PATH or PATH:LINE")
        mutant["file"] = file
        mutant["line"] = int(line) if line else None
        mutants.append(mutant)
    if not mutants:
        raise ProofError(f"{path}: no mutants")
    return mutants


# The assertion section closes every RTL file and holds only checks and their own registers.
# It is cut from the copies, because its checks restrict the inputs, and read_slang's
# --ignore-assertions would also drop the miter's own assertions.
def strip_assertions(text, origin):
    marks = [match.start() for match in re.finditer(r"^  // ASSERTIONS\n", text, re.M)]
    if not marks:
        return text
    if len(marks) > 1 or text.count("endmodule") != 1:
        raise ProofError(f"{origin}: expected one module with one assertion section")
    end = text.index("endmodule")
    section = text[marks[0]:end]
    body = text[:marks[0]]
    declared = set(re.findall(r"^\s*(?:bit|logic)\b[^;]*?\b(\w+)\s*(?:=[^;]*)?;", section, re.M))
    driven = set(re.findall(r"^\s*(\w+)\s*<=", section, re.M))
    if driven - declared:
        raise ProofError(f"{origin}: the assertion section drives {' '.join(sorted(driven - declared))}")
    used = [name for name in declared if re.search(rf"\b{name}\b", body)]
    if used:
        raise ProofError(f"{origin}: the design reads {' '.join(sorted(used))} from the assertion section")
    return body + text[end:]


def port_header(path):
    match = re.search(r"^module\s+\w+\s*\(.*?\);", path.read_text(), re.S | re.M)
    if not match:
        raise ProofError(f"{path}: no module header")
    return match.group(0) + "\nendmodule\n"


def replace_once(text, old, new, origin, line=None):
    count = text.count(old)
    if count != 1:
        raise ProofError(f"{origin}: '{old}' found {count} times, expected once")
    found = text[:text.index(old)].count("\n") + 1
    if line is not None and found != line:
        raise ProofError(f"{origin}: '{old}' is on line {found}, expected line {line}")
    return text.replace(old, new)


def stage(mutant, work):
    source = ROOT / mutant["file"]
    module = source.stem
    if module not in PROOFS:
        raise ProofError(f"no proof set up for {mutant['file']}")
    setup = PROOFS[module]

    # ORIGINAL
    for name in setup["read"] + GATE:
        path = ROOT / name
        (work / path.name).write_text(strip_assertions(path.read_text(), name))
    shutil.copy(GATE_MODEL, work)

    # MUTANT
    original = strip_assertions(source.read_text(), mutant["file"])
    text = replace_once(source.read_text(), mutant["old"], mutant["new"], mutant["file"], mutant["line"])
    text = replace_once(text, f"module {module} (", f"module {module}_mutant (", mutant["file"])
    text = strip_assertions(text, mutant["file"])
    if text.replace(f"module {module}_mutant (", f"module {module} (") == original:
        raise ProofError(f"{mutant['file']}: the edit changes nothing outside the assertions")
    (work / f"{module}_mutant.sv").write_text(text)

    # CUT SUBMODULES
    if setup["cut"]:
        stubs = [port_header(ROOT / name) for name in setup["cut"]]
        (work / "stubs.sv").write_text("\n".join(stubs))

    shutil.copy(HERE / f"{module}_miter.sv", work)
    shutil.copy(HERE / f"{module}.sby", work)
    return module


def prove(mutant, out):
    work = out / mutant["name"]
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    module = stage(mutant, work)

    log = work / "sby.log"
    began = time.monotonic()
    try:
        with log.open("w") as output:
            run = subprocess.run(["sby", "-f", f"{module}.sby"], cwd=work, stdout=output,
                                 stderr=subprocess.STDOUT, timeout=SOLVER_LIMIT)
    except FileNotFoundError:
        raise ProofError("sby is not installed")
    except subprocess.TimeoutExpired:
        raise ProofError(f"no answer within {SOLVER_LIMIT} s")
    seconds = time.monotonic() - began

    lines = log.read_text().splitlines()
    done = [line for line in lines if " DONE (" in line]
    if run.returncode == 0 and done and "DONE (PASS, rc=0)" in done[-1]:
        if any("successful proof by k-induction" in line for line in lines):
            return seconds, "proved by k-induction"
        engines = re.findall(r"summary: engine_\d+ \((.+?)\) returned PASS", "\n".join(lines))
        if not engines:
            raise ProofError(f"sby passed with no engine or induction result after {seconds:.0f} s ({log})")
        return seconds, f"proved by {engines[0]}"

    # The summary names the failed assertion for every engine, and smtbmc also logs it on its own.
    failed = [line[line.index("failed assertion"):] for line in lines if "failed assertion" in line]
    failed = failed or [line[line.index("Assert failed"):] for line in lines if "Assert failed" in line]
    status = done[-1].split("DONE ", 1)[1] if done else f"sby exit {run.returncode}"
    if "UNKNOWN" in status:
        status += " undecided"
        if any(".induction: " in line for line in lines):
            status += ", the induction step fails"

    # An error before the engines, such as a failed elaboration, is only in the model log.
    if not failed:
        for path in sorted(work.glob(f"{module}/model/*.log")):
            failed += [line.strip() for line in path.read_text(errors="replace").splitlines()
                       if "error:" in line.lower()][:1]
    detail = "; ".join(dict.fromkeys(failed[:3]))
    raise ProofError(f"{status} after {seconds:.0f} s{', ' + detail if detail else ''} ({log})")


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equal to the original RTL.")
    parser.add_argument("mutants", nargs="?", type=pathlib.Path, default=HERE / "mutants.tsv",
                        help="tab-separated list: name, RTL file or file:line, text to replace, replacement")
    parser.add_argument("--out", type=pathlib.Path, default=BUILD, help="work folder, one folder a mutant")
    args = parser.parse_args()

    try:
        mutants = read_mutants(args.mutants)
    except (OSError, ProofError) as error:
        print(f"FAIL input: {error}")
        return 1

    failed = 0
    for mutant in mutants:
        try:
            seconds, how = prove(mutant, args.out.resolve())
            print(f"PASS {mutant['name']}: {how} in {seconds:.0f} s", flush=True)
        except (OSError, ProofError) as error:
            print(f"FAIL {mutant['name']}: {error}", flush=True)
            failed += 1

    print(f"{len(mutants) - failed} of {len(mutants)} mutants proved equal to the original")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
