import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROBES = "BENCH_PROBES=1"


def main():
    parser = argparse.ArgumentParser(description="Run the runs of a level's top bench with the lane and blender probes.")
    parser.add_argument("--simulator", required=True, help="wrapper that runs the simulator")
    parser.add_argument("--design", default="designs/fanon_rast.json",
                        help="design description of the level, whose files, defines and runs are used")
    parser.add_argument("--sources", default=str(ROOT),
                        help="folder that holds the design description and the RTL that it names")
    parser.add_argument("--work", default="build/top_bench/fanon_rast")
    parser.add_argument("--only", action="append", default=[], metavar="TEST",
                        help="run only the runs whose +test names TEST")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="run these plusargs in place of the design description's runs")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="compile FILE in place of the design's file RTL")
    parser.add_argument("--define", action="append", default=[], metavar="NAME",
                        help="one more define for the design and the bench")
    args = parser.parse_args()

    sources = Path(args.sources).resolve()
    design = json.loads((sources / args.design).read_text())
    defines = design.get("defines", []) + [PROBES] + args.define
    files = [sources / name for name in design["files"]]
    # A file that the design does not list would leave the original in place and the run would prove nothing
    for replacement in args.replace:
        original, _, substitute = replacement.partition("=")
        if original not in design["files"]:
            sys.exit(f"--replace {replacement}: the design's files have no {original}")
        substitute = (ROOT / substitute).resolve()
        if not substitute.is_file():
            sys.exit(f"--replace {replacement}: {substitute} is missing")
        files[design["files"].index(original)] = substitute
    files += [sources / "rtl/models/fakeregfile_64x64.v", ROOT / "tests/top/cell_models.v"]
    files += [ROOT / name for name in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]

    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "fanon_rast_tb.f"
    file_list.write_text("".join(f"+define+{define}\n" for define in defines)
                         + "\n".join(str(name) for name in files) + "\n")
    print(f"defines: {' '.join(defines)}")

    # RUNS
    # Each run starts from the repository's root, where the bench finds its vectors.
    passed = 0
    failed = 0
    for entry in args.run or design["bench"]["plusargs"]:
        words = shlex.split(entry)
        name = ",".join(word[1:] for word in words)
        tests = re.search(r"\+test=(\S+)", entry)
        if args.only and not (tests and set(tests.group(1).split(",")) & set(args.only)):
            continue
        log = work / (re.sub(r"[^\w.,=-]", "_", name) + ".log")
        with open(log, "w") as handle:
            status = subprocess.run([str(Path(args.simulator).resolve()), "fanon_rast_tb", str(file_list), *words,
                                     f"+period_ns={period:g}"], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT).returncode
        text = log.read_text()
        # A simulator may report a failed assertion and run on, so its exit code must agree with the verdict
        verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, flags=re.M)
        good = status == 0 and verdicts == ["BENCH PASS"]
        if good:
            passed += 1
            print(f"{name}: BENCH PASS")
        else:
            failed += 1
            print(f"{name}: {verdicts[-1] if verdicts else 'no verdict'} (exit {status}), see {log}")
        for line in re.findall(r"^FIGURE .*$", text, flags=re.M):
            print(f"{name}: {line}")

    print(f"{passed} passed, {failed} failed")
    if failed or not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
