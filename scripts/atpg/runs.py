import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPLAY_LINE = re.compile(r"replayed (\d+) rows of .*: (\d+) strobes, \d+ of them released, (\d+) mismatches")
MISMATCH_LINE = re.compile(r"BENCH FAIL: .*: row \d+, \S+ is (\S+), expected [LHZ]")
FAULT_COLUMNS = ["instance", "cell", "pin", "stuck", "class", "cause", "pattern", "representative"]
FAULT_CLASSES = ("DC", "DT", "RE", "AU", "AB", "UD", "UN")


class RunError(Exception):
    pass


# COMMAND LINE
def add_run_options(parser, command_help, remove=True):
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--run-seconds", type=float, required=True)
    parser.add_argument("--budget", type=float, required=True, help="wall time of all runs, in seconds")
    if remove:
        parser.add_argument("--remove", action="append", default=[],
                            help="folder beside each log removed after its run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help=f"-- then {command_help}")


def command_template(parser, arguments):
    template = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not template:
        parser.error("no command after --")
    return template


# FAULT LIST
class Fault:
    def __init__(self, index, fields):
        self.index = index
        self.instance, self.cell, self.pin, self.stuck, self.kind, self.cause, self.pattern, _ = fields

    @property
    def site(self):
        return f"{self.instance}/{self.pin} stuck-at {self.stuck}"


def read_faults(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != FAULT_COLUMNS:
        raise RunError(f"{path}: the first line is not the header {' '.join(FAULT_COLUMNS)}")
    faults = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(FAULT_COLUMNS):
            raise RunError(f"{path}:{number}: {len(fields)} fields, {len(FAULT_COLUMNS)} expected")
        fault = Fault(len(faults), fields)
        # A DT fault names the flush, or the last pattern of the first patterns whose shifts show it.
        expected = {"DC": fault.pattern.isdigit(), "DT": fault.pattern == "chain" or fault.pattern.isdigit()}
        pattern_ok = expected.get(fault.kind, fault.pattern == "-")
        if fault.stuck not in ("0", "1") or fault.kind not in FAULT_CLASSES or not pattern_ok \
                or not fields[7].isdigit():
            raise RunError(f"{path}:{number}: cannot read '{line}'")
        faults.append(fault)
    if not faults:
        raise RunError(f"{path}: no fault")
    return faults


def sample_faults(faults, classes, total, minimum, seed):
    """A seeded draw of about total faults of the given classes, at least minimum of each and the
    rest in proportion to the class sizes. A class with fewer than minimum faults is taken whole."""
    pools = {kind: [fault for fault in faults if fault.kind == kind] for kind in classes}
    size = sum(len(pool) for pool in pools.values())
    if size == 0:
        raise RunError(f"no fault of class {' or '.join(classes)}")
    counts = {kind: min(len(pool), max(minimum, round(total * len(pool) / size))) for kind, pool in pools.items()}
    while sum(counts.values()) > max(total, minimum * len(classes)):
        largest = max(counts, key=lambda kind: counts[kind])
        if counts[largest] <= minimum:
            break
        counts[largest] -= 1
    while sum(counts.values()) < total:
        open_classes = [kind for kind in classes if counts[kind] < len(pools[kind])]
        if not open_classes:
            break
        counts[max(open_classes, key=lambda kind: len(pools[kind]))] += 1
    generator = random.Random(seed)
    picked = []
    for kind in classes:
        picked += generator.sample(pools[kind], counts[kind])
    return sorted(picked, key=lambda fault: fault.index), {kind: len(pool) for kind, pool in pools.items()}


# RUNS
class Run:
    def __init__(self, name, words, log, prepare=None):
        self.name = name
        self.words = words
        self.log = Path(log)
        self.prepare = prepare
        self.status = None
        self.timed_out = False
        self.seconds = 0.0
        self.rows = self.strobes = self.mismatches = None
        self.known_mismatch = False
        self.note = ""

    @property
    def replayed(self):
        return self.mismatches is not None


def fill(template, **values):
    words = []
    for word in template:
        for key, value in values.items():
            word = word.replace("{" + key + "}", str(value))
        words.append(word)
    return words


def execute(run, timeout, remove):
    run.log.parent.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        if run.prepare:
            run.prepare(run)
    except Exception as error:  # a fault that cannot be planted fails its run
        run.status = -1
        run.note = f"not prepared: {error}"
        return run
    if timeout <= 0:
        run.status = -1
        run.note = "not started within the budget"
        return run
    with open(run.log.parent / "run.out", "w") as output:
        process = subprocess.Popen(run.words, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            run.status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            run.status = -1
            run.timed_out = True
            run.note = f"killed after {timeout:.0f} s"
    run.seconds = time.monotonic() - started
    if run.log.exists():
        text = run.log.read_text(errors="replace")
        found = REPLAY_LINE.search(text)
        if found:
            run.rows, run.strobes, run.mismatches = (int(value) for value in found.groups())
        run.known_mismatch = any(value in ("0", "1") for value in MISMATCH_LINE.findall(text))
    for name in remove:
        shutil.rmtree(run.log.parent / name, ignore_errors=True)
    return run


def run_all(runs, jobs, run_seconds, budget_seconds, remove=()):
    """Runs at most jobs at a time. A run is killed at run_seconds or at the end of the budget."""
    start = time.monotonic()
    lock = threading.Lock()
    done = [0]

    def one(run):
        timeout = min(run_seconds, budget_seconds - (time.monotonic() - start))
        execute(run, timeout, remove)
        with lock:
            done[0] += 1
            print(f"[{done[0]}/{len(runs)}] {run.name}: exit {run.status}, {run.seconds:.1f} s {run.note}".rstrip(),
                  flush=True)
        return run

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(one, runs))
    return time.monotonic() - start


def write_table(path, columns, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max([len(str(column))] + [len(row[index]) for row in rows]) for index, column in enumerate(columns)]
    lines = ["  ".join(str(column).ljust(width) for column, width in zip(columns, widths)).rstrip()]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return lines
