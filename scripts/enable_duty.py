import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

KIT_LIB_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
BLACK_BOX_LIBS = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]
GATE_CELL = "ICGx1_ASAP7_75t_R"

# Every gate counts the rising clock edges that it passes, so the same model measures the gates of
# the RTL and those that clockgate put in front of each enable.
CELL_MODELS = """\
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  longint cycles = 0;
  longint enabled = 0;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
  always @(posedge CLK) begin
    cycles <= cycles + 1;
    if (enable_latch === 1'b1) enabled <= enabled + 1;
  end
  final $display("DUTY %m %0d %0d", enabled, cycles);
endmodule

module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule
"""


def stop(message):
    print(f"enable_duty: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, env=None, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=cwd)
    if result.returncode != 0:
        stop(f"{command[0]} failed with code {result.returncode}, see {log}")


def rtl_files(synth_inputs):
    """RTL of the run, as its synthesis recorded it, checked against the checkout."""
    if not synth_inputs.is_file():
        stop(f"missing {synth_inputs}")
    files = []
    for line in synth_inputs.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].endswith(".sv"):
            digest, name = fields
            path = ROOT / name
            if not path.is_file():
                stop(f"{name} of {synth_inputs} is missing in the checkout")
            if hashlib.sha256(path.read_bytes()).hexdigest() != digest:
                stop(f"{name} differs from the file that {synth_inputs} recorded")
            files.append(path)
    if not files:
        stop(f"no RTL file listed in {synth_inputs}")
    return files


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                if bit not in names or (names[bit][0] and not net["hide_name"]):
                    names[bit] = (net["hide_name"], label)
    return {bit: label for bit, (hidden, label) in names.items()}


def gate_banks(netlist):
    module = netlist["modules"]["cmp_lane"]
    names = net_names(module)
    gates = {}
    by_clock = {}
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            connections = cell["connections"]
            gclk = connections["GCLK"][0]
            gates[name] = {
                "gate": name,
                "added": name.startswith("bank_gate_"),
                "clock": names.get(connections["CLK"][0], str(connections["CLK"][0])),
                "enable": names.get(connections["ENA"][0], str(connections["ENA"][0])),
                "registers": [],
            }
            by_clock[gclk] = name
    left = Counter()
    for name, cell in module["cells"].items():
        if "DFF" in cell["type"]:
            clock = cell["connections"]["C"][0]
            if clock in by_clock:
                gates[by_clock[clock]]["registers"].append(name)
            if "E" in cell["connections"]:
                left[cell["type"]] += 1
    return gates, left


def main():
    parser = argparse.ArgumentParser(description="Share of clock cycles in which each register enable is high")
    parser.add_argument("--synth-inputs", type=Path, required=True, help="1_synth.inputs of the run")
    parser.add_argument("--work", type=Path, required=True, help="folder for the netlist and the simulation")
    parser.add_argument("--out", type=Path, required=True, help="JSON of gates, registers and duties")
    parser.add_argument("--min-bank", type=int, default=8, help="fewest registers that get a gate")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", type=float, default=0.9)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            stop(f"missing tool {tool}")
    libs = [KIT_LIB_DIR / name for name in BLACK_BOX_LIBS]
    design = json.loads((ROOT / "fast" / "design.json").read_text())
    libs += [KIT_LIB_DIR / f"{macro}.lib" for macro in design["macros"]]
    macro_models = [ROOT / "rtl" / "models" / f"{macro}.sv" for macro in design["macros"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    for path in libs + macro_models + bench:
        if not path.is_file():
            stop(f"missing {path}")
    rtl = rtl_files(args.synth_inputs)
    args.work.mkdir(parents=True, exist_ok=True)

    # GENERIC NETLIST WITH ONE GATE PER ENABLE
    env = dict(os.environ)
    env["DUTY_WORK"] = str(args.work)
    env["DUTY_LIBS"] = " ".join(str(path) for path in libs)
    env["DUTY_RTL"] = " ".join(str(path) for path in rtl)
    env["DUTY_MIN_BANK"] = str(args.min_bank)
    run(["yosys", "-q", "-c", str(ROOT / "scripts" / "enable_duty.tcl")], args.work / "yosys.log", env=env, cwd=ROOT)
    gates, left = gate_banks(json.loads((args.work / "gated.json").read_text()))
    if not any(gate["added"] for gate in gates.values()):
        stop("clockgate added no gate")

    # WORKLOAD ON THE GATED NETLIST
    models = args.work / "cell_models.sv"
    models.write_text(CELL_MODELS)
    objects = args.work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    sources = [models, *macro_models, args.work / "gated.v", *bench]
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
         "-j", str(args.jobs), "-CFLAGS", "-O1", "--Mdir", str(objects), "--top-module", design["bench"]["top"],
         "-o", "bench", *map(str, sources)], args.work / "build.log")
    simulation = args.work / f"run_{args.test}.log"
    run([str(objects / "bench"), f"+test={args.test}", f"+period_ns={args.period_ns}"], simulation, cwd=ROOT)
    text = simulation.read_text()
    if "BENCH PASS" not in text:
        stop(f"the gated netlist fails test {args.test}, see {simulation}")

    # DUTY BY GATE
    counted = 0
    for line in text.splitlines():
        match = re.match(r"DUTY (\S+) (\d+) (\d+)$", line.strip())
        if not match:
            continue
        name = match.group(1).split(".dut.", 1)[1].replace("\\", "")
        if name not in gates:
            stop(f"the simulation names gate {name}, which the netlist lacks")
        gates[name]["enabled_cycles"] = int(match.group(2))
        gates[name]["cycles"] = int(match.group(3))
        counted += 1
    missing = [name for name, gate in gates.items() if "cycles" not in gate]
    if missing:
        stop(f"no duty for {len(missing)} gates, first {missing[0]}")

    figures = [line for line in text.splitlines() if line.startswith("FIGURE")]
    result = {
        "command": "python3 " + " ".join(sys.argv),
        "synth_inputs": str(args.synth_inputs),
        "test": args.test,
        "period_ns": args.period_ns,
        "min_bank": args.min_bank,
        "bench": figures + ["BENCH PASS"],
        "enable_flops_left": dict(sorted(left.items())),
        "gates": sorted(gates.values(), key=lambda gate: gate["gate"]),
    }
    args.out.write_text(json.dumps(result, indent=1) + "\n")
    print(f"enable_duty: {counted} gates, {sum(gate['added'] for gate in gates.values())} added by clockgate, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
