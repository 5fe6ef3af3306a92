import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
TIME_LIMIT = 1800
THREADS = "4"

parser = argparse.ArgumentParser()
parser.add_argument("--log-dir", type=Path, required=True)
parser.add_argument("--summary", type=Path)
parser.add_argument("--design", default="cpmd_chip")
parser.add_argument("--flow-dir", default="flow")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--sta", default="sta")
parser.add_argument("--gds-python", default="python3")
views = parser.add_subparsers(dest="view", required=True)

lef = views.add_parser("lef")
lef.add_argument("--lef", required=True)
lef.add_argument("--tech-lef", required=True)
lef.add_argument("--def", dest="def_file", required=True)

liberty = views.add_parser("liberty")
liberty.add_argument("--corner", required=True)
liberty.add_argument("--liberty", required=True)
liberty.add_argument("--netlist", required=True)
liberty.add_argument("--budget-sdc", required=True)

sdc = views.add_parser("sdc")
sdc.add_argument("--mode", required=True)
sdc.add_argument("--sdc", required=True)
sdc.add_argument("--netlist", required=True)
sdc.add_argument("--corner", default="slow")

spef = views.add_parser("spef")
spef.add_argument("--corner", required=True)
spef.add_argument("--spef", required=True)
spef.add_argument("--netlist", required=True)

gds = views.add_parser("gds")
gds.add_argument("--gds", required=True)
gds.add_argument("--def", dest="def_file", required=True)

arguments = parser.parse_args()
arguments.log_dir.mkdir(parents=True, exist_ok=True)

# COMMAND PER VIEW
environment = dict(os.environ, DESIGN_NAME=arguments.design, FLOW_DIR=arguments.flow_dir,
                   OUTPUT_DIR=str(arguments.log_dir))
sta = [arguments.sta, "-no_init", "-exit", "-threads", THREADS]
if arguments.view == "lef":
    name = "lef"
    inputs = [arguments.lef, arguments.tech_lef, arguments.def_file]
    environment.update(LEF=arguments.lef, TECH_LEF=arguments.tech_lef, DEF=arguments.def_file)
    command = [arguments.openroad, "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(HERE / "lef.tcl")]
elif arguments.view == "liberty":
    name = f"liberty {arguments.corner}"
    inputs = [arguments.liberty, arguments.netlist, arguments.budget_sdc]
    environment.update(CORNER=arguments.corner, LIBERTY=arguments.liberty, NETLIST=arguments.netlist,
                       BUDGET_SDC=arguments.budget_sdc)
    command = sta + [str(HERE / "liberty.tcl")]
elif arguments.view == "sdc":
    name = f"sdc {arguments.mode}"
    inputs = [arguments.sdc, arguments.netlist]
    environment.update(MODE=arguments.mode, SDC=arguments.sdc, NETLIST=arguments.netlist, CORNER=arguments.corner)
    command = sta + [str(HERE / "sdc.tcl")]
elif arguments.view == "spef":
    name = f"spef {arguments.corner}"
    inputs = [arguments.spef, arguments.netlist]
    environment.update(CORNER=arguments.corner, SPEF=arguments.spef, NETLIST=arguments.netlist)
    command = sta + [str(HERE / "spef.tcl")]
else:
    name = "gds"
    inputs = [arguments.gds, arguments.def_file]
    command = [arguments.gds_python, str(HERE / "gds.py"), "--gds", arguments.gds, "--def", arguments.def_file,
               "--top", arguments.design]

# RUN
log = arguments.log_dir / f"{name.replace(' ', '.')}.log"
failures = [f"FAIL {name} input: no file {path}" for path in inputs if not Path(path).is_file()]
output = ""
status = None
if not failures:
    try:
        done = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=TIME_LIMIT)
        output = done.stdout
        status = done.returncode
    except FileNotFoundError as error:
        failures.append(f"FAIL {name} tool: {error}")
    except subprocess.TimeoutExpired:
        failures.append(f"FAIL {name} tool: no end within {TIME_LIMIT} s")
log.write_text(output)

# RESULT
# A readback passes only on its own PASS lines, a clean exit and a log without any warning.
lines = output.splitlines()
results = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
details = [line for line in lines if line.startswith("  ")]
warnings = [line for line in lines if re.search(r"warning|STA-\d", line, re.IGNORECASE)]
failures += [f"FAIL {name} log: {line.strip()}" for line in warnings[:20]]
if len(warnings) > 20:
    failures.append(f"FAIL {name} log: {len(warnings) - 20} more warnings in {log}")
if status is not None and status != 0:
    failures.append(f"FAIL {name} exit: status {status}, see {log}")
if status is not None and not any(line.startswith("PASS ") for line in results):
    failures.append(f"FAIL {name} result: no PASS line in {log}")

report = results + details + failures
print("\n".join(report))
if arguments.summary:
    with open(arguments.summary, "a") as summary:
        summary.write("\n".join(report) + "\n")
passed = not failures and not any(line.startswith("FAIL ") for line in results)
sys.exit(0 if passed else 1)
