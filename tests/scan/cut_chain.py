import argparse
import re
import shutil
import sys
from pathlib import Path

import scan_check


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the lane netlist with one scan chain cut in its middle.")
    parser.add_argument("--netlist", default="build/rast_lane/route/rast_lane.v")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    intact = out.with_name("intact.v")
    shutil.copyfile(args.netlist, intact)

    lane = scan_check.read_netlist(intact)["rast_lane"]
    chain = scan_check.trace_chains(lane, scan_check.LANE_CHAINS, scan_check.cell_outputs())[args.chain]
    if isinstance(chain, scan_check.ChainError):
        sys.exit(f"chain {args.chain} is already broken: {chain}")
    victim = chain.flop_names[len(chain.flop_names) // 2]

    # Leave the flop's scan input open, as a missed stitch would.
    text = intact.read_text()
    start = text.index(f" {victim} " if victim.startswith("\\") else f" {victim} (")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"no scan input found on {victim}")
    out.write_text(text[:start] + statement + text[end:])
    print(f"chain {args.chain} cut at the scan input of {victim}, flop {len(chain.flop_names) // 2} from its output")


if __name__ == "__main__":
    main()
