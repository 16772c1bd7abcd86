#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
PLANNED_CELLS = 80000
CHAINS = 8
NOT_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP|fakeregfile_)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
ASYNCHRONOUS_FLOP = re.compile(r"^(DFFASR|ASYNC_DFF)")


class Targets:
    def __init__(self):
        self.rows = []
        self.misses = []

    def measure(self, name, value, limit, source, met=None):
        verdict = "report" if met is None else ("met" if met else "MISSED")
        self.rows.append((name, value, limit, verdict, source))
        if met is False:
            self.misses.append(f"{name} {value} (limit {limit})")

    def print(self):
        widths = [max(len(str(row[column])) for row in self.rows) for column in range(4)]
        for row in self.rows:
            print("  ".join(str(row[column]).ljust(widths[column]) for column in range(4)) + "  " + row[4])


def fail(message):
    print(f"targets: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).exists():
        fail(f"{path} is missing")
    return Path(path).read_text()


def def_components(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no components")
    return [(name.replace("\\", ""), master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]


def clock_latency(path):
    """Latency window and skew of each clock, rising edges, as the clock tree report gives them."""
    clocks = {}
    clock = None
    section = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["Clock"]:
            clock = words[1]
            section = None
        elif words[:3] == ["rise", "->", "rise"]:
            section = clock
        elif words[:3] == ["fall", "->", "fall"]:
            section = None
        elif section and len(words) == 2 and words[1] == "latency":
            clocks.setdefault(section, {})["latency"] = words[0]
        elif section and len(words) == 3 and words[2] == "latency":
            clocks.setdefault(section, {})["latency"] = f"{words[0]} to {words[1]}"
        elif section and len(words) == 2 and words[1] == "skew":
            clocks.setdefault(section, {})["skew"] = words[0]
    return clocks


def setup_skew(path):
    clocks = {}
    clock = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["Clock"]:
            clock = words[1]
        elif clock and words[1:] == ["setup", "skew"]:
            clocks[clock] = words[0]
    return clocks


def summary(path):
    words = read_text(path).split()
    return dict(zip(words[0::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    args = parser.parse_args()
    reports = Path(args.reports)
    targets = Targets()

    # cells and threshold flavours
    components = def_components(args.def_file)
    cells = [(name, master) for name, master in components if not NOT_CELLS.match(master)]
    slvt = sum(1 for _, master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    targets.measure("slvt_pct", f"{share:.1f}", f"<= {SLVT_LIMIT_PCT:.0f}", args.def_file, share <= SLVT_LIMIT_PCT)
    flow = summary(reports / "final_summary.txt")
    if "slvt_pct" not in flow:
        fail(f"{reports / 'final_summary.txt'} gives no slvt_pct")
    targets.measure("slvt_pct_flow", flow["slvt_pct"], f"= {share:.1f} of the DEF", str(reports / "final_summary.txt"),
                    abs(float(flow["slvt_pct"]) - share) <= 0.1)
    targets.measure("placed_cells", len(cells), f"about {PLANNED_CELLS} (estimate)", args.def_file)

    # full scan: only synchronizer stages stay plain, and reset synchronizers, which have an asynchronous clear
    swap = read_text(reports / "scan_swap.txt")
    synchronizers = {line.split()[0].replace("\\", "") for line in swap.splitlines() if line.startswith("  ")}
    plain = [(name, master) for name, master in cells if PLAIN_FLOP.match(master)]
    unscanned = [name for name, master in plain if name not in synchronizers and not ASYNCHRONOUS_FLOP.match(master)]
    scanned = sum(1 for _, master in cells if SCAN_FLOP.match(master))
    targets.measure("unscanned_flops", len(unscanned), "0 beside synchronizers", args.def_file, not unscanned)
    for name in unscanned[:5]:
        print(f"not a scan flop: {name}")
    targets.measure("scan_flops", scanned, "", args.def_file)

    # chains: eight, the last one on apb_clk alone
    chains = {}
    for line in read_text(reports / "scan_chains.txt").splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            chains[int(words[1])] = (words[2], int(words[3]))
    domains_right = all(chains[index][0] == ("apb_clk" if index == CHAINS - 1 else "link_clk") for index in chains)
    targets.measure("scan_chains", len(chains), f"{CHAINS}, chain {CHAINS - 1} on apb_clk",
                    str(reports / "scan_chains.txt"), len(chains) == CHAINS and domains_right)
    chained = sum(length for _, length in chains.values())
    targets.measure("chained_flops", chained, f"= scan flops ({scanned})", str(reports / "scan_chains.txt"),
                    chained == scanned)

    # clock trees, as the flow reports them after the tree is built
    latency_report = reports / "cts_latency.txt"
    skew_report = reports / "cts_skew.txt"
    latency = clock_latency(latency_report)
    skew = setup_skew(skew_report)
    for clock in ("link_clk", "apb_clk"):
        if clock not in latency or clock not in skew:
            fail(f"{clock} is missing from {latency_report} or {skew_report}")
        targets.measure(f"{clock}_insertion_ps", latency[clock]["latency"], "", str(latency_report))
        targets.measure(f"{clock}_skew_ps", latency[clock]["skew"], "", str(latency_report))
        targets.measure(f"{clock}_setup_skew_ps", skew[clock], "", str(skew_report))

    targets.print()
    if targets.misses:
        print(f"targets: FAIL: {', '.join(targets.misses)}")
        sys.exit(1)
    print(f"targets: PASS: SLVT {share:.1f}% of {len(cells)} cells, {scanned} scan flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
