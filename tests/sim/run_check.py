import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

BENCHES = {
    "divider": ("divider_tb", "DIVIDER"),
    "xprop": ("xprop_tb", "XPROP"),
}

# Kit models of the cells that the RTL instantiates, read where the kit keeps them.
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

# Icarus reads the kit's specify blocks without timing and says so for every cell.
COMPILE_NOISE = re.compile(r"ifnone with an edge-sensitive path|constant selects in always_\* processes")


def stop(name, message):
    print(f"{name}: FAIL ({message})")
    sys.exit(1)


def design_sources(work, patches, name, design_file):
    design = json.loads((ROOT / design_file).read_text())
    relative = list(design["files"])
    relative += [f"rtl/models/{macro}.sv" for macro in design["macros"]]
    for path in relative:
        if not (ROOT / path).is_file():
            stop(name, f"missing design file {path}")
    if not patches:
        return [str(ROOT / path) for path in relative]

    # A deliberately broken design is built from a patched copy, never from the checkout.
    copy = work / "design"
    if copy.exists():
        shutil.rmtree(copy)
    for path in relative:
        (copy / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / path, copy / path)
    if not shutil.which("patch"):
        stop(name, "missing tool patch")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            stop(name, f"{patch.name} does not apply")
    return [str(copy / path) for path in relative]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(BENCHES))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--kit-dir", type=Path, required=True)
    parser.add_argument("--design", default="design.json", help="design file, relative to the project")
    parser.add_argument("--patch", type=Path, action="append", default=[])
    parser.add_argument("--expect-fail", metavar="PATTERN",
                        help="pass only when the bench fails with an error line matching PATTERN")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--plusargs", nargs="*", default=[])
    args = parser.parse_args()

    bench, word = BENCHES[args.check]
    name = f"check-{args.check}" + ("-bad" if args.expect_fail else "")

    # TOOLS AND FILES
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            stop(name, f"missing tool {tool}")
    kit = [args.kit_dir / model for model in KIT_MODELS]
    for model in kit:
        if not model.is_file():
            stop(name, f"missing kit model {model}")
    bench_file = ROOT / "tests" / "sim" / f"{bench}.sv"
    if not bench_file.is_file():
        stop(name, f"missing bench {bench_file.relative_to(ROOT)}")
    patches = [patch if patch.is_absolute() else ROOT / patch for patch in args.patch]
    for patch in patches:
        if not patch.is_file():
            stop(name, f"missing patch {patch}")
    design_name = patches[-1].name if patches else "the design"
    work = args.out if args.out.is_absolute() else ROOT / args.out
    work.mkdir(parents=True, exist_ok=True)
    sources = design_sources(work, patches, name, args.design)

    # COMPILE
    image = work / f"{bench}.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", bench, "-o", str(image),
               str(bench_file)] + sources + [str(model) for model in kit]
    if image.exists():
        image.unlink()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(name, f"iverilog ran past {args.timeout} s")
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        lines = [line for line in (result.stdout + result.stderr).splitlines() if not COMPILE_NOISE.search(line)]
        print("\n".join(lines[:30]))
        stop(name, f"iverilog failed, see {compile_log}")

    # SIMULATE
    sim_log = work / "sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + args.plusargs, capture_output=True, text=True,
                                timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        stop(name, f"simulation ran past {args.timeout} s")
    output = result.stdout + result.stderr
    sim_log.write_text(output)
    lines = output.splitlines()
    passed = f"{word} PASS" in lines
    failed = any(line.startswith(f"{word} FAIL") for line in lines)
    errors = [line for line in lines if line.startswith("ERROR")]
    if not passed and not failed:
        print("\n".join(lines[-20:]))
        stop(name, f"simulation ended without a verdict, exit code {result.returncode}, see {sim_log}")

    # VERDICT
    summary = [line for line in lines
               if not line.startswith(("ERROR", word)) and "$finish called" not in line]
    verdict = next((line for line in lines if line.startswith(f"{word} FAIL")), "")
    if args.expect_fail:
        matching = [line for line in errors if re.search(args.expect_fail, line)]
        if passed or not matching:
            print("\n".join(errors[:20] + summary[-5:]))
            stop(name, f"the bench did not refuse {design_name} "
                       f"with an error matching '{args.expect_fail}'")
        print(matching[0])
        print(f"{name}: PASS (the bench refused {design_name}: {verdict})")
        return

    print("\n".join(errors[:20] + summary[-3:]))
    if failed or result.returncode != 0:
        stop(name, f"{verdict or 'exit code ' + str(result.returncode)}, see {sim_log}")
    print(f"{name}: PASS")


if __name__ == "__main__":
    main()
