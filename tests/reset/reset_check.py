import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODELS = ["rtl/models/fakeregfile_64x64.v", "tests/top/cell_models.v"]


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset bench of the top RTL.")
    parser.add_argument("--simulator", required=True, help="wrapper that runs the simulator")
    parser.add_argument("--work", default="build/reset_sim")
    parser.add_argument("--design", default="designs/fanon_rast.json",
                        help="design description of the top, whose files and defines are simulated")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the RTL file of the same name")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    defines = design.get("defines", [])
    files = [ROOT / name for name in design["files"]]
    for replacement in args.replace:
        replacement = Path(replacement).resolve()
        matches = [index for index, name in enumerate(files) if name.name == replacement.name]
        if len(matches) != 1:
            sys.exit(f"{replacement.name} is not one of the RTL files")
        files[matches[0]] = replacement
    files += [ROOT / name for name in MODELS]
    files.append(ROOT / "tests/reset/fanon_rast_reset_tb.sv")

    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "fanon_rast_reset.f"
    file_list.write_text("".join(f"+define+{define}\n" for define in defines)
                         + "\n".join(str(name) for name in files) + "\n")

    log = work / "fanon_rast_reset.log"
    with open(log, "w") as handle:
        status = subprocess.run([str(Path(args.simulator).resolve()), "fanon_rast_reset_tb", str(file_list)],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text()
    if defines:
        print(f"defines: {' '.join(defines)}")
    for line in text.splitlines():
        if line.startswith("reset: "):
            print(line[len("reset: "):])

    # Only a bench that ran to its verdict can pass; the simulator's exit code must agree with it.
    verdict = re.search(r"^RESET (PASS|FAIL)$", text, flags=re.M)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", text, flags=re.M)
    if not verdict or not summary:
        print(f"the reset bench did not reach its verdict (exit {status}), see {log}")
        print("0 passed, 1 failed")
        sys.exit(1)
    print(f"verdict: {verdict.group(1)}")
    print(summary.group(0))
    if verdict.group(1) != "PASS" or status != 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
